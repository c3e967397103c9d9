=====================================================================
top-signoff-3: The Top with PLL Pin Corridors and Sign-off Lane Views
=====================================================================

1. Purpose
==========

Three items stood open after top-signoff-2. One foreign net jogged 0.23 um
into a PLL pin slot of the 6 um keep-out ring; the lane run ``holder_order``
failed the specification's bound on one step (design review, weakness W5);
and the cluster's Liberty view read eight port groups more than 10 ps off
the sign-off. top-signoff-3 rebuilt the top with three changes and ran the
whole sign-off:

- each PLL pin has a one-track corridor across the ring's east side, and the
  rest of that side is closed to every net;
- the lanes are those of run lane-signoff-3 (every miss outside the
  protection marked for the handover), with views written from the lane's
  sign-off extraction;
- the hand-off views are written from the sign-off's extraction, with a
  clock latency table beside each Liberty view, and the chip's constraints
  apply the cluster's derates.

2. Sign-off
===========

The whole sign-off ran twice on these layouts, both times with ``--record``
and with its level check reading the lane's run lane-signoff-3. The first run,
on an earlier machine, gave SIGNOFF PASS (29 passed), the mutant draw over all
modules reading 26 of 30 once the sign-off's proof had replaced mutant 19 as
equivalent. The repeat, from a new build of the same commit on the machine of
the release, gave every recorded figure equal (``runs/signoff.csv`` unchanged)
but read the draw as 25 of 30: the proof of mutant 19 stopped undecided at the
sign-off's limit of 20 s of processor time, which patience does not scale
(patience 4 and 8 were tried). The project's own mutant proof shows mutant 19
equivalent at the FIFO's ports (``make own-mutant-proofs``, 190 s), and the
item stands as a 'tool:' row in the pending list. The repeat's closing lines
are below.

.. code-block:: text

    FAIL  mutants      2 of 3 items passed, 632 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           3 of 3 items passed, 658 s
    PASS  drc          3 of 3 items passed, 2192 s
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smem_cluster (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The main figures against top-signoff-2 are listed below, all of them the
sign-off's.

===========================  ================  ================
Figure                       top-signoff-2     top-signoff-3
===========================  ================  ================
Die area (um2)               164,564           164,564
Setup (ps)                   +25.3             +14.4
Hold (ps)                    +3.2              +12.3
Drop VDD / VSS / VDD_PLL     1.075% / 1.084% / 1.075% / 1.084% /
                             0.215%            0.215%
Power (mW)                   234.21            234.08
Cells as placed              22,631            21,522
Hold buffers                 1,634             517
Clock buffers                280               212
Wire length (um)             700,183           702,368
Excepted endpoints           5,441 under 34    5,447 under 34
Mutants, all / control       26/30, 17/20      26/30, 17/20 (25/30 in
                                               the repeat)
Steps a cycle (workload)     0.9589            0.9574
===========================  ================  ================

The worst setup path is still the memory fabric input ``mem_req_ready`` to
the request data registers, timed against ``core_clk_out`` at its pin: four
stages and 239 ps of cells, with the capture registers' clock 85.9 ps
earlier than the pin's (record paths-top-signoff-3). The worst hold path is
the PLL's ``bypass`` pin from its control register, +12.3 ps at the fast
corner. The clock tree from the PLL came out with 151 buffers against 208,
and the hold buffers between registers fell from 1,227 to 309; the cause of
that change was not traced. The records cells-top-signoff-3,
exceptions-top-signoff-3 and paths-top-signoff-3 list the cells by class,
every exception with its endpoints and reason, and the worst paths.

3. Own Checks
=============

``make own`` ran on the same layouts: four-state 2 of 2, scan shift 9 of 9
and 45 of 45, targets 19 of 19 (the ring's own wires and foreign wires both
clean; drop over both levels 1.295% VDD, 1.301% VSS, 0.215% VDD_PLL), flat
timing 44 of 44 (record flat-3), and the mutant proof 1 of 1. ``make handoff-check`` on the views of
this run passed its timing check (29 pass, 0 fail, 4 open: the memory port,
which the view cannot carry) and its abstract check (15 pass, 1 open: the
SRAM cells are empty in the GDS); every bad input failed.

4. Not Checked
==============

The lanes' power is the 28.11 mW that each lane's own sign-off measured, and
the PLL's and SRAMs' figures come from typical-only views, so the drop is an
estimate. DRC ran on the windows that the sign-off draws.
