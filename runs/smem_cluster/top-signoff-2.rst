===================================================================
top-signoff-2: The Top on the 2:1 Outline with Six Plain Channels
===================================================================

1. Purpose
==========

A review of top-signoff-1 found a plain channel of 56 um between lanes 1 and
2 and between lanes 5 and 6, against 12 um, and the memory fabric budgets
counted from the mean ``core_clk`` arrival instead of ``core_clk_out`` at its
pin. Runs top-reshape-1 to -3 laid out the new floorplan with the reshaped
lane; top-signoff-2 rebuilt it with the final lane views and the RTL changes
after freeze, and ran the whole sign-off.

2. Floorplan
============

The die is 573.696 x 286.848 um (164,564 um2 against the goal of 168,000).
The four lane columns stand 11.232 um apart in both rows, and the spine is
57.24 um, which holds the PLL with its 6 um ring and the 17 um west pin band
below it. The memory fabric pins sit on M7 tracks over lane 1 between its
supply straps, and their wires cross the lane to the 246 port registers,
fenced at the top of the spine. With the registers in the 11 um lane 1/2
channel instead, the placer put the port buffers half way up the channel and
global routing found 134 congested cells against 15. The channels hold no
rows.

3. Runs
=======

The trial runs and the signed-off one are listed below, with slacks in ps
from each run's own final report (the flow's) unless marked.

================  ==========================================  ========  ======  ======  =======
Run               Change                                      Setup     Hold    Hold    Cells
                                                                                buffers
================  ==========================================  ========  ======  ======  =======
top-reshape-1     New outline, early lane views               --        --      1,200   --
top-reshape-2     Fabric inputs kept from repair until         --        --      812     21,645
                  global routing ends
top-reshape-3     Uncertainty on ``core_clk_out``             +30.9     +13.7   763     21,556
                                                              (+14.3    (+17.0
                                                              sign-off) sign-off)
top-signoff-2     Final lane views, RTL after freeze          +25.3     +3.2    1,634   22,631
                                                              sign-off  sign-off
================  ==========================================  ========  ======  ======  =======

In top-reshape-1 the repair after global routing put one to four hold
buffers on 136 of the 137 fabric inputs, although the input traced had 68 ps
of hold at the fast corner. Keeping those nets from repair until global
routing ends (top-reshape-2) cut the hold buffers by a third. Balancing the
lanes' registers to the top's mean clock arrival was tried on top-reshape-3
and gave 821 hold buffers against 763, so it was not kept. The final lane
views, with the holder changes, raised the hold buffers to 1,634 (lane pins
and read inputs); setup and hold still meet.

4. Sign-off
===========

The whole sign-off passed with ``--record``, its level check reading the
lane's run lane-signoff-2. Its closing lines are below.

.. code-block:: text

    PASS  ir           3 of 3 items passed, 466 s
    PASS  mutants      3 of 3 items passed, 728 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures against top-signoff-1 are listed below.

===========================  ================  ================
Figure                       top-signoff-1     top-signoff-2
===========================  ================  ================
Die area (um2)               177,380           164,564
Widest plain channel (um)    56.16             11.232
Setup (ps)                   +26.3             +25.3
Hold (ps)                    +13.5             +3.2
Drop VDD / VSS / VDD_PLL     0.940% / 0.928% / 1.075% / 1.084% /
                             0.294%            0.215%
Cells as placed              24,301            22,631
Excepted endpoints           5,414 under 32    5,441 under 34
Mutants, all / control       26/30, 18/20      26/30, 17/20
===========================  ================  ================

The worst setup path is the memory fabric input ``mem_req_ready`` to the
request data registers, against ``core_clk_out`` at its pin. The worst hold
path is the PLL's ``enable`` pin from its control register, +3.2 ps at the
fast corner, where the PLL view's 100 ps hold takes the 10% derate of a
typical-only macro. The two added exceptions bound the power-on
synchronizer's clear of the memory port's valid and ready from ``ref_clk``.
The records cells-top-signoff-2 and exceptions-top-signoff-2 list the cells
by class and every exception with its endpoints and reason.

5. Not Checked
==============

The lanes' power is the 28.13 mW that each lane's own sign-off measured, and
the PLL's and SRAMs' figures come from typical-only views, so the drop is an
estimate. DRC ran on the windows that the sign-off draws. The own target check
finds one foreign net in a PLL pin slot of the ring (listed as open).
