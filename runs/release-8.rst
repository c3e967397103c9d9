=====================================================================
release-8: Release 1.5, the Sample Preload and Change Order 1 in RTL
=====================================================================

1. Run
======

A fresh clone of commit c131251 was built and checked with the release
commands below, on 15 cores, from an empty build folder. The commit holds
change order 1 merged into the RTL and the testbench, RTL change 7 (the
sample preload, specification, section 3.4), the top's port ECO before fill,
and the seed sweep among the own checks. Both levels are laid out from RTL.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-8
    make handoff-check

The three commands took 52 minutes together (3,120 s: sign-off and own checks
3,071 s, hand-off views 36 s, hand-off check 13 s), and each exited 0. The
flow ran on four threads (``THREADS`` in the tool settings), the sign-off on
ten jobs and the seed sweep on eight.

2. Verdicts
===========

The closing lines of the two sign-off runs are below.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 522 s
    PASS  gatesim      22 of 22 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 604 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  ir           3 of 3 items passed, 654 s
    PASS  mutants      3 of 3 items passed, 923 s
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars, in both modes and at both
corners. Every recorded figure equals its record (runs lane-signoff-4 and
top-signoff-7, runs/signoff.csv). The figures of the two runs are below.

===========================  =================  =================
Figure                       smem_lane          smem_cluster
===========================  =================  =================
Setup slack (ps)             +32.0              +41.5
Hold slack (ps)              +11.0              +19.3
Cells as placed              25,905             22,731
Cell area (um2)              5,164.6            3,132.7
Power (mW)                   28.08              234.29
Steps a cycle (sign-off)     0.9938             0.9878
Mutants, all / control       27/30, 19/20       26/30, 18/20
===========================  =================  =================

The lane's survivors are 11, 17, 18 and 109, and the top's 5, 8, 12 and 18
of the draw over all modules and 93 and 104 of the control draw. The top's
draw over all modules is at its bar of 26.

3. Own Checks
=============

Every own check ran in ``make signoff`` and passed:

.. code-block:: text

    four-state     2 passed, 0 failed
    scan, lane     10 passed, 0 failed (chains of 4,309 and 4,309)
    scan, top      47 passed, 0 failed (chains 16 to 19: 1,279, 1,280, 1,306, 18)
    targets        21 passed, 0 failed, 0 open
    flat timing    108 passed, 0 failed
    mutant proofs  4 passed, 0 failed
    seed sweep     40 seeds, 0 below 0.95 or failed; lowest 0.9849, mean 0.9878
                   PASS  every seed at 0.95 steps a cycle or more

The seed table is that of run throughput-2 (``runs/throughput/seeds-2.txt``)
line for line: seed 4 is lowest at 0.9849, at lane 5. Flat timing gives
setup +33.3 ps (inside lane 1, func at the slow corner) and hold +13.2 ps
(inside lane 6, at the fast corner),
and port paths +41.4 ps setup (``mem_rsp_data[6]``) and +22.6 ps hold
(``read_in_data[92]``). The targets give 25,905 and 22,731 cells against
26,250 and 23,000, SLVT 2.1% and 7.2%, and drop of both levels 1.331% (VDD),
1.301% (VSS) and 0.214% (VDD_PLL).

4. Hand-off Check
=================

The hand-off set was written from the top's own database and sign-off run:
30 files, with the lane's views, the PLL's views, its model and the bench
package that the model reads. Every check passed.

.. code-block:: text

    PASS  manifest: 30 files with their checksums, run release-8
    29 passed, 0 failed, 4 open (tolerance 10 ps better, 20 ps worse)
    15 passed, 0 failed, 1 open

The port groups lie between 4.7 ps better (reads input setup, slow) and
8.0 ps worse (seeds input setup, fast) than the sign-off. Three open items
are those of release 1.3: the memory port at both corners, which the view
cannot time against ``core_clk_out``, and the seeds' input hold at the slow
corner. The fourth is new: the seeds' input hold at the fast corner, where
the view gives +76.2 ps and no endpoint's worst hold path in the sign-off's
table starts at those ports, so the check has nothing to compare. Flat timing
in this run gives +74.6 ps for that path (``seed_out_ready`` to the result
FIFO's ``rd_valid``), 1.6 ps from the view. The abstract's open item is the
SRAM cells, which are empty in the GDS. All four bad views failed their
checks, as they must.

5. Continuous Integration
=========================

``.ci/run`` on a clean clone of c131251 with an empty HOME passed, 10 steps
and 0 failed, in 659 s, run beside this release at a lower priority.

A second run of it on the same commit, on a machine that ran nothing else,
failed: 9 passed and 1 failed in 489 s. The top's mutant draw over all
modules read 25 of 30 against 26, because the sign-off's second engine was
stopped at its limit of 10 s of processor time at frame 175 of its proof of
mutant 20, which this release run proved in 9.17 s. The commit after the
release lists that draw under a 'tool:' row of the pending list (README,
Status); the CI figures of that commit are in the runs table, section 3.
The top's sign-off was run once more with the release bars on this run's
layout, from commit c490b46, which holds that row: the proof of mutant 20
ended, the draw read 26 of 30, the check passed with a note that nothing
failed under the row, and the verdict was the same ``SIGNOFF PASS
smem_cluster: 30 passed`` with every recorded figure equal.

6. Not Checked
==============

The sign-off's DRC ran on the windows that it draws. The typical corner was
not judged by the flat check. The routed DEFs were not compared byte for
byte with those of lane-signoff-4 and top-signoff-7, whose build was not
kept; the record check compared their figures. Release 1.5 is tagged
``v1.5`` on commit c131251.
