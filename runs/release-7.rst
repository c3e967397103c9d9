==================================================================
release-7: Release 1.4, Change Order 1 as an ECO on Release 1.3
==================================================================

1. Run
======

A fresh clone of commit ba142e3 was built and checked with the release
commands below, on 15 cores, from an empty build folder. The commit holds
release 1.3's RTL and scripts unchanged, change order 1 as an ECO on its
routed top, and the record row that run release-6 lacked.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-7
    make handoff-check

The three commands took 72 minutes together (4,331 s), and each exited 0. The
flow ran on four threads (``THREADS`` in the tool settings) and the sign-off
on ten jobs. The continuous integration script gave 14 passed and 0 failed in
1,645 s on commit 62995db (run release-6), whose code and configurations
ba142e3 keeps. Only runs/ differs between the two.

2. Verdicts
===========

The closing lines of the three sign-off runs are below.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1673 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       7 of 7 items passed, 81 s
    PASS  mutants      3 of 3 items passed, 655 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both levels of release 1.3 and the ECO of change order 1 are signed off with
the release bars. The top's routed DEF of release 1.3 is byte for byte that of
the release's rebuild in this session, and the ECO's routed DEF that of run
eco1-3. Every recorded figure equals its record. The own checks all passed:
for the release's levels four-state 2 of 2, scan shift 10 of 10 and 47 of 47,
targets 19 of 19, flat timing 108 of 108 and mutant proofs 4 of 4, and for
the ECO four-state 1 of 1, scan shift 10 of 10 and 47 of 47 (chain 18 with
1,306 flip-flops), targets 19 of 19 and flat timing 108 of 108.

===========================  =================  =================  =================
Figure                       smem_lane          smem_cluster       ECO
===========================  =================  =================  =================
Setup slack (ps)             +30.8              +73.2              +73.2
Hold slack (ps)              +11.0              +18.3              +18.3
Cells as placed              25,990             21,710             21,804
Cells added, moved           --                 --                 94, 0
Nets rerouted                --                 --                 149
Power (mW)                   28.11              234.20             234.21
Steps a cycle (workload)     0.9878             0.9574             0.9574
Mutants, all / control       27/30, 19/20       27/30, 17/20       27/30, 18/20
===========================  =================  =================  =================

3. Hand-off Check
=================

The hand-off set was written from the ECO's database and sign-off run (29
files), and every check passed.

.. code-block:: text

    30 passed, 0 failed, 3 open (tolerance 10 ps better, 20 ps worse)
    15 passed, 0 failed, 1 open

The open items are those of release 1.3: the memory port at both corners,
which the view cannot time against ``core_clk_out``, the seeds' input hold at
the slow corner, which has no sign-off figure, and the SRAM cells, which are
empty in the GDS. All four bad views failed their checks, as they must.

4. Not Checked
==============

The sign-off's DRC ran on the windows that it draws. The typical corner was
not judged by the flat check. The lane was not laid out anew beyond its
rebuild. Release 1.4 is tagged ``v1.4`` on commit ba142e3.
