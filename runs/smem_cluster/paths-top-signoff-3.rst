=====================================
top-signoff-3: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-3. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-3``); edit the generator, not the file.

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
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[39]$_DFFE_PP_/D``
     - 4 (0 hold)
     - +14.4
     - 239 / 3
     - -85.9
     - 765
     - port budget 765 ps of 1176, cell delay (1% wire), one stage of 73 ps, clock skew -86 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[47]$_DFFE_PP_/D``
     - 4 (0 hold)
     - +165.2
     - 149 / 3
     - -49.3
     - 765
     - port budget 765 ps of 1176, cell delay (2% wire), one stage of 46 ps, clock skew -49 ps
   * - shift, slow
     - ``por_rst_n``
     - ``u_read_dispatch.u_arbiter.pointer[1]$_DFFE_PP_/D``
     - 15 (0 hold)
     - +3652.6
     - 928 / 66
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (7% wire)
   * - shift, fast
     - ``por_rst_n``
     - ``u_read_dispatch.in_read$_DFFE_PP_/D``
     - 17 (0 hold)
     - +4252.8
     - 442 / 103
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (19% wire)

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
     - ``u_miss_arbiter.outstanding[4]$_DFF_P_/QN``
     - ``u_miss_arbiter.outstanding[3]$_DFF_P_/SI``
     - 0 (0 hold)
     - +52.5
     - 84 / 0
     - +13.9
     - 0
     - scan shift path, no cell between the registers
   * - func, fast
     - ``u_pll_ctrl.current[7]$_DFFE_PP_/QN``
     - ``u_pll/bypass``
     - 3 (0 hold)
     - +12.3
     - 104 / 16
     - -0.8
     - 0
     - clk_pll pin's own check
   * - shift, slow
     - ``u_miss_arbiter.outstanding[4]$_DFF_P_/QN``
     - ``u_miss_arbiter.outstanding[3]$_DFF_P_/SI``
     - 0 (0 hold)
     - +52.5
     - 84 / 0
     - +14.0
     - 0
     - scan shift path, no cell between the registers
   * - shift, fast
     - ``u_result_collect.u_fifo.rd_data[50]$_DFFE_PP_/QN``
     - ``u_result_collect.u_fifo.rd_data[84]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +17.4
     - 41 / 1
     - +9.3
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.

3. Paths That Moved Since top-signoff-2
=======================================

The 50 setup endpoints of mode func with the least slack at the slow corner in run top-signoff-3 are
compared with the same endpoints in run top-signoff-2. They end in 50 at ``u_miss_arbiter``. Below
50 ps of slack there were 16 endpoints before and 49 after, and below 100 ps 88 and 58. The netlists
hold 1,634 and 517 hold buffers in all. The 5 endpoints that lost most are timed again below in both
runs.

Each cell of the table gives the earlier run's figure first.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 9 9 8 9 9

   * - Start
     - End
     - Slack
     - Cells
     - Wires
     - Hold buffers
     - Launch
     - Capture
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[28]$_DFFE_PP_/D``
     - +67.7 / +19.6
     - 197 / 234
     - 2 / 3
     - 0 / 0
     - 1360 / 1347
     - 505 / 494
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[38]$_DFFE_PP_/D``
     - +66.0 / +20.4
     - 198 / 234
     - 2 / 3
     - 0 / 0
     - 1360 / 1347
     - 505 / 495
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[43]$_DFFE_PP_/D``
     - +62.8 / +20.1
     - 224 / 234
     - 2 / 3
     - 0 / 0
     - 1360 / 1347
     - 522 / 494
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[39]$_DFFE_PP_/D``
     - +55.8 / +14.4
     - 154 / 239
     - 3 / 3
     - 0 / 0
     - 1360 / 1347
     - 463 / 496
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[3]$_DFFE_PP_/D``
     - +61.2 / +19.9
     - 225 / 234
     - 2 / 3
     - 0 / 0
     - 1360 / 1347
     - 521 / 494

Launch is the launch clock's latency plus any input delay, and capture the capture clock's latency
with the common path's pessimism given back.
