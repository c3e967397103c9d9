=======================================
lane-signoff-1: Worst Paths of the Lane
=======================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run lane-signoff-1. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second timing session on the
run's netlist, parasitics and constraints that reports the input pins too. Its slack differs from
the sign-off's by at most 2.0 ps on these paths (the generator fails above 2.0 ps). Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_LANE_RUN=lane-signoff-1``); edit the generator, not the file.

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
     - ``u_align_stage.s5_ctx[6]$_DFF_P_/QN``
     - ``u_compare_stage.s6_mid_hi[21]$_DFF_P_/D``
     - 27 (0 hold)
     - +52.0
     - 1009 / 14
     - -26.2
     - 0
     - cell delay (1% wire), clock skew -26 ps
   * - func, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +243.9
     - 152 / 1
     - -22.3
     - 706
     - port budget 706 ps of 1176, cell delay (1% wire), one stage of 45 ps, clock skew -22 ps
   * - shift, slow
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3555.7
     - 294 / 1
     - -43.7
     - 6000
     - port budget 6000 ps of 10000, cell delay (0% wire), one stage of 86 ps, clock skew -44 ps
   * - shift, fast
     - ``result_ready``
     - ``u_result_queue.count[2]$_DFF_P_/D``
     - 8 (0 hold)
     - +3733.4
     - 152 / 1
     - -22.3
     - 6000
     - port budget 6000 ps of 10000, cell delay (1% wire), one stage of 45 ps, clock skew -22 ps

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
     - ``scan_in[1]``
     - ``u_line_tags.g_line[17].tag[11]$_DFF_P_/SI``
     - 2 (1 hold)
     - +32.9
     - 84 / 11
     - +45.0
     - 0
     - scan shift path, clock skew +45 ps
   * - func, fast
     - ``scan_in[1]``
     - ``u_line_tags.g_line[17].tag[11]$_DFF_P_/SI``
     - 2 (1 hold)
     - +10.1
     - 40 / 11
     - +25.0
     - 0
     - scan shift path, clock skew +25 ps
   * - shift, slow
     - ``scan_in[1]``
     - ``u_line_tags.g_line[17].tag[11]$_DFF_P_/SI``
     - 2 (1 hold)
     - +32.9
     - 84 / 11
     - +45.0
     - 0
     - scan shift path, clock skew +45 ps
   * - shift, fast
     - ``scan_in[1]``
     - ``u_line_tags.g_line[17].tag[11]$_DFF_P_/SI``
     - 2 (1 hold)
     - +10.1
     - 40 / 11
     - +25.0
     - 0
     - scan shift path, clock skew +25 ps

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
