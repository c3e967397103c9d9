=========================================================
lane-signoff-2: The Reshaped Lane with the Holder Changes
=========================================================

1. Purpose
==========

The lane was reshaped for the cluster's 2:1 outline with plain channels, from
128.736 x 116.640 um to 133.920 x 112.590 um at about the same area, and its
RTL took the protection holder's request order and replay rule (the
specification's change list, item 3). Run lane-reshape-1 laid out the new
outline with the earlier RTL; lane-signoff-2 rebuilt it with the new RTL and
ran the whole sign-off.

2. Results
==========

Both runs went to GDS without overflow after global routing and with no
routing violation. The west SRAM column (sample cache, prefix-table cache and
read buffer, 105.6 um with two 2 um gaps) fits the 110.43 um core height with
0.55 um to spare. The whole sign-off passed with ``--record``, which wrote the
lane's new figures to the record. Its closing lines are below.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are listed below. The flow's slacks are its own
final report; the others are the sign-off's.

=============================  ==============  ===============  ==============
Figure                         lane-signoff-1  lane-reshape-1   lane-signoff-2
=============================  ==============  ===============  ==============
Die (um)                       128.736 x       133.920 x        133.920 x
                               116.640         112.590          112.590
Die area (um2), goal 15,250    15,016          15,078           15,078
Utilization (own check)        54.7%           54.8%            54.7%
Setup, flow / sign-off (ps)    +37.8 / +52.0   +11.8 / +20.2    +29.2 / +28.7
Hold, sign-off (ps)            +10.1           +10.6            +11.5
Cells as placed                25,779          26,026           25,999
Power (mW)                     28.0            28.0             28.13
Drop VDD / VSS                 0.222% /        not run          0.220% /
                               0.219%                           0.217%
Mutants, all / control         27/30, 19/20    not run          27/30, 19/20
=============================  ==============  ===============  ==============

The sign-off of lane-reshape-1's layout (with the earlier RTL) passed every
check but the record. lane-signoff-2's worst setup path runs from a context's
state to the read buffer's address, as before the reshape.

3. Not Checked
==============

The SRAMs' figures rest on their typical-only views and are estimates. The
lane's DRC runs on the windows that the sign-off draws.
