=======================================
lane-signoff-4: Worst Paths of the Lane
=======================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run lane-signoff-4. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_LANE_RUN=lane-signoff-4``); edit the generator, not the file.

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
     - +32.0
     - 324 / 1
     - -47.6
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), clock skew -48 ps
   * - func, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +230.9
     - 165 / 1
     - -22.4
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), one stage of 42 ps, clock skew -22 ps
   * - shift, slow
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3521.5
     - 324 / 1
     - -47.6
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), clock skew -48 ps
   * - shift, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3720.4
     - 165 / 1
     - -22.4
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), one stage of 42 ps, clock skew -22 ps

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
     - ``fill_data[24]``
     - ``u_cache_fill.fill_q_data[24]$_DFF_P_/D``
     - 1 (0 hold)
     - +33.6
     - 88 / 0
     - +43.1
     - 0
     - clock skew +43 ps
   * - func, fast
     - ``fill_data[116]``
     - ``u_cache_fill.fill_q_data[116]$_DFF_P_/D``
     - 2 (1 hold)
     - +11.0
     - 45 / 0
     - +22.8
     - 0
     - clock skew +23 ps
   * - shift, slow
     - ``fill_data[24]``
     - ``u_cache_fill.fill_q_data[24]$_DFF_P_/D``
     - 1 (0 hold)
     - +33.6
     - 88 / 0
     - +43.1
     - 0
     - clock skew +43 ps
   * - shift, fast
     - ``fill_data[116]``
     - ``u_cache_fill.fill_q_data[116]$_DFF_P_/D``
     - 2 (1 hold)
     - +11.0
     - 45 / 0
     - +22.8
     - 0
     - clock skew +23 ps

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
