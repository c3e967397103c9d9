=====================================
top-signoff-1: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-1. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second timing session on the
run's netlist, parasitics and constraints that reports the input pins too. Its slack differs from
the sign-off's by at most 0.5 ps on these paths (the generator fails above 2.0 ps). Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-1``); edit the generator, not the file.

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
     - ``u_miss_arbiter.mem_req_data[42]$_DFFE_PP_/D``
     - 8 (3 hold)
     - +26.3
     - 227 / 14
     - -76.0
     - 765
     - port budget 765 ps of 1176, 3 hold buffers, 84 ps, cell delay (6% wire), clock skew -76 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.port_valid$_DFF_P_/D``
     - 8 (3 hold)
     - +190.2
     - 114 / 14
     - -41.9
     - 765
     - port budget 765 ps of 1176, 3 hold buffers, 39 ps, cell delay (11% wire), clock skew -42 ps
   * - shift, slow
     - ``por_rst_n``
     - ``u_read_dispatch.in_read$_DFFE_PP_/D``
     - 14 (0 hold)
     - +3695.0
     - 841 / 106
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (11% wire)
   * - shift, fast
     - ``por_rst_n``
     - ``u_cfg_transfer.core_lane_enable[0]$_DFFE_PP_/D``
     - 13 (0 hold)
     - +4283.1
     - 382 / 127
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (25% wire)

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
     - ``u_read_dispatch.skid_data[52]$_DFFE_PP_/QN``
     - ``u_read_dispatch.skid_data[66]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +53.0
     - 89 / 0
     - +18.7
     - 0
     - scan shift path, no cell between the registers, clock skew +19 ps
   * - func, fast
     - ``u_pll_ctrl.current[6]$_DFFE_PP_/QN``
     - ``u_pll/enable``
     - 4 (3 hold)
     - +13.5
     - 114 / 15
     - +7.5
     - 0
     - clk_pll pin's own check
   * - shift, slow
     - ``u_read_dispatch.skid_data[52]$_DFFE_PP_/QN``
     - ``u_read_dispatch.skid_data[66]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +53.0
     - 89 / 0
     - +18.8
     - 0
     - scan shift path, no cell between the registers, clock skew +19 ps
   * - shift, fast
     - ``u_pll_ctrl.current[6]$_DFFE_PP_/QN``
     - ``u_pll/enable``
     - 4 (3 hold)
     - +13.5
     - 114 / 15
     - +7.5
     - 0
     - clk_pll pin's own check

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.

3. Paths That Moved Since top-route-2
=====================================

The 50 setup endpoints of mode func with the least slack at the slow corner in run top-signoff-1 are
compared with the same endpoints in run top-route-2. They end in 33 at ``u_fill_return``, 17 at
``u_miss_arbiter``. Below 50 ps of slack there were 0 endpoints before and 180 after, and below 100
ps 109 and 188. The netlists hold 1,651 and 1,487 hold buffers in all. The 5 endpoints that lost
most are timed again below in both runs.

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
   * - ``mem_rsp_data[71]``
     - ``u_fill_return.port_data[71]$_DFF_P_/D``
     - +111.6 / +30.4
     - 178 / 252
     - 2 / 1
     - 4 / 7
     - 1248 / 1228
     - 416 / 389
   * - ``mem_rsp_data[133]``
     - ``u_fill_return.port_data[133]$_DFF_P_/D``
     - +113.3 / +32.2
     - 178 / 251
     - 1 / 1
     - 4 / 7
     - 1248 / 1228
     - 416 / 390
   * - ``mem_rsp_data[16]``
     - ``u_fill_return.port_data[16]$_DFF_P_/D``
     - +110.6 / +30.7
     - 179 / 251
     - 1 / 1
     - 4 / 7
     - 1248 / 1228
     - 416 / 389
   * - ``mem_rsp_data[22]``
     - ``u_fill_return.port_data[22]$_DFF_P_/D``
     - +106.7 / +29.0
     - 185 / 255
     - 1 / 1
     - 5 / 7
     - 1248 / 1228
     - 417 / 390
   * - ``mem_rsp_data[54]``
     - ``u_fill_return.port_data[54]$_DFF_P_/D``
     - +109.5 / +34.4
     - 182 / 249
     - 1 / 1
     - 5 / 7
     - 1248 / 1228
     - 417 / 390

Launch is the launch clock's latency plus any input delay, and capture the capture clock's latency
with the common path's pessimism given back.
