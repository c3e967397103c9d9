=======================================
lane-signoff-3: Worst Paths of the Lane
=======================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run lane-signoff-3. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_LANE_RUN=lane-signoff-3``); edit the generator, not the file.

1. Setup Paths
==============

The worst setup path of each mode and corner is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 7 9 7 7 20

   * - Mode and corner
     - Start
     - End
     - Stages
     - Slack
     - Cell / wire
     - Skew
     - Budget
     - Limited by
   * - func, slow
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +30.8
     - 340 / 1
     - -35.3
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), clock skew -35 ps
   * - func, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +230.6
     - 171 / 1
     - -17.5
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), clock skew -17 ps
   * - shift, slow
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3520.3
     - 340 / 1
     - -35.3
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), clock skew -35 ps
   * - shift, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3720.1
     - 171 / 1
     - -17.5
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), clock skew -18 ps

2. Hold Paths
=============

The worst hold path of each mode and corner is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 8 7 9 7 7 20

   * - Mode and corner
     - Start
     - End
     - Stages
     - Slack
     - Cell / wire
     - Skew
     - Budget
     - Limited by
   * - func, slow
     - ``fill_data[23]``
     - ``u_cache_fill.fill_q_data[23]$_DFF_P_/D``
     - 1 (0 hold)
     - +31.5
     - 90 / 0
     - +45.6
     - 0
     - clock skew +46 ps
   * - func, fast
     - ``u_compare_stage.s6_p_advance[3]$_DFF_P_/QN``
     - ``u_compare_stage.s6_b_next[4]$_DFF_P_/SI``
     - 0 (0 hold)
     - +11.0
     - 40 / 0
     - +13.2
     - 0
     - scan shift path, no cell between the registers
   * - shift, slow
     - ``fill_data[23]``
     - ``u_cache_fill.fill_q_data[23]$_DFF_P_/D``
     - 1 (0 hold)
     - +31.5
     - 90 / 0
     - +45.6
     - 0
     - clock skew +46 ps
   * - shift, fast
     - ``u_compare_stage.s6_p_advance[3]$_DFF_P_/QN``
     - ``u_compare_stage.s6_b_next[4]$_DFF_P_/SI``
     - 0 (0 hold)
     - +11.0
     - 40 / 0
     - +13.2
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
