=======================================
lane-signoff-2: Worst Paths of the Lane
=======================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run lane-signoff-2. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_LANE_RUN=lane-signoff-2``); edit the generator, not the file.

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
     - ``u_result_queue.room$_DFF_P_/D``
     - 8 (0 hold)
     - +28.6
     - 334 / 1
     - -42.9
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), clock skew -43 ps
   * - func, fast
     - ``result_ready``
     - ``u_result_queue.room$_DFF_P_/D``
     - 8 (0 hold)
     - +225.5
     - 174 / 1
     - -20.2
     - 706
     - port budget 706 ps of 1176, cell delay (0% wire), clock skew -20 ps
   * - shift, slow
     - ``result_ready``
     - ``u_result_queue.room$_DFF_P_/D``
     - 8 (0 hold)
     - +3518.2
     - 334 / 1
     - -42.9
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), clock skew -43 ps
   * - shift, fast
     - ``result_ready``
     - ``u_result_queue.room$_DFF_P_/D``
     - 8 (0 hold)
     - +3715.0
     - 174 / 1
     - -20.2
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), clock skew -20 ps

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
     - ``u_compare_stage.s6_valid$_DFF_P_/QN``
     - ``g_context[6].u_context.in_flight$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +30.0
     - 58 / 0
     - +10.6
     - 0
     - scan shift path, no cell between the registers
   * - func, fast
     - ``u_compare_stage.s6_valid$_DFF_P_/QN``
     - ``g_context[6].u_context.in_flight$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +11.5
     - 32 / 0
     - +6.3
     - 0
     - scan shift path, no cell between the registers
   * - shift, slow
     - ``u_compare_stage.s6_valid$_DFF_P_/QN``
     - ``g_context[6].u_context.in_flight$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +30.0
     - 58 / 0
     - +10.6
     - 0
     - scan shift path, no cell between the registers
   * - shift, fast
     - ``u_compare_stage.s6_valid$_DFF_P_/QN``
     - ``g_context[6].u_context.in_flight$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +11.5
     - 32 / 0
     - +6.3
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
