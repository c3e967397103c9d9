========================================
flat-4: Port Paths of the Top Timed Flat
========================================

1. Purpose
==========

The run timed the top with its eight lanes flat, in both modes at the slow and
fast corners, on the final layouts and whole sign-off runs of commit 5074dee
(runs lane-signoff-3 and top-signoff-3, both SIGNOFF PASS). It is the first
run that judges the paths at the top's ports flat. Up to run flat-3 they were
printed and judged by the view-based timing only. The summary lines of the
sessions are kept in ``flat-4.txt``.

2. Method
=========

``make own-flat`` ran four sessions of ``flat_timing.tcl`` in the router's
timer, one after another on four threads, in 30 s. The top's constraints were
those of the working tree, which the script found equal to the files that the
top's sign-off read, by their SHA-256.

In run flat-3 the constraints were read after the tree, so their port budgets
counted from the register nearest the mean clock arrival over the lanes'
registers too. At the fast corner that moved the core clock's reference from
274.1 ps, where the sign-off had it, to 306.5 ps, as a session of its own on
the same inputs printed. The port paths of the core clock then read down to
-30.0 ps of hold.

The script now reads the constraints as before the tree and sets each of those
budgets again against the register that the sign-off used. The sign-off's
timing table of each mode and corner gives the registers, the clock's arrival
at them and every port delay, and the top's report gives the mean arrival that
they stand for. The lines below are from the functional session at the slow
corner.

.. code-block:: text

   reference   core_clk    u_miss_arbiter.capture_addr[299]$_DFFE_PP_/CLK  0.470646
   reference   fabric_clk  u_snapshot.cycle_count[10]$_DFFE_PP_/CLK        0.295754
   reference   ref_clk     u_pll_ctrl.current[0]$_DFFE_PP_/CLK             0.161356
   "clock_arrival_core_clk_func_SS_ns": 0.4706460019508389

In every session each recorded arrival lay within 0.1 ps of the report's mean
and within 0.2 ps of the flat session's arrival at the same register. The
1,214 port delays of the functional mode and the 1,212 of shift, counted a
side each, equalled the sign-off's before and after the references were set.

3. Results
==========

All 108 items passed. The worst flat path of each port group is listed below,
in ps, with the worst view-based path of the same group from the sign-off's
table.

========  =====  =======  ==========  ========  ======================================================
Group     Side   Flat     Where       View      Worst flat path
========  =====  =======  ==========  ========  ======================================================
read_in   setup  +1212.0  func slow   +1212.4   ``read_in_valid`` to ``u_read_input.u_fifo.wr_ready``
read_in   hold   +17.5    func fast   +17.6     ``read_in_data[61]`` to ``u_read_input.u_fifo.storage[2][61]``
seed_out  setup  +878.9   func slow   +895.9    ``seed_out_ready`` to ``u_result_collect.u_fifo.rd_data[116]``
seed_out  hold   +80.9    func fast   +92.9     ``seed_out_ready`` to ``u_result_collect.u_fifo.rd_valid``
mem_req   setup  +14.1    func slow   +14.4     ``mem_req_ready`` to ``u_miss_arbiter.mem_req_data[39]``
mem_req   hold   +29.0    func fast   +31.1     ``u_reset_ctrl.u_por_rst_sync.stage2`` to ``mem_req_valid``
mem_rsp   setup  +75.2    func slow   +75.1     ``mem_rsp_data[119]`` to ``u_fill_return.port_data[119]``
mem_rsp   hold   +27.1    func fast   +33.6     ``u_reset_ctrl.u_por_rst_sync.stage2`` to ``mem_rsp_ready``
ahb       setup  +364.6   func slow   +375.2    ``u_ahb_regs.data_word[3]`` to ``ahb_hrdata[4]``
ahb       hold   +31.9    func fast   +32.2     ``ahb_hsize[0]`` to ``u_ahb_regs.ahb_hreadyout``
resets    setup  +969.0   func slow   +1894.8   ``por_rst_n`` to ``mem_rsp_ready``
resets    hold   none     all         none      Hold is false from the reset inputs
scan      setup  +86.0    func slow   +85.0     lane 6 ``u_reference_stage.s4_line_b_index[1]`` to ``scan_out[12]``
scan      hold   +22.1    func fast   +22.0     ``scan_in[18]`` to ``u_read_input.u_fifo.storage[1][7]``
========  =====  =======  ==========  ========  ======================================================

The forwarded clock reached ``core_clk_out`` at 545.2, 317.8, 782.4 and
482.6 ps flat (func slow and fast, shift slow and fast), within 0.1 ps of the
sign-off's arrival in each. Timed as its own data against its delay to the
core clock, which is not judged, it read setup +416.4, +473.8, -220.1 and
-159.5 ps, and hold +46.2, +17.2, +46.2 and +17.2 ps.

The register paths and the paths across the lane edges gave the figures of run
flat-3 to the tenth of a picosecond: setup +40.6 and hold +10.9 ps at worst.
The sign-off's table lists only the worst path to each endpoint, so the view-
based figures of the resets and of the seed_out hold at the fast corner belong
to other paths. On the resets' worst flat path the sign-off's timer, run in a
session of its own, gave +970.8 ps.

4. Findings
===========

With the sign-off's references in, three port figures still failed or stood
apart, and the lane's budget table changed. Each is listed below with its
cause and what followed.

4.1 Scan input hold in shift
----------------------------

``scan_in[16]`` to ``u_read_input.u_fifo.rd_data[63]`` read -2.8 ps of hold
flat at the fast corner in shift, and +23.8 ps in the sign-off. Both timers
launch it at the early arrival of the reference register (407.3 ps) and
capture it at the late arrival of the register (474.3 ps). The sign-off's
timer then takes back 26.6 ps, the early and late spread of the generated core
clock up to its source ``u_pll/clk_out`` (the reference tree and the PLL's
bypass arc under its 10% derate), which both registers share. The router's
timer takes nothing back on an input's reference, though it takes the whole
common part of the tree back on an output's. Counted from the budget's own
reference, the mean arrival of 438.8 ps, the path has +28.7 ps.

The view-based timing was right, since the path meets its budget, and the sign-off's
figure still lies 4.9 ps below the budget's. The script now adds the generated
clock's spread to such input paths, capped so that no launch counts from later
than the recorded mean, and reads +23.8 ps as the sign-off does. The credit
was 26.6 ps at the fast corner and 35.6 ps at the slow one, where the
reference register's early arrival lies 50.3 ps ahead of the mean. The
functional mode has no such clock, so nothing is added there.

4.2 The forwarded clock in shift
--------------------------------

The router's timer times the clock at ``core_clk_out`` as data from its own
source against the output delay that the constraints give the port to the core
clock. That delay is half a period in shift, as the limits ask of every port
in that mode, and the clock's falling edge comes half a period after its
rising edge plus its latency, so it can never meet it (-220.1 ps at the slow
corner). The sign-off's timer lists no such path. Nothing outside samples the
clock, and the memory ports' budgets count from its arrival at the pin, so the
flat session's figure is no requirement and the sign-off was right to have
none. The script judges the group by that arrival against the sign-off's
instead and prints the clock's own slack beside it. The constraints were left
as they are, since the limits ask for the delay.

4.3 Output hold
---------------

At the output ports flat hold reads up to 19.0 ps below the sign-off
(``seed_out_data[59]``, +151.5 against +170.5 ps, func slow). The sign-off's
timer, run in a session of its own on the same database for this path, counts
the hold requirement from the reference register's early arrival (273.7 ps)
with nothing taken back, the router's timer from its late arrival (317.9 ps)
less the 25.0 ps of tree that both registers share. The budget's mean is 295.8
ps, so the flat figure, 3 ps above the budget's, is the better one, and the
sign-off's is optimistic by 22 ps here. The memory ports' hold at the slow
corner differs by 11 to 12 ps for another reason: both timers count it from
``core_clk_out`` alike, and the router's timer gives the reset path's
``OA222x2`` gate 21.8 ps where the sign-off's gives it 30.7 ps.

4.4 Lane budgets
----------------

Written again from this run, the lane's port budget table shows one overrun
more than before, in hold at the fast corner on the reset and scan inputs.
``scan_in[0]`` of the top reaches lane 0's ``scan_in[0]`` at 295.6 ps at the
earliest, 4.4 ps ahead of the lane's mean clock arrival of 300.0 ps, where the
lane's budget lets data change. The lane's own margin covers it, since the
flat hold slack at those pins is +32.8 ps. In run flat-3 the top's scan
inputs counted from the lanes' later mean, which hid it.

No port path failed, so no layout fault was found.

5. Failure Demonstrations
=========================

``make own-flat OWN_FLAT_VIEW_TIMING=scripts/own/bad/flat_reference`` failed:
the table without an arrival for the fabric and reference clocks' registers,
and with the core clock's 50 ps early, gave ``FAIL port references`` on all
three, the 16 port group items failed as not judged, and the three sessions
without a table failed at their inputs (11 passed, 20 failed). ``make own-flat
OWN_CLUSTER_REPORT=scripts/own/bad/flat_report.json``, a report without the
``clock_arrival_*`` figures, failed the port references in all four sessions
(48 passed, 60 failed). The older case ``bad/flat_view`` now fails the port
references too (4 passed, 27 failed).

6. Not Checked
==============

The sessions ran only in the router's timer. The sign-off's timer was run, in
a session of its own, on three paths only, ``scan_in[16]`` in shift at the
fast corner, and ``seed_out_data[59]`` and ``por_rst_n`` to ``mem_rsp_ready``
in the functional mode at the slow corner. The typical corner was not run.
