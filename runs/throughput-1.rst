===========================================
throughput-1: Where the Cluster Loses Steps
===========================================

Run throughput-1 measured the cluster workload on seeds 1 to 40 at commit
cf5eed2, the RTL of release 1.4 with change order 1 merged. The seed table
(``runs/throughput/seeds-1.txt``) comes from ``make own-throughput`` and the
counts (``runs/throughput/diagnosis-1.txt``) from ``make
throughput-diagnose``, both on a checkout of that commit. The counts are those
of probes bound beside the testbench (``scripts/throughput``), inside the
testbench's window of 2,043 to 2,048 core cycles of each seed.

1. Seeds
========

Three seeds fall below 0.95 steps a cycle at their lowest lane: seed 31
(0.9442), seed 8 (0.9471) and seed 17 (0.9496). The mean of the 40 seeds is
0.9622, and the sign-off bench's seed 1 gives 0.9574. Lane 3 is the lowest
lane of 29 seeds.

2. Counts
=========

Every core cycle of a lane is counted once at the issue stage. A lane either
issues a search step, issues a control pass (start, search end or read end),
holds S1 for a fill write, or issues nothing. A cycle without issue is
charged to a context that waits for a fill, then to a query window that is
not loaded, then to a full result queue, and then to fewer active contexts
than the limit of six (no read). The lowest lanes of the three seeds below
the bar and of the three best seeds are listed below.

.. list-table::
   :header-rows: 1

   * - Seed, lane
     - Steps a cycle
     - Misses
     - Fill-wait bubbles
     - Fill holds
     - Control passes
     - Window, no read
     - Mean fill latency (cycles)
   * - 31, lane 3
     - 0.9443
     - 11
     - 67
     - 11
     - 13
     - 6, 5
     - 33.8
   * - 8, lane 3
     - 0.9472
     - 12
     - 59
     - 12
     - 14
     - 7, 4
     - 26.2
   * - 17, lane 3
     - 0.9502
     - 11
     - 63
     - 11
     - 10
     - 4, 3
     - 31.2
   * - 6, lane 3
     - 0.9726
     - 6
     - 32
     - 6
     - 6
     - 1, 5
     - 29.2
   * - 5, lane 3
     - 0.9697
     - 7
     - 37
     - 7
     - 6
     - 0, 4
     - 27.7
   * - 40, lane 3
     - 0.9692
     - 7
     - 35
     - 7
     - 7
     - 1, 6
     - 27.7

Over all 320 lane windows, 16,386 issue slots were lost. Fill waits took
8,169 of them, fill holds 1,505 and the passes that missed 1,494, so 68% of
the loss follows from misses. Control passes took 2,845, unloaded windows 916
and missing reads 1,428. No cycle was lost to a full result queue.

A least-squares fit over the 320 windows gives 18.3 + 7.05 lost slots for
each miss. Lane 3 takes 7.8 misses in a window on average, against 3.1 to 6.0
for the other lanes.

3. Shared Units
===============

The units that the lanes share lose nothing in the window.

* Read dispatch. Every lane kept its six contexts, and the read buffer was
  never empty.
* Miss arbiter. No lane waited for it (``req_wait`` 0), and it granted 33 to
  43 requests in a window, one a lane at a time.
* Memory port. It carried 0.016 to 0.021 requests a cycle, was never stalled,
  and held 0.4 to 0.6 requests outstanding on average.
* Fill return and result collection. No result queue was full.

4. Cause
========

Every miss in the windows of the five seeds traced (1, 8, 17, 20 and 31) is a
sample miss of one beat. The workload's table has 255 ranks, which fit the
256-entry sample cache, so a lane misses a rank only at its first use since
the last clear. A trace of seed 31's whole run shows 2,004 lane and rank pairs
with a miss, about 250 ranks a lane. The 104 second misses of a rank in one
lane all fell within 61 cycles of the first, while its fill was on its way.
A lane's share of these
compulsory misses in the window depends on its reads, which is why lane 3,
whose reads reach new ranks later, is lowest in most seeds.

Each miss costs about seven issue slots. The pass that missed is lost, the
fill write holds S1 for one cycle, and the context waits 32 cycles on
average. Six contexts are exactly enough to fill the six-stage loop, so
while one waits the lane issues five passes in six cycles, and a wait of 32
cycles costs 5.5 slots. The fill latency at the lanes' pins is 30.0 cycles on
average in the cluster, where the memory answers in 8 to 40 cycles and the
top adds five registers, and 18.3 cycles in the lane testbench, where the
fills return in 4 to 30 cycles. The lane testbench's workload loses 2.9
fill-wait bubbles a miss (a whole run of ``workload`` with the lane's probes),
the cluster 5.5. The cluster therefore loses the steps that a lane alone
keeps because its compulsory sample misses wait about twice as long.

5. Fix
======

The misses are compulsory and the wait is the fabric's, so the step rate is
recovered by taking the misses out of the contexts' way. A table that fits
the sample cache is loaded whole after each clear, rank by rank, by fills
that no context waits for. The lane reads a rank's index in a cycle in which
S1 issues nothing, so the load costs one fill hold for each rank and no issue
slot, and it requests only ranks that the cache does not hold. The context
count, the cache sizes and the miss and fill ports stay as they are. A
shorter issue loop or more contexts would also hide the wait, but the first
changes the lane's longest paths and the second breaks the size bars.

The review of the change is in the design review table, section 8, and the
result in run throughput-2.

6. Not Checked
==============

The probes count at the issue stage and do not follow a pass through S2 to
S6, so a pass that is issued and then replays is counted as issued, and the
missed passes are counted by the misses. The lane testbench's window is not
printed, so its comparison uses the whole run.
