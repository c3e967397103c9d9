============================================
release-1: Release 1.0 from a Clean Checkout
============================================

1. Run
======

A fresh clone of commit 2ba0906 was built and checked with the commands below,
on 15 cores, starting from an empty build folder.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-1
    make handoff-check

``make signoff`` took 39 minutes (2,358 s): both levels to GDS, the whole
sign-off of each with the release bars, and the own checks. The hand-off and
its check took under two minutes more. The commit is tagged ``v1.0``.

2. Verdicts
===========

The closing lines of both sign-off runs are below.

.. code-block:: text

    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed: every recorded figure of runs lane-signoff-2 and
top-signoff-2 came out again within its tolerance, and the main ones equal.
The figures are listed below.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +28.7              +25.3
Hold slack (ps)              +11.5              +3.2
Die area (um2)               15,078             164,564
Power (mW)                   28.13              234.21
Worst static drop            0.220%             1.084%
Steps a cycle (workload)     0.9872             0.9589
===========================  =================  =================

3. Own Checks and Hand-off
==========================

The own checks' results are listed below.

=====================  ==============================================
Check                  Result
=====================  ==============================================
Four-state             2 of 2 pass
Scan shift             9 of 9 (lane) and 45 of 45 (cluster) pass
Targets                17 pass, 1 fails: one foreign net in a PLL pin
                       slot of the ring (open)
Flat timing            44 of 44 pass
Hand-off abstract      15 pass, 1 open (the kit's SRAMs have no layout)
Hand-off timing view   21 pass, 8 fail, 4 open (open)
Bad inputs             both checks fail on their bad views, as required
=====================  ==============================================

``make signoff`` therefore exits with an error, from the target check alone.
The open items stand in ``signoff/pending`` with their figures. The lane's
budget table (``doc/lane_budgets.rst``) was generated from this run.
