=====================================
top-signoff-8: Worst Paths of the Top
=====================================

The tables give the path with the least setup slack and the one with the least hold slack of each
mode at the slow and fast corners of run top-signoff-8. Start, end, slack, clock latencies and
budgets are those of the sign-off's own reports. The split of the data path into cell and wire
delay, the stage count and the hold buffers on the path come from a second session of the sign-off's
timer on the run's database, parasitics and constraints, which reports the input pins too. Its slack
differs from the sign-off's by at most 0.0 ps on these paths (the generator fails above 2.0 ps).
Times are in ps.

This file is written by ``scripts/records/records.py`` (``make records-paths
RECORDS_TOP_RUN=top-signoff-8``); edit the generator, not the file.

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
     - ``u_miss_arbiter.mem_req_data[25]$_DFFE_PP_/D``
     - 9 (1 hold)
     - +24.9
     - 251 / 5
     - -59.2
     - 765
     - port budget 765 ps of 1176, 1 hold buffers, 19 ps, cell delay (2% wire), one stage of 84 ps, clock skew -59 ps
   * - func, fast
     - ``mem_req_ready``
     - ``u_miss_arbiter.mem_req_data[25]$_DFFE_PP_/D``
     - 9 (1 hold)
     - +157.5
     - 159 / 5
     - -35.9
     - 765
     - port budget 765 ps of 1176, 1 hold buffers, 11 ps, cell delay (3% wire), one stage of 62 ps, clock skew -36 ps
   * - shift, slow
     - ``por_rst_n``
     - ``u_ahb_regs.ahb_hresp$_DFF_P_/D``
     - 16 (0 hold)
     - +3389.5
     - 1091 / 171
     - none
     - 0
     - set_max_delay of 5000 ps, cell delay (14% wire)
   * - shift, fast
     - ``por_rst_n``
     - ``u_ahb_regs.ahb_hresp$_DFF_P_/D``
     - 16 (0 hold)
     - +4134.7
     - 496 / 168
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
     - ``u_read_input.u_fifo.storage[3][123]$_DFFE_PP_/QN``
     - ``u_read_input.u_fifo.storage[3][122]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +49.7
     - 86 / 0
     - +20.4
     - 0
     - scan shift path, no cell between the registers, clock skew +20 ps
   * - func, fast
     - ``u_snapshot.steps_captured[49]$_DFFE_PP_/QN``
     - ``u_snapshot.steps_captured[119]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +17.8
     - 43 / 1
     - +12.8
     - 0
     - scan shift path, no cell between the registers
   * - shift, slow
     - ``u_read_input.u_fifo.storage[3][123]$_DFFE_PP_/QN``
     - ``u_read_input.u_fifo.storage[3][122]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +49.7
     - 86 / 0
     - +20.4
     - 0
     - scan shift path, no cell between the registers, clock skew +20 ps
   * - shift, fast
     - ``u_snapshot.steps_captured[49]$_DFFE_PP_/QN``
     - ``u_snapshot.steps_captured[119]$_DFFE_PP_/SI``
     - 0 (0 hold)
     - +17.8
     - 43 / 1
     - +12.8
     - 0
     - scan shift path, no cell between the registers

Stages count the cells after the launching register or port, hold buffers included. Skew is the
capture clock's latency less the launch clock's, with the common path's pessimism given back; where
a port starts the path, the launch latency is the mean arrival that the port's budget counts from,
and a path bound with -ignore_clock_latency has none. Budget is the input or output delay that the
constraints give the outside.
