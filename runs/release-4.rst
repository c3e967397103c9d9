===============================================================
release-4: A Clean Checkout with the Ordered Core Reset Release
===============================================================

1. Run
======

A fresh clone of commit 18b3841, which holds RTL change 5 (specification,
section 1), was built and checked with the release commands below, on 15
cores, from an empty build folder.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-4
    make handoff-check

``make signoff`` took 36 minutes (2,132 s) and exited 0. The continuous
integration script ran beside it on a second fresh clone of the same commit
with an empty home folder and gave 9 passed and 0 failed in 758 s.

2. Verdicts
===========

The closing lines of both sign-off runs are below.

.. code-block:: text

    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars. Every figure equals the
record of commit 18b3841 (runs lane-signoff-3 and top-signoff-4). The own
checks all passed: four-state 2 of 2, scan shift 10 of 10 and 47 of 47,
targets 19 of 19, flat timing 108 of 108 and mutant proofs 1 of 1.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +30.8              +7.7
Hold slack (ps)              +11.0              +7.7
Cells as placed              25,990             21,736
Power (mW)                   28.11              234.15
Worst static drop            0.220%             1.084%
Steps a cycle (workload)     0.9878             0.9574
Mutants, all / control       27/30, 19/20       27/30, 17/20
===========================  =================  =================

3. Hand-off Check
=================

The hand-off set was written (29 files), and its check failed on one group.

.. code-block:: text

    FAIL  slow seeds input setup: view +944.3 ps against sign-off +972.2 ps, -28.0 ps apart
    28 passed, 1 failed, 4 open (tolerance 10 ps better, 20 ps worse)
    15 passed, 0 failed, 1 open

The Liberty view lumps the long net of ``seed_out_ready`` into a pin
capacitance. That read 17.8 ps worse than the sign-off on the layout of
release 1.2, and 28.0 ps on the new placement, beyond the 20 ps that the
check allows. The view is pessimistic there, not optimistic, but the check
fails. It was not worked on. All four bad inputs failed their checks, as
required.

4. Standing
===========

Commit 18b3841 is not tagged as a release, because its hand-off check
fails. Release 1.2 (tag ``v1.2``, commit 51612e9, run release-3) stays the
released version. It carries the 20 ns minimum reset pulse in place of RTL
change 5.
