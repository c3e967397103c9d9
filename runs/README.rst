====
Runs
====

1. Run Table
============

Every layout run that decided something is listed below, with its record.
Setup and hold figures are at the slow and fast corners with the locked
uncertainty and 5% derate (10% on the SRAMs). Slacks in ps. Placement runs
time ideal clocks. Areas are of standard cells and taps, without SRAMs. Slacks of routed runs are the sign-off's, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold worst
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `lane-place-1 <smem_lane/lane-place-1.rst>`_
     - smem_lane
     - 6ba2c43
     - global placement
     - +68.1
     - 0
     - -0.2 (fast, before repair)
     - not routed
     - not routed
     - 4,795.8
     - 23,131
   * - `lane-cts-1 <smem_lane/lane-place-1.rst>`_
     - smem_lane
     - 6ba2c43
     - clock tree trial
     - +13.0
     - 0
     - +10.1 (fast)
     - not routed
     - not routed
     - 5,011.8
     - 25,236
   * - `lane-cts-11 <smem_lane/lane-place-1.rst>`_
     - smem_lane, 11 contexts
     - 1a0c5de
     - clock tree trial
     - +15.2
     - 0
     - +10.1 (fast)
     - not routed
     - not routed
     - 4,803.6 (with taps)
     - 24,386
   * - `lane-route-1 <smem_lane/lane-route-1.rst>`_
     - smem_lane
     - f8df8ac
     - routed, whole sign-off
     - +32.3
     - 0
     - +12.7 (fast)
     - 0
     - 0
     - 5,099.9
     - 25,854
   * - `lane-route-2 <smem_lane/lane-route-2.rst>`_
     - smem_lane
     - f8df8ac
     - SIGNOFF PASS
     - +28.1
     - 0
     - +9.8 (fast)
     - 0
     - 0
     - 5,085.6
     - 25,630
   * - `top-place-1 <smem_cluster/top-place-1.rst>`_
     - smem_cluster
     - cad9a97
     - global placement
     - +53.0
     - 0
     - -8.0 (fast, ideal clocks)
     - 4
     - not routed
     - not read
     - 22,059
   * - `top-route-1 <smem_cluster/top-route-1.rst>`_
     - smem_cluster
     - cad9a97
     - routed, GDS, timing groups
     - +65.6
     - 0
     - +9.3 (fast)
     - 0
     - 0 router; deck partial (top-decks-1)
     - not read
     - 24,142
   * - `lane-route-3 <smem_lane/lane-route-3.rst>`_
     - smem_lane, with the handover
     - 3fd3414
     - routed, whole sign-off: all but mutants and record pass
     - +52.0
     - 0
     - +10.1 (fast)
     - 0
     - 0
     - 5,093.0
     - not read
   * - `top-route-2 <smem_cluster/top-route-2.rst>`_
     - smem_cluster
     - 3fd3414
     - routed, GDS, timing and layout groups
     - +51.7
     - 0
     - +10.5
     - 0
     - 0 router; deck not run
     - 3,483.9 (with taps)
     - 24,427
   * - `lane-signoff-1 <smem_lane/lane-signoff-1.rst>`_
     - smem_lane, rebuilt clean
     - f3ca266
     - routed, whole sign-off: SIGNOFF PASS
     - +52.0
     - 0
     - +10.1 (fast)
     - 0
     - 0
     - 5,093.0
     - 25,779
   * - `top-signoff-1 <smem_cluster/top-signoff-1.rst>`_
     - smem_cluster, first whole run
     - 2619b21
     - routed, whole sign-off: drop over its share
     - +51.7
     - 0
     - +10.5
     - 0
     - 0
     - 3,483.9 (with taps)
     - 24,427
   * - `top-signoff-1 <smem_cluster/top-signoff-1.rst>`_
     - smem_cluster, M7 at 2.7 um, pads fed along straps
     - 343dbbe
     - routed, whole sign-off: SIGNOFF PASS
     - +26.3
     - 0
     - +13.5
     - 0
     - 0
     - 3,492.9 (with taps)
     - 24,301
   * - `lane-reshape-1 <smem_lane/lane-signoff-2.rst>`_
     - smem_lane, 133.920 x 112.590 um
     - 0246305
     - routed, sign-off but record: pass
     - +20.2
     - 0
     - +10.6 (flow)
     - 0
     - 0
     - --
     - 26,026
   * - `lane-signoff-2 <smem_lane/lane-signoff-2.rst>`_
     - smem_lane, holder changes
     - 32bd602
     - routed, whole sign-off: SIGNOFF PASS
     - +28.7
     - 0
     - +11.5
     - 0
     - 0
     - 5,121.3
     - 25,999
   * - `top-reshape-3 <smem_cluster/top-signoff-2.rst>`_
     - smem_cluster, 2:1 outline, six 11.232 um channels
     - da4afe9
     - routed, sign-off timing only
     - +14.3
     - 0
     - +17.0
     - 32 after repair
     - 0
     - --
     - 21,556
   * - `top-signoff-2 <smem_cluster/top-signoff-2.rst>`_
     - smem_cluster, final lane views
     - da4afe9
     - routed, whole sign-off: SIGNOFF PASS
     - +25.3
     - 0
     - +3.2
     - 0
     - 0
     - 3,100.9 (with taps)
     - 22,631
   * - `release-1 <release-1.rst>`_
     - both levels, clean checkout, release bars
     - 2ba0906
     - routed, whole sign-off of both: SIGNOFF PASS
     - +28.7 / +25.3
     - 0
     - +11.5 / +3.2
     - 0
     - 0
     - 5,121.3 / 3,100.9
     - 25,999 / 22,631
   * - `lane-signoff-3 <smem_lane/lane-signoff-3.rst>`_
     - smem_lane, every miss marked for the handover
     - 5074dee
     - routed, whole sign-off: SIGNOFF PASS
     - +30.8
     - 0
     - +11.0
     - 0
     - 0
     - 5,169.1
     - 25,990
   * - `top-signoff-3 <smem_cluster/top-signoff-3.rst>`_
     - smem_cluster, PLL pin corridors, lane views from sign-off extraction
     - 5074dee
     - routed, whole sign-off: SIGNOFF PASS; a repeat on the release machine
       gave equal figures and mutants 25 of 30 (proof limit)
     - +14.4
     - 0
     - +12.3
     - 0
     - 0
     - 2,981.8 (with taps)
     - 21,522
   * - `release-2 <release-2.rst>`_
     - both levels, clean checkout, release bars
     - 527c8fe
     - routed, whole sign-off of both: lane SIGNOFF PASS, top SIGNOFF FAIL on
       the mutant draw alone (25 of 30, 'tool:' row)
     - +30.8 / +14.4
     - 0
     - +11.0 / +12.3
     - 0
     - 0
     - 5,169.1 / 2,981.8
     - 25,990 / 21,522
   * - `flat-4 <flat/flat-4.rst>`_
     - both levels flat, port paths against the sign-off's reference registers
     - 5074dee
     - own flat timing, both modes and corners: 108 of 108 items pass
     - +14.1 (port ``mem_req_ready``, func slow); +40.6 inside
     - 0
     - +10.9 (fast, inside a lane); ports +17.5 (fast)
     - --
     - --
     - --
     - --
   * - `top-mutants-1 <smem_cluster/top-mutants-1.rst>`_
     - smem_cluster, mutant check alone, lane-enable check in the bench
     - 5ee3e60
     - sources only: mutants 27 of 30 (26 with mutant 19 as a survivor) and
       17 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `top-mutants-2 <smem_cluster/top-mutants-2.rst>`_
     - smem_cluster, function checks in CI twice, cases for mutants 8 and
       5 and the lock-loss term
     - d89f972
     - sources only: mutants 28 of 30 (27 with mutant 20 as a survivor) and
       18 of 20; coverage unchanged
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `lane-mutants-1 <smem_lane/lane-mutants-1.rst>`_
     - smem_lane, function checks in CI twice, run preload
     - d89f972
     - sources only: mutants 27 of 30 and 19 of 20, unchanged; every step
       within its bound with the preload on
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `top-bench-1 <smem_cluster/top-bench-1.rst>`_
     - smem_cluster, bench, coverage, gate simulation and mutants with the run
       bypass
     - 4156684
     - sources and netlists only: all four checks pass, mutants 27 of 30 and
       17 of 20, bench 23.0 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `release-3 <release-3.rst>`_
     - both levels, clean checkout, release bars
     - 51612e9
     - routed, whole sign-off of both: lane SIGNOFF PASS, top SIGNOFF PASS
       (mutants 27 of 30)
     - +30.8 / +14.4
     - 0
     - +11.0 / +12.3
     - 0
     - 0
     - 5,169.1 / 2,981.8
     - 25,990 / 21,522
   * - `top-signoff-4 <smem_cluster/top-signoff-4.rst>`_
     - smem_cluster, ordered release of a core reset (RTL change 5)
     - c57e0ba
     - routed, whole sign-off: SIGNOFF FAIL on crossings (new synchronizer
       unlisted) and record; both mended, see release-4
     - +7.7
     - 0
     - +7.7
     - 0
     - 0
     - 3,016.9 (with taps)
     - 21,736
   * - `release-4 <release-4.rst>`_
     - both levels, clean checkout, release bars, RTL change 5
     - 18b3841
     - routed, whole sign-off of both: lane and top SIGNOFF PASS; hand-off
       view check FAIL on one group (28.0 ps against 20 ps)
     - +30.8 / +7.7
     - 0
     - +11.0 / +7.7
     - 0
     - 0
     - 5,169.1 / 3,016.9
     - 25,990 / 21,736
   * - `top-route-3 <smem_cluster/top-route-3.rst>`_
     - smem_cluster, request port clock, port and PLL input buffers
     - f3ff5f8 without the scan hold buffers
     - routed, sign-off's slack, clocks and electrical checks: PASS; view
       check pass; own flat FAIL on one scan hold item (-3.0 ps)
     - +78.9
     - 0
     - +18.3
     - 0
     - not run
     - not read
     - not read
   * - `top-signoff-5 <smem_cluster/top-signoff-5.rst>`_
     - smem_cluster, as top-route-3 with scan hold buffers
     - f3ff5f8
     - routed, whole sign-off: SIGNOFF PASS
     - +73.2
     - 0
     - +18.3
     - 0
     - 0
     - 3,042.6 (with taps)
     - 21,710
   * - `release-5 <release-5.rst>`_
     - both levels, clean checkout, release bars, release 1.3
     - c14e558
     - routed, whole sign-off of both: lane and top SIGNOFF PASS; hand-off
       check pass
     - +30.8 / +73.2
     - 0
     - +11.0 / +18.3
     - 0
     - 0
     - 5,169.1 / 3,042.6
     - 25,990 / 21,710
   * - `eco1-1 <smem_cluster/eco1-1.rst>`_
     - smem_cluster, change order 1 as an ECO on release 1.3's routed top,
       stage as first written
     - not committed in that form (d383934 holds it mended)
     - ECO routed; sign-off's frozen and crossings checks ERROR (a net and a
       cell of one name), slack and electrical PASS
     - +73.2
     - 0
     - +18.3
     - 0
     - 0 (router)
     - not read
     - not read
   * - `eco1-2 <smem_cluster/eco1-2.rst>`_
     - smem_cluster, as eco1-1 with the new nets renamed
     - not committed in that form
     - ECO routed; frozen FAIL (exception names that match nothing),
       crossings FAIL (PLL enable unlisted), slack, electrical and clocks
       PASS
     - +73.2
     - 0
     - +18.3
     - 0
     - 0 (router)
     - not read
     - not read
   * - `eco1-3 <smem_cluster/eco1-3.rst>`_
     - smem_cluster, change order 1 as an ECO on release 1.3's routed top
     - d383934
     - ECO routed, whole sign-off of the ECO's configuration: every check
       passed but record, which had no rows yet and passed once they were
       written
     - +73.2
     - 0
     - +18.3
     - 0
     - 0
     - 3,053.9 (with taps)
     - 21,804
   * - `release-6 <release-6.rst>`_
     - both levels and change order 1's ECO, clean checkout, release bars
     - 62995db
     - routed, whole sign-off of the three: lane and top SIGNOFF PASS, ECO
       SIGNOFF FAIL on its record alone (no timed_endpoints row); hand-off
       check pass
     - +30.8 / +73.2 / +73.2
     - 0
     - +11.0 / +18.3 / +18.3
     - 0
     - 0
     - 5,169.1 / 3,042.6 / 3,053.9
     - 25,990 / 21,710 / 21,804
   * - `release-7 <release-7.rst>`_
     - both levels and change order 1's ECO, clean checkout, release bars,
       release 1.4
     - ba142e3
     - routed, whole sign-off of the three: lane, top and ECO SIGNOFF PASS;
       hand-off check pass
     - +30.8 / +73.2 / +73.2
     - 0
     - +11.0 / +18.3 / +18.3
     - 0
     - 0
     - 5,169.1 / 3,042.6 / 3,053.9
     - 25,990 / 21,710 / 21,804
   * - `lane-signoff-4 <smem_lane/lane-signoff-4.rst>`_
     - smem_lane
     - 34c42f1
     - routed, whole sign-off: SIGNOFF PASS
     - +32.0
     - 0
     - +11.0
     - 0
     - 0
     - 5,164.6
     - 25,905
   * - `top-signoff-6 <smem_cluster/top-signoff-6.rst>`_
     - smem_cluster
     - 34c42f1
     - routed, whole sign-off: SIGNOFF FAIL on slack (two request outputs)
     - -22.5
     - -37.8
     - +19.3
     - 0
     - 0
     - 3,138.0
     - not kept
   * - `top-signoff-7 <smem_cluster/top-signoff-7.rst>`_
     - smem_cluster
     - 31114ca
     - routed, whole sign-off: SIGNOFF PASS
     - +41.5
     - 0
     - +19.3
     - 0
     - 0
     - 3,132.7
     - 22,731
   * - `release-8 <release-8.rst>`_
     - both levels, clean checkout, release bars, release 1.5
     - c131251
     - routed, whole sign-off of both: lane and top SIGNOFF PASS; own
       checks and seed sweep pass; hand-off check pass
     - +32.0 / +41.5
     - 0
     - +11.0 / +19.3
     - 0
     - 0
     - 5,164.6 / 3,132.7
     - 25,905 / 22,731

   * - `release-9 <release-9.rst>`_
     - both levels, clean checkout, release bars, release 1.6
     - d89f972
     - routed, whole sign-off of both: lane and top SIGNOFF PASS, nothing
       pending; own checks and seed sweep pass; hand-off check pass; both
       levels equal to release 1.5's build byte for byte
     - +32.0 / +41.5
     - 0
     - +11.0 / +19.3
     - 0
     - 0
     - 5,164.6 / 3,132.7
     - 25,905 / 22,731
   * - `top-signoff-8 <smem_cluster/top-signoff-8.rst>`_
     - smem_cluster, with the lane of lane-signoff-4 rebuilt
     - 9352e02
     - routed, whole sign-off: SIGNOFF PASS
     - +24.9
     - 0
     - +17.8
     - 0
     - 0
     - 3,075.9
     - 22,306

2. Throughput Records
=====================

The records of the workload's seed sweeps and bubble counts are listed
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
     - Lowest seed
     - Seeds below 0.95
   * - `throughput-1 <throughput-1.rst>`_
     - cf5eed2
     - cause of the lost steps: compulsory sample misses at the cluster's
       fill latency, about seven issue slots each
     - 0.9442 (seed 31)
     - 3 of 40
   * - `throughput-2 <throughput-2.rst>`_
     - 34c42f1
     - the sample preload recovers the steps: 4 misses in all windows
       against 1,494, lost issue slots from 16,386 to 5,621
     - 0.9849 (seed 4)
     - 0 of 40
   * - `throughput-3 <throughput-3.rst>`_
     - 01d838a
     - sample tables past the preload: 256 ranks meet the bar with
       compulsory misses only, 16,000 ranks miss it from capacity and
       conflict misses and the shared memory port
     - 256 ranks: 0.9628 (seed 18); 16,000 ranks: 0.0386 (seed 1, failed
       run)
     - 256 ranks: 0 of 40; 16,000 ranks: 1 of 1

3. Continuous Integration
=========================

The time of ``.ci/run`` on a clean clone with an empty HOME, on a machine
that ran nothing else unless the row says otherwise, is listed below.

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps
     - Time of the checks
     - Time of ``.ci/run``
   * - bec0ec1
     - 10 passed, 0 failed
     - 394 s (the top's function checks, 394 s, beside the lane's, 210 s,
       and the other eight steps, 288 s)
     - under 8 minutes, with the package installation
   * - c131251 (release 1.5)
     - 10 passed, 0 failed
     - 655 s, beside the release run release-8 at a lower priority
     - 659 s
   * - c131251 (release 1.5)
     - 9 passed, 1 failed: the top's function checks, mutant draw over all
       modules 25 of 30 against 26, the sign-off's proof of mutant 20
       stopped at its processor-time limit
     - 489 s (the top's function checks, 487 s)
     - 491 s
   * - e1e4968 (the 'tool:' row of that draw)
     - 10 passed, 0 failed (mutant 20 proved this time, 26 of 30, and a
       note that nothing failed under the row)
     - 519 s (the top's function checks, 519 s, beside the lane's, 272 s,
       and the other eight steps, 399 s)
     - 522 s, with the package installation
   * - d89f972 (release 1.6)
     - 10 passed, 0 failed; mutant 20 proved by the sign-off, 28 of 30
     - 476 s (the top's function checks, 476 s, beside the lane's, 265 s,
       and the other eight steps, 415 s)
     - 481 s, with the package installation
   * - d89f972 (release 1.6), run again after the one above
     - 10 passed, 0 failed; mutant 20 proved by the sign-off, 28 of 30
     - 465 s (the top's function checks, 465 s, beside the lane's, 231 s,
       and the other eight steps, 380 s)
     - 467 s, with the package installation
   * - 7cf74a7 (release 1.6's records, after release-9)
     - 10 passed, 0 failed; mutant 20 proved by the sign-off, 28 of 30
     - 465 s (the top's function checks, 465 s, with its twelve bench runs
       at 36.7 s, beside the lane's, 239 s, and the other eight steps,
       407 s)
     - 468 s, with the package installation
   * - d0a693e (the reset-edge mends and run top-signoff-8)
     - 10 passed, 0 failed; mutant 20 proved by the sign-off, 28 of 30
     - 458 s (the top's function checks, 458 s, with its twelve bench runs
       at 34.1 s, beside the lane's, 231 s, and the other eight steps,
       345 s)
     - 462 s, with the package installation
