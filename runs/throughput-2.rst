===================================================
throughput-2: The Cluster Workload with the Preload
===================================================

Run throughput-2 measured the cluster workload on seeds 1 to 40 at commit
34c42f1, which adds the sample preload of RTL change 7 (specification, section
3.4). The seed table (``runs/throughput/seeds-2.txt``) comes from ``make
own-throughput`` and the counts (``runs/throughput/diagnosis-2.txt``) from
``make throughput-diagnose``, as in run throughput-1.

1. Seeds
========

Every seed reaches 0.95 steps a cycle at its lowest lane. The figures before
and after the change are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - throughput-1
     - throughput-2
   * - Lowest lane, lowest seed
     - 0.9442 (seed 31)
     - 0.9849 (seed 4)
   * - Lowest lane, mean of the seeds
     - 0.9622
     - 0.9878
   * - Seeds below 0.95
     - 3 (8, 17 and 31)
     - 0
   * - Sign-off bench (seed 1)
     - 0.9574
     - 0.9878
   * - Lane workload (lane testbench)
     - 0.9878
     - 0.9938

The seed figures are the bench's own, from the seed table. The probes count
their own window (``runs/throughput/diagnosis-2.txt``) and read 0.9848 for
the lowest lane of seeds 4 and 31 (2,013 steps in 2,044 cycles).

2. Counts
=========

Over the 320 lane windows, the lost issue slots fell from 16,386 to 5,621.
The windows hold 4 misses in all, against 1,494, and the fill waits, holds
and missed passes that followed them fell from 11,168 slots to 36. What
remains is the control passes (2,960), lanes below six active contexts
between reads (1,640) and unloaded query windows (989), which the lane
testbench's workload loses as well. The lowest lane now differs from seed to
seed (lane 4 in 17 seeds), since no lane's reads cost it more misses than
another's.

The preload's fills land before the window. Over the whole run of seed 1
each lane sends 323 requests, against 319 before, since every rank is still
fetched once, and takes 165 misses against 276, all of them before its
preload is through. The run ends after 14,162 core cycles against 15,689.

3. Not Checked
==============

The probes count the window only, so the cost of the preload's fill holds
during the warm-up is not counted here. The lane testbench's holder runs use
tables that are not preloaded (design review, item X8).
