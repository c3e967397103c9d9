===========================================
lane-signoff-4: The Lane with Sample Preload
===========================================

1. Purpose
==========

RTL change 7 adds the sample preload to the lane's cache fill unit (run
throughput-1). lane-signoff-4 rebuilt the lane with that RTL on the outline of
lane-signoff-3 and ran the whole sign-off with ``--record``, in ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. The lane's views for the top were
then written from the sign-off's extraction.

2. Results
==========

The lane went to GDS with no routing violation, and the sign-off passed. Its
closing lines are below.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 654 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are listed below, all of them the sign-off's
but the drops, which are the own target check's.

=============================  ===============  ===============
Figure                         lane-signoff-3   lane-signoff-4
=============================  ===============  ===============
Die area (um2), goal 15,250    15,078           15,078
Setup (ps)                     +30.8            +32.0
Hold (ps)                      +11.0            +11.0
Cells as placed, bound 26,250  25,990           25,905
Flip-flops                     8,599            8,618
Power (mW)                     28.11            28.08
Drop VDD / VSS                 0.220% / 0.217%  0.256% / 0.217%
Mutants, all / control         27/30, 19/20     27/30, 19/20
Steps a cycle (workload)       0.9878           0.9938
=============================  ===============  ===============

The preload adds 19 flip-flops, and synthesis gave 21,677 cells against
21,503 before. The placed count fell by 85 all the same. The cells that
repair adds were not compared between the two runs. The worst paths are in
``paths-lane-signoff-4.rst``. The draw's survivors are 11, 17, 18 and 109,
the last the release's mutant 108 under a new number (design review, section
4).

3. Not Checked
==============

The SRAMs' figures rest on their typical-only views and are estimates. The
lane's DRC runs on the windows that the sign-off draws.
