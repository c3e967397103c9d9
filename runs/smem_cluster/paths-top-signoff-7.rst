=====================================
top-signoff-7: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-7. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-7``); edit the generator, not the file.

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
     - ``mem_rsp_data[6]``
     - ``u_fill_return.port_data[6]$_DFF_P_/D``
     - 1 (0 hold)
     - +41.5
     - 142 / 0
     - -159.0
     - 765
     - port budget 765 ps of 1176, cell delay (0% wire), one stage of 78 ps, clock skew -159 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[22]$_DFFE_PP_/D``
     - 5 (0 hold)
     - +183.5
     - 98 / 7
     - -76.5
     - 765
     - port budget 765 ps of 1176, cell delay (7% wire), one stage of 27 ps, clock skew -77 ps
   * - shift, slow
     - ``por_rst_n``
     - ``u_miss_arbiter.capture_valid[3]$_DFF_P_/D``
     - 17 (2 hold)
     - +3609.3
     - 970 / 88
     - none
     - 0
     - set_max_delay of 5000 ps, 2 hold buffers, 80 ps, cell delay (8% wire)
   * - shift, fast
     - ``por_rst_n``
     - ``u_snapshot.step_count[82]$_DFFE_PP_/D``
     - 14 (0 hold)
     - +4281.2
     - 415 / 117
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (22% wire)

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
     - ``u_fill_return.fill_valid[4]$_DFF_P_/QN``
     - ``u_miss_arbiter.capture_addr[212]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +53.4
     - 89 / 0
     - +19.2
     - 0
     - scan shift path, no cell between the registers, clock skew +19 ps
   * - func, fast
     - ``u_read_input.u_fifo.storage[3][125]$_DFFE_PP_/QN``
     - ``u_read_input.u_fifo.storage[2][125]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +19.3
     - 39 / 0
     - +4.4
     - 0
     - scan shift path, no cell between the registers
   * - shift, slow
     - ``u_fill_return.fill_valid[4]$_DFF_P_/QN``
     - ``u_miss_arbiter.capture_addr[212]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +53.4
     - 89 / 0
     - +19.2
     - 0
     - scan shift path, no cell between the registers, clock skew +19 ps
   * - shift, fast
     - ``u_read_input.u_fifo.storage[3][125]$_DFFE_PP_/QN``
     - ``u_read_input.u_fifo.storage[2][125]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +19.3
     - 39 / 0
     - +4.4
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
