==================================================================
release-6: Release 1.4 Candidate, Failed on the ECO's Record
==================================================================

1. Run
======

A fresh clone of commit 62995db was built and checked with the release
commands below, on 15 cores, from an empty build folder. The commit holds
release 1.3's RTL and scripts unchanged and change order 1 as an ECO on the
routed top, with its patches, stage, sign-off configuration and own checks.

.. code-block:: text

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=release-6
    make handoff-check

The three commands took 79 minutes together (4,756 s). ``make signoff``
exited 2, and the other two exited 0. The flow ran on four threads and the
sign-off on ten jobs. The continuous integration script ran beside it, niced,
on a second fresh clone of the same commit with an empty home folder, and gave
14 passed and 0 failed in 1,645 s.

2. Verdicts
===========

The closing lines of the three sign-off runs are below.

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1821 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
    SIGNOFF FAIL smem_cluster_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The lane and the top of release 1.3 passed again with the release bars. Their
routed DEFs are byte for byte those of this session's rebuild of release 1.3,
and the ECO's routed DEF is byte for byte that of run eco1-3. Every check of the
ECO's configuration passed but the record: the rows of run eco1-3 had been
written by a run with ``--only``, which left out the check that counts the
timed endpoints, so that figure had no row. Every own check passed, those of
the ECO too. The hand-off check passed (30 pass, 0 fail and 3 open for timing,
15 pass and 1 open for the abstract, every bad view failing).

3. Fix
======

The missing row was written by a run of the ECO's configuration with
``--only constrained,sdc,record --record`` on the same layout (22,416 timed
endpoints, as the release run counted), and committed. The release was run
again on that commit (run release-7). Commit 62995db is not tagged.
