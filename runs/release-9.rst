=====================================================================
release-9: Release 1.6, Tests for the Listed Weaknesses
=====================================================================

1. Run
======

A fresh clone of commit d89f972 was built and checked with the release
commands below, on 15 cores, from an empty build folder. The commit holds
release 1.5's RTL with the cluster cases ``stalled_output``,
``test_mode_resets`` and ``fabric_clock_stop``, the lane run ``preload``, the
own proof rows of lane mutant 17 and of the lock-loss term, the flat check's
charge of the reference offset, and an empty pending list. Both levels are
laid out from RTL.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-9
    make handoff-check

The three commands took 49 minutes together (2,965 s: sign-off and own checks
2,920 s, hand-off views 33 s, hand-off check 12 s), and each exited 0. The
flow ran on four threads (``THREADS`` in the tool settings), the sign-off on
ten jobs and the seed sweep on eight. Release 1.6 is tagged ``v1.6`` on commit
d89f972.

2. Verdicts
===========

The closing lines of the two sign-off runs are below.

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  power        3 of 3 items passed, 524 s
    PASS  mutants      2 of 2 items passed, 571 s
    PASS  ir           2 of 2 items passed, 573 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  ir           3 of 3 items passed, 622 s
    PASS  mutants      3 of 3 items passed, 848 s
    PASS  drc          3 of 3 items passed, 1863 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars, in both modes and at both
corners, with nothing pending. Every recorded figure equals its record (runs
lane-signoff-4 and top-signoff-7, runs/signoff.csv) and release-8's.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +32.0              +41.5
Hold slack (ps)              +11.0              +19.3
Cells as placed              25,905             22,731
Cell area (um2)              5,164.6            3,132.7
Power (mW)                   28.08              234.29
Steps a cycle (sign-off)     0.9938             0.9878
Coverage, lines / branches   100% / 99.648%     100% / 99.805%
Mutants, all / control       27/30, 19/20       28/30, 18/20
===========================  =================  =================

The sign-off proved the top's mutant 20 equivalent in this run. Mutants 5 and
8 were caught by ``test=core_reset`` and ``test=reseed``; the top's survivors
are 12 and 18 of the draw over all modules and 93 and 104 of the control
draw, and the lane's 11, 17, 18 and 109, as in runs top-mutants-2 and
lane-mutants-1. The cluster bench's twelve runs took 43.3 s in this run
(``rtl_simulation_s``), beside the other checks on ten jobs, and the lane's
8.3 s; the sign-off notes the cluster's figure as over its 40 s, which only
slows its gate-level and mutant checks. Alone on the machine the twelve runs
took 33.6 to 34.5 s (run top-mutants-2).

The lane's and the top's final DEF, netlist, constraints and database equal
byte for byte those of a build of release 1.5 (commit c131251) made on the
same machine, and the GDS files hold the same cells and shapes (compared by
KLayout's layout diff; they differ only in time stamps). The lane's Liberty
views at the three corners are equal too.

3. Own Checks
=============

Every own check ran in ``make signoff`` and passed:

.. code-block:: text

    four-state     2 passed, 0 failed
    scan, lane     10 passed, 0 failed (chains of 4,309 and 4,309)
    scan, top      47 passed, 0 failed
    targets        21 passed, 0 failed, 0 open
    flat timing    108 passed, 0 failed
    mutant proofs  11 passed, 0 failed
    seed sweep     40 seeds, 0 below 0.95 or failed; lowest 0.9849, mean 0.9878
                   PASS  every seed at 0.95 steps a cycle or more

The seed table equals that of run throughput-2 (``runs/throughput/seeds-2.txt``)
line for line. Flat timing gives setup +33.3 ps and hold +13.2 ps, and port
paths +41.4 ps setup (``mem_rsp_data[6]``) and +22.6 ps hold
(``read_in_data[92]``). The scan group is charged with the core clock's
reference offset of 2.2 ps at the slow corner (``core_clk`` 480.9 ps at its
reference register against a mean of 483.1 ps): setup +59.3 to +57.1 ps and
hold +131.8 to +129.6 ps in func. The other groups are charged 0.0 ps. The
own mutant proofs proved the top's mutant 20 in 92 s and the lock-loss rows in
0 to 7 s.

The protocol models were run after the sign-off in the same clone, outside
``make signoff``: ``make model`` passed its seven runs in 514 s, with the
cover of ``pipeline_preload_full`` hit 7 times, and ``make -C formal
mutants`` failed every mutant on its expected check in 427 s (Miss and Fill
Protocol Models, sections 4 and 5).

4. Hand-off Check
=================

.. code-block:: text

    PASS  manifest: 30 files with their checksums, run release-9, commits 6ba2c43, 72f0dd3, 973d924, cacd3ef, d89f972, da4afe9
    29 passed, 0 failed, 4 open (tolerance 10 ps better, 20 ps worse)
    15 passed, 0 failed, 1 open

The port groups lie between 4.7 ps better (reads input setup, slow) and
8.0 ps worse (seeds input setup, fast) than the sign-off, as in release-8.
The open items are release-8's: the memory port at both corners, the seeds'
input hold at both corners with no sign-off path to compare with, and the
SRAM cells, which are empty in the GDS.

5. Continuous Integration
=========================

``.ci/run`` on clean clones of d89f972 with an empty HOME passed twice in
turn on a machine that ran nothing else, in 481 s and 467 s, before this run
(runs/README.rst, section 3). The sign-off proved mutant 20 equivalent in
both, and the top's draw read 28 of 30.

6. Not Checked
==============

The sign-off's DRC ran on the windows that it draws. The typical corner was
not judged by the flat check. The run ``make throughput-index`` (run
throughput-3) is not among the release commands and was not repeated here.
