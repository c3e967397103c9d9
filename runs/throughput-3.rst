==================================================
throughput-3: The Workload on Larger Sample Tables
==================================================

Run throughput-3 measured the workload's reads on a sample table of 256 ranks,
one past the preload's range (specification, section 3.4), and on one of
16,000 ranks, at commit 01d838a. The cases come from
``scripts/throughput/index_cases.py``, which builds the workload case with
the reference model's generator and changes only the reference length (16
bases a rank), so the reads, seed settings and context limit are the
workload's. At 255 ranks it writes ``tests/cases/workload`` byte for byte. The
tables were written by the commands below, in 7 s, 148 s and 14 s.

.. code-block:: text

   make throughput-index THROUGHPUT_INDEX_RANKS="255 256 16000"
   make throughput-index THROUGHPUT_INDEX_BENCHES=cluster THROUGHPUT_INDEX_RANKS="255 256" THROUGHPUT_INDEX_SEEDS=1-40
   make throughput-index THROUGHPUT_INDEX_BENCHES=cluster THROUGHPUT_INDEX_RANKS=16000

The first two tables are ``runs/throughput/index-3.txt`` and
``runs/throughput/index-3-cluster.txt``. The third command failed (section 3).

1. Cases
========

The tables are listed below, with the steps of all 300 reads as the
generator prints them. The top eight levels of the search tree hold 255
ranks, as many as the sample cache.

.. list-table::
   :header-rows: 1

   * - Ranks
     - Reference (bases)
     - Steps
     - Steps a search
     - Steps on the top eight levels
     - Steps that compare
   * - 255
     - 4,080
     - 111,995
     - 8.0
     - 100%
     - 68%
   * - 256
     - 4,096
     - 111,485
     - 8.0
     - 100%
     - 68%
   * - 16,000
     - 256,000
     - 127,695
     - 14.0
     - 57%
     - 62%

2. Lane Testbench
=================

The lane runs the workload's 48 reads and counts steps over 4,000 cycles
once 12 reads are done. The probes count the same number of cycles from the
first edge at which 12 reads are done, which can be up to 20 cycles before
the testbench's own window. The lane testbench's fill latency is 4 to 30
cycles. The cluster's is set with ``+fill_latency_min=13`` and
``+fill_latency_max=45``, which are the cluster testbench's memory (8 to 40
core cycles) behind the top's five registers. They gave a mean of 30.3 to
30.4 cycles at the lane's pins over the run, against 30.0 in the cluster in run
throughput-1 and 32.7 in the 256-rank cluster runs below. Every lane run uses
a 0.3 ns clock, because the 16,000-rank runs take up to 210,000 cycles and
the lane testbench's watchdog is 100 us. The lane counts in cycles, and the
256-rank run gives 0.9848 at 0.3 ns and at the sign-off's 1.1765 ns.

The results are listed below. Misses are missed passes a thousand steps in
the window. A first miss is of a rank or line never filled in the lane since
the clear, an again miss is of one whose fill is still on its way, and an
evicted miss is of one that was filled and replaced.

.. list-table::
   :header-rows: 1

   * - Ranks, fill latency
     - Steps a cycle
     - Sample misses (first, again, evicted)
     - Line misses (first, again, evicted)
     - Fill beats
     - Mean fill latency (window, run)
   * - 255, lane
     - 0.9938
     - 0
     - 0
     - 0
     - none, 18.0
   * - 255, cluster
     - 0.9938
     - 0
     - 0
     - 0
     - none, 30.3
   * - 256, lane
     - 0.9848
     - 2.0 (1.8, 0.3, 0)
     - 0
     - 1.8
     - 18.4, 18.0
   * - 256, cluster
     - 0.9808
     - 1.8 (1.8, 0, 0)
     - 0
     - 1.8
     - 32.4, 30.4
   * - 16,000, lane
     - **0.1370**
     - 860.6 (262.4, 97.2, 500.9)
     - 662.4 (33.0, 9.2, 620.2)
     - 2,381.7
     - 18.1, 18.3
   * - 16,000, cluster
     - **0.1005**
     - 888.3 (282.9, 124.1, 481.4)
     - 729.5 (44.7, 22.3, 662.5)
     - 2,491.3
     - 30.2, 30.3

3. Cluster Testbench
====================

The cluster runs its workload of 216 reads and counts steps over 2,048 core
cycles once 96 reads are done, at its own fill latency. The lowest lanes are
listed below.

.. list-table::
   :header-rows: 1

   * - Ranks
     - Seeds
     - Lowest lane, lowest seed
     - Lowest lane, mean
     - Seeds below 0.95
     - Sample misses a thousand steps
     - Mean fill latency (run)
   * - 255
     - 1 to 40
     - 0.9849 (seed 4)
     - 0.9878
     - 0
     - 0 to 0.5
     - 38.7
   * - 256
     - 1 to 40
     - 0.9628 (seeds 18 and 30, lane 3)
     - 0.9697
     - 0
     - 2.0 to 3.6, all first misses
     - 32.7
   * - 16,000
     - 1
     - **0.0386** (lane 7), failed run
     - 0.0495 (all lanes)
     - 1
     - see below
     - 44.7 (window)

The 255-rank sweep gives the figures of run throughput-2. Its mean fill
latency is longer than at 256 ranks because the preload's requests queue
at the memory port after each clear.

The 16,000-rank run failed. The testbench's warm-up allows 40 us for 96
reads, and its watchdog ends the run at 80 us, which these reads cannot meet.

.. code-block:: text

   ERROR at 40944.150 ns: only 0 of 96 reads complete after 40000 ns
   lane 7: 79 steps in 2048 core cycles, 0.0386 a cycle
   FIGURE steps_per_cycle 0.0386
   ERROR at 80001.000 ns: watchdog expired in run workload (175 reads accepted, 48 complete, 127 pending)

Its figure was printed before the failure, and the records that arrived were
checked as they came, but the end checks of all records and step counts did
not run. A second run of the same binary with ``+probe_from_ns=40999
+probe_to_ns=43407`` counted inside that window. The memory port carried
2,047 requests in 2,047 core cycles, the capture registers held 6.6 lane
requests on average, and the lanes' miss requests waited in 79% of their
cycles. The lanes retired 810 steps against 2,047 fill beats (2.53 a step),
and their fill latency was 44.7 cycles on average.

4. Cause
========

At 256 ranks the loss is compulsory sample misses. The preload takes a table
only when ``SA_COUNT`` is 255 or less (its rank counter is eight bits wide),
so each lane fetches its ranks on first use after the clear, as every lane
did before RTL change 7. Every miss in the windows is a first miss, with no
line misses and no evictions. The lane loses 0.0090 steps a cycle against the
255-rank table, and the cluster 0.0181 on average over the 40 seeds. The
lowest lane still meets 0.95, with 0.013 to spare instead of 0.035. Ranks 1
to 256 take 256 different sample indices (rank 256 takes index 0, which no
other rank uses), so a preload of up to 256 ranks would cover this table. It
would need a ninth bit in the preload's rank counter and is not made here.

At 16,000 ranks the loss is capacity and conflict misses of both caches. A
search takes 14 steps, and its 8 steps on the top levels compete for the 256
direct-mapped sample entries with the 6 steps below, which reach 15,745
ranks. 62% of the steps compare against a 256,000-base reference, which the
64 reference lines (16,384 bases) cannot hold. In the lane's window at its
own fill latency the 4,000 issue slots went to 1,376 step passes (545
retired, 831 missed), 1,298 fill holds (one for every beat, four for every
line) and 1,326 fill-wait bubbles. The steps a cycle at each setting and the
bounds that follow from these counts are listed below.

.. list-table::
   :header-rows: 1

   * - Change
     - Lane, lane latency
     - Lane, cluster latency
     - Cluster
   * - Measured
     - 0.137
     - 0.101
     - 0.039 lowest, 0.050 mean
   * - No fill-wait bubbles (enough contexts, or no fill latency)
     - 0.204
     - 0.196
     - 0.049 (memory port)
   * - Contexts needed for that bound
     - about 8
     - about 11
     - none helps
   * - Needed for 0.95
     - 0.053 passes and beats a step beyond the step itself
     - same
     - 0.13 fill beats a step and lane

More contexts or a shorter fill latency only remove the fill-wait bubbles.
Even then each retired step takes 4.9 issue slots (5.1 at the cluster's
latency), which bounds the lane at about 0.2. A context takes 44 cycles a
step at the lane's latency and 60 at the cluster's, of which 26 and 42 are
fill waits. In the cluster the memory port takes one request a core cycle for
eight lanes, so at 2.53 fill beats a step no lane can pass 0.049 steps a
cycle, whatever the contexts or the latency. The figures need a different
cache organisation. The lane must lose at most 0.053 issue slots a step
(3.9 now) and send at most 0.13 fill beats a step (2.4 to 2.5 now). Even
with the top eight levels held in the cache, the 43% of the steps below them
would still miss nearly every time, about 0.4 sample misses a step, because
the lane's 48 reads take about 9,000 such steps over about 5,000 different
ranks.
A table of this size needs its samples and reference in far larger memories
near the lanes or a memory port of many requests a cycle. That is a change of
the architecture for the design review, and none is made here.

5. Throughput Row
=================

The text below is proposed for the README's throughput targets, beside the
present row.

.. code-block:: text

   | Throughput beyond the preload | at least 0.95 steps a cycle, lowest lane, any SA_COUNT | 256 ranks: 0.9628 at the lowest seed (mean 0.9697), 0.9808 (lane, cluster fill latency). 16,000 ranks: missed, 0.1005 (lane, cluster fill latency) and 0.0386 (cluster, seed 1, failed at its watchdog); capacity and conflict misses and the shared memory port | `make throughput-index`, throughput-3 |

6. Not Checked
==============

The cluster testbench has no setting for its warm-up limit or its watchdog,
so the 16,000-rank cluster run failed and only seed 1 was run. Its figure is
from a failed run, and its end checks did not run. Tables between 257 and
15,999 ranks were not run, so the size at which the lowest lane falls below
0.95 is not known. The lane testbench's memory answers a beat a cycle with no
port limit, so the lane figures at 16,000 ranks leave the cluster's port out.
The context counts and bounds in section 4 are derived from the window's
counts and were not run, since the workload's run holds the context limit
to six.
