============================================
release-3: Release 1.2 from a Clean Checkout
============================================

1. Run
======

A fresh clone of commit 51612e9 was built and checked with the commands
below, on 15 cores, starting from an empty build folder.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-3
    make handoff-check

``make signoff`` took 43 minutes (2,596 s): both levels to GDS, the whole
sign-off of each with the release bars, and the own checks. It exited 0. The
hand-off took 32 s and its check 15 s. The commit is tagged ``v1.2``. The
continuous integration script ran beside it on a second fresh clone of the
same commit with an empty home folder, at a lower priority, and gave 9 passed
and 0 failed in 865 s.

2. Verdicts
===========

The closing lines of both sign-off runs are below.

.. code-block:: text

    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars, which allow nothing open
and count the design's own bench alone. The mutant check's items before (run
release-2, commit 527c8fe) and in this run are below.

.. code-block:: text

    release-2  smem_cluster  FAIL all      83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
                             PASS control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    release-3  smem_cluster  PASS all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                             PASS control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
               smem_lane     PASS all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                             PASS control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The sign-off's proof of mutant 19 ended within its limit in this run. Had it
stopped undecided, the cluster's draw would read 26 of 30, which meets the
bar. Every recorded figure of runs lane-signoff-3 and top-signoff-3 came out
again, and the main ones equal. They are listed below.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +30.8              +14.4
Hold slack (ps)              +11.0              +12.3
Die area (um2)               15,078             164,564
Cells as placed              25,990             21,522
Power (mW)                   28.11              234.08
Worst static drop            0.220%             1.084%
Steps a cycle (workload)     0.9878             0.9574
Bench time (s)               6.6                19.8
Mutants, all / control       27/30, 19/20       27/30, 17/20
===========================  =================  =================

3. Own Checks and Hand-off
==========================

The own checks' results are listed below.

=====================  ==============================================
Check                  Result
=====================  ==============================================
Four-state             2 of 2 pass
Scan shift             10 of 10 (lane) and 47 of 47 (cluster) pass,
                       with the ``scan_en`` rule against each clock
Targets                19 of 19 pass, 0 open
Flat timing            108 of 108 pass, the top's port paths among them
Mutant proofs          1 of 1 pass
Hand-off manifest      29 files, run release-3
Hand-off timing view   29 pass, 0 fail, 4 open (the memory port at both
                       corners; the seeds' input hold, which has no
                       sign-off path to compare)
Hand-off abstract      15 pass, 1 open (the kit's SRAMs have no layout)
Bad inputs             all four fail their checks, as required
=====================  ==============================================

The hand-off set's figures equal those of release-2 (worst timing view group:
the seeds' input setup, 17.8 ps below the sign-off at the slow corner).

4. Open
=======

Nothing stands in the pending list. The design review lists what remains:
seven survivors of the cluster's draws and four of the lane's with their
reasons (sections 4 and 5), the 20 ns minimum reset pulse that the RTL does
not guard (W9), the top's setup margin of 14.4 ps and the cluster workload's
0.9574 steps a cycle against 0.95.
