=====================================
top-signoff-2: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-2. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-2``); edit the generator, not the file.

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
     - ``u_miss_arbiter.mem_req_data[19]$_DFFE_PP_/D``
     - 7 (1 hold)
     - +25.3
     - 263 / 2
     - -73.5
     - 765
     - port budget 765 ps of 1176, 1 hold buffers, 35 ps, cell delay (1% wire), clock skew -73 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[19]$_DFFE_PP_/D``
     - 7 (1 hold)
     - +176.5
     - 146 / 3
     - -43.3
     - 765
     - port budget 765 ps of 1176, 1 hold buffers, 16 ps, cell delay (2% wire), clock skew -43 ps
   * - shift, slow
     - ``fabric_rst_n``
     - ``u_cfg_transfer.held_settings[88]$_DFFE_PP_/D``
     - 12 (0 hold)
     - +3523.9
     - 1001 / 90
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (8% wire)
   * - shift, fast
     - ``fabric_rst_n``
     - ``u_cfg_transfer.held_settings[88]$_DFFE_PP_/D``
     - 11 (0 hold)
     - +4213.0
     - 473 / 89
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (16% wire)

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
     - ``u_reset_ctrl.u_por_rst_sync.stage2$_DFF_PN0_/QN``
     - ``mem_rsp_ready``
     - 3 (0 hold)
     - +35.9
     - 122 / 18
     - +59.9
     - 0
     - clock skew +60 ps
   * - func, fast
     - ``u_pll_ctrl.current[6]$_DFFE_PP_/QN``
     - ``u_pll/enable``
     - 2 (0 hold)
     - +3.2
     - 103 / 16
     - +7.0
     - 0
     - clk_pll pin's own check
   * - shift, slow
     - ``u_reset_ctrl.u_por_rst_sync.stage2$_DFF_PN0_/QN``
     - ``mem_rsp_ready``
     - 3 (0 hold)
     - +39.0
     - 126 / 18
     - +18.8
     - 0
     - clock skew +19 ps
   * - shift, fast
     - ``u_pll_ctrl.current[6]$_DFFE_PP_/QN``
     - ``u_pll/enable``
     - 2 (0 hold)
     - +3.2
     - 103 / 16
     - +7.0
     - 0
     - clk_pll pin's own check

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.

3. Paths That Moved Since top-signoff-1
=======================================

The 50 setup endpoints of mode func with the least slack at the slow corner in run top-signoff-2 are
compared with the same endpoints in run top-signoff-1. They end in 41 at ``u_miss_arbiter``, 8 at
``u_fill_return``, 1 at ``ports``. Below 50 ps of slack there were 180 endpoints before and 16
after, and below 100 ps 188 and 88. The netlists hold 1,487 and 1,634 hold buffers in all. The 5
endpoints that lost most are timed again below in both runs.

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
   * - ``u_miss_arbiter.mem_req_data[35]$_DFFE_PP_/QN``
     - ``mem_req_data[35]``
     - +197.8 / +58.1
     - 172 / 304
     - 4 / 31
     - 0 / 1
     - 466 / 517
     - 428 / 514
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[19]$_DFFE_PP_/D``
     - +44.9 / +25.3
     - 213 / 263
     - 14 / 2
     - 3 / 1
     - 1228 / 1360
     - 392 / 521
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[21]$_DFFE_PP_/D``
     - +47.9 / +31.8
     - 210 / 255
     - 14 / 3
     - 3 / 1
     - 1228 / 1360
     - 392 / 521
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[44]$_DFFE_PP_/D``
     - +51.7 / +36.0
     - 207 / 231
     - 14 / 2
     - 3 / 1
     - 1228 / 1360
     - 391 / 505
   * - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[22]$_DFFE_PP_/D``
     - +48.4 / +34.1
     - 209 / 256
     - 14 / 2
     - 3 / 1
     - 1228 / 1360
     - 392 / 522

Launch is the launch clock's latency plus any input delay, and capture the capture clock's latency
with the common path's pessimism given back.
