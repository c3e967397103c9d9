=====================================
top-signoff-5: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-5. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-5``); edit the generator, not the file.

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
     - ``u_lane6/scan_out[1]``
     - ``scan_out[13]``
     - 2 (0 hold)
     - +73.2
     - 578 / 212
     - -313.6
     - 0
     - set_max_delay of 1176 ps, smem_lane clock to output, cell delay (27% wire), one stage of 462 ps, clock skew -314 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[3]$_DFFE_PP_/D``
     - 5 (1 hold)
     - +206.4
     - 118 / 6
     - -29.5
     - 765
     - port budget 765 ps of 1176, 1 hold buffers, 15 ps, cell delay (5% wire), clock skew -29 ps
   * - shift, slow
     - ``por_rst_n``
     - ``u_read_dispatch.u_arbiter.pointer[2]$_DFFE_PP_/D``
     - 15 (0 hold)
     - +3650.7
     - 953 / 91
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (9% wire)
   * - shift, fast
     - ``por_rst_n``
     - ``u_snapshot.step_count[115]$_DFFE_PP_/D``
     - 15 (0 hold)
     - +4293.2
     - 428 / 89
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (17% wire)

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
     - ``u_result_collect.record_data[9]$_DFFE_PP_/QN``
     - ``u_result_collect.u_fifo.storage[3][22]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +48.9
     - 81 / 0
     - +15.1
     - 0
     - scan shift path, no cell between the registers, clock skew +15 ps
   * - func, fast
     - ``u_fill_return.row_data[88]$_DFFE_PP_/QN``
     - ``u_miss_arbiter.arb_data[2]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +18.3
     - 39 / 0
     - +6.4
     - 0
     - scan shift path, no cell between the registers
   * - shift, slow
     - ``u_result_collect.record_data[9]$_DFFE_PP_/QN``
     - ``u_result_collect.u_fifo.storage[3][22]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +48.9
     - 81 / 0
     - +15.1
     - 0
     - scan shift path, no cell between the registers, clock skew +15 ps
   * - shift, fast
     - ``u_fill_return.row_data[88]$_DFFE_PP_/QN``
     - ``u_miss_arbiter.arb_data[2]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +18.3
     - 39 / 0
     - +6.3
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
