===================================================
lane-signoff-3: The Lane with Every Miss Marked
===================================================

1. Purpose
==========

Lane run ``holder_order`` showed one step of a context outside the protection
taking 14,592 cycles against the 8,202 that the specification allows (design
review, weakness W5). The miss unit now marks every context that misses
outside the protection for the handover, and requests first the entry that a
new holder already waits for (the specification's change list, item 4).
lane-signoff-3 rebuilt the lane with that RTL on the outline of lane-signoff-2
and ran the whole sign-off, whose bench now holds ``holder_order`` too. The
lane's views for the top were then written from the sign-off's extraction.

2. Results
==========

The lane went to GDS with no routing violation. The whole sign-off passed
with ``--record``. Its closing lines are below.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 489 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are listed below, all of them the sign-off's.

=============================  ===============  ===============
Figure                         lane-signoff-2   lane-signoff-3
=============================  ===============  ===============
Die area (um2), goal 15,250    15,078           15,078
Setup (ps)                     +28.7            +30.8
Hold (ps)                      +11.5            +11.0
Cells as placed                25,999           25,990
Power (mW)                     28.13            28.11
Drop VDD / VSS                 0.220% / 0.217%  0.220% / 0.217%
Mutants, all / control         27/30, 19/20     27/30, 19/20
Steps a cycle (workload)       0.9872           0.9878
=============================  ===============  ===============

On the layout of lane-signoff-2, views written from the sign-off's extraction
differed from those of the flow's by under 1 ps in the clock tree paths (at
the top the flow's extraction reads the clock tree about 7% faster).

3. Not Checked
==============

The SRAMs' figures rest on their typical-only views and are estimates. The
lane's DRC runs on the windows that the sign-off draws.
