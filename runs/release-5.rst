==================================================================
release-5: Release 1.3, a Clean Checkout with Port Margins Restored
==================================================================

1. Run
======

A fresh clone of commit c14e558 was built and checked with the release
commands below, on 15 cores, from an empty build folder. The commit holds RTL
change 5, the top's layout of run top-signoff-5 (request port clock, buffers at
the input pins and ahead of the PLL's inputs) and the flat check without its
own credit.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-5
    make handoff-check

The three commands took 62 minutes together (3,695 s), and each exited 0. The
flow ran on four threads (``THREADS`` in the tool settings) and the sign-off on
ten jobs. The continuous integration script ran beside it, niced, on a second
fresh clone of the same commit with an empty home folder, and gave 10 passed
and 0 failed in 1,355 s.

2. Verdicts
===========

The closing lines of both sign-off runs are below.

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 118 s
    PASS  drc          3 of 3 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      3 of 3 items passed, 634 s
    PASS  lvs          7 of 7 items passed, 813 s
    PASS  drc          3 of 3 items passed, 2499 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars. Every recorded figure equals
the record of the commit (runs lane-signoff-3 and top-signoff-5), and the top's
routed DEF is byte for byte that of top-signoff-5. The own checks all passed:
four-state 2 of 2, scan shift 10 of 10 and 47 of 47, targets 19 of 19, flat
timing 108 of 108 (run flat-5) and mutant proofs 4 of 4.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +30.8              +73.2
Hold slack (ps)              +11.0              +18.3
Cells as placed              25,990             21,710
Power (mW)                   28.11              234.20
Worst static drop            0.220%             1.084%
Steps a cycle (workload)     0.9878             0.9574
Mutants, all / control       27/30, 19/20       27/30, 17/20
===========================  =================  =================

3. Hand-off Check
=================

The hand-off set was written (29 files), and every check passed.

.. code-block:: text

    30 passed, 0 failed, 3 open (tolerance 10 ps better, 20 ps worse)
    15 passed, 0 failed, 1 open

Through the Liberty view every port group lies between 3.1 ps better and
8.8 ps worse than the sign-off (the seeds' input setup, 28.0 ps worse in run
release-4). The open items are the memory port at both corners, which the view
cannot time against ``core_clk_out``, the seeds' input hold at the slow corner,
which has no sign-off figure, and the SRAM cells, which are empty in the GDS.
All four bad views failed their checks, as they must.

4. Not Checked
==============

The sign-off's DRC ran on the windows that it draws, 36 of the lane's 168
and 337 of the top's 1,682.
The typical corner was not judged by the flat check. Release 1.3 is tagged
``v1.3`` on commit c14e558.
