============================================
release-2: Release 1.1 from a Clean Checkout
============================================

1. Run
======

A fresh clone of commit 527c8fe was built and checked with the commands below,
on 15 cores, starting from an empty build folder.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-2
    make handoff-check

``make signoff`` took 49 minutes (2,941 s): both levels to GDS, the whole
sign-off of each with the release bars, and the own checks. The hand-off and
its check took under two minutes more. The commit is tagged ``v1.1``.

2. Verdicts
===========

The closing lines of both sign-off runs are below.

.. code-block:: text

    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL smem_cluster (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The lane is signed off. The top failed on the mutant draw over all modules
alone: 25 of 30 caught against 26, with mutant 19 (the result FIFO's write
pointer reset to 1) undecided at the sign-off's limit of 20 s of processor time
a proof. The item stands as the 'tool:' row ``smem_cluster:mutants:all`` in
the pending list, which an ordinary run reports as open, but a release run
allows nothing open. The project's own mutant proof, run by ``make signoff``
in the own checks, proved mutant 19 equivalent at the FIFO's ports (1 passed,
0 failed). Every other check of the top passed, its record check among them:
every recorded figure of runs lane-signoff-3 and top-signoff-3 came out again,
and the main ones equal. The figures are listed below.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +30.8              +14.4
Hold slack (ps)              +11.0              +12.3
Die area (um2)               15,078             164,564
Power (mW)                   28.11              234.08
Worst static drop            0.220%             1.084%
Steps a cycle (workload)     0.9878             0.9574
Mutants, all / control       27/30, 19/20       25/30, 17/20
===========================  =================  =================

3. Own Checks and Hand-off
==========================

The own checks' results are listed below.

=====================  ==============================================
Check                  Result
=====================  ==============================================
Four-state             2 of 2 pass
Scan shift             9 of 9 (lane) and 45 of 45 (cluster) pass
Targets                19 of 19 pass
Flat timing            44 of 44 pass
Mutant proofs          1 of 1 pass
Hand-off manifest      29 files, run release-2
Hand-off timing view   29 pass, 0 fail, 4 open (the memory port at both
                       corners; the seeds' input hold, which has no
                       sign-off path to compare)
Hand-off abstract      15 pass, 1 open (the kit's SRAMs have no layout)
Bad inputs             all four fail their checks, as required
=====================  ==============================================

``make signoff`` therefore exits with an error, from the top's mutant draw
alone. The hand-off set's figures equal those of top-signoff-3's (worst
timing view group: the seeds' input setup, 17.8 ps below the sign-off at the
slow corner).
