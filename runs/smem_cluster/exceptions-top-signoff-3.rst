===========================================
top-signoff-3: Timing Exceptions of the Top
===========================================

The timing check of run top-signoff-3 read 34 exceptions in its modes (func, shift), which cover
5,447 endpoints in all, counted once for each exception and mode, of 22,367 timed endpoints. Each is
listed below with the comment that gives its reason and the paths that it covers. Case analysis sets
no path, and the check counts no endpoints for it.

This file is written by ``scripts/records/records.py`` (``make records-exceptions
RECORDS_TOP_RUN=top-signoff-3``); edit the generator, not the file.

1. Exceptions
=============

The exceptions are listed below by mode, in the order of the constraints. The kind and the proof are
taken from ``scripts/records/proofs.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 8 30 8 30

   * - Mode
     - Line
     - Exception
     - Endpoints
     - Reason
     - Kind
     - Proof
   * - func
     - smem_cluster_func.sdc:41
     - ``set_case_analysis 0 [get_ports test_mode]``
     - not counted
     - Test mode is held low in functional mode.
     - Mode
     - Test mode high is timed in the shift mode. Capture, test mode high with scan enable low, is timed in no mode.
   * - func
     - smem_cluster_func.sdc:47
     - ``set_case_analysis 0 [get_ports scan_en]``
     - not counted
     - Scan enable is held low in functional mode. The implementation flow sets SCAN_CONTROLS_FREE to leave it free, so that one set of constraints also gives the shift paths their hold repair. Read only where ``![info exists ::env(SCAN_CONTROLS_FREE)]``.
     - Mode
     - Scan enable high is timed in the shift mode, and its switching in no mode of the sign-off. The assertion scan_enable_outside_test checks that the testbench keeps it low outside test mode.
   * - func
     - smem_cluster_func.sdc:143
     - ``set_max_delay 1176.5 -from [get_ports scan_in[*]]``
     - 20
     - Scan inputs carry nothing in functional mode; one core period bounds them.
     - One clock
     - Equivalence. The sign-off's rtl and equiv checks hold scan_en at 0, leave test_mode free and take scan_out[16] to scan_out[19] off the netlist, and prove every other output, every register's next state and every lane and PLL input equal to the RTL. The RTL reads none of scan_in[16] to scan_in[19] and passes scan_in[0] to scan_in[15] only to the lanes' scan_in pins, which the lane's own checks prove unread with scan_en at 0. No register and no functional output therefore depends on a scan input in this mode. The bound relaxes nothing either: on chains 0 to 17 it equals the core period, on chains 18 and 19 it is tighter than their own clock's, and timed again without it (make records-effects) no endpoint has less slack.
   * - func
     - smem_cluster_func.sdc:145
     - ``set_max_delay 1176.5 -to [get_ports scan_out[*]]``
     - 20
     - Scan outputs carry nothing in functional mode; one core period bounds them.
     - One clock
     - Timing. The bound relaxes nothing: without it the outputs are timed against the core clock from its mean arrival, a later requirement than the bound's, and timed again without it (make records-effects) no endpoint has less slack. What the scan outputs carry in this mode is proved by nothing, because both levels' proofs leave them out, and the chip must sample them only in shift.
   * - func
     - smem_cluster_func.sdc:162
     - ``set_max_delay 2500 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]``
     - 24
     - The reset inputs are asserted asynchronously, held for many cycles and released through each domain's reset synchronizer, so they are bounded to one fabric period, whatever clock their zero delay names, and have no hold check.
     - Asynchronous input
     - The sign-off's crossing check (scheme reset) finds the reset inputs at the asynchronous clears of the reset synchronizers only, which release on their own clock.
   * - func
     - smem_cluster_func.sdc:164
     - ``set_false_path -hold -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]``
     - 24
     - The reset synchronizers resolve a release near the clock edge.
     - Asynchronous input
     - As for the bound on the reset inputs above.
   * - func
     - smem_cluster_func.sdc:169
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_pins u_pll/lock]``
     - 7
     - The PLL's lock output has no timing arc and changes with no relation to any clock. It only enters two-flop synchronizers, so it is bounded like a crossing. Having no clock, it starts no hold check.
     - Asynchronous input
     - The sign-off's crossing check (schemes synchroniser and reset) finds the lock output at two-flop synchronizers and reset synchronizer clears only.
   * - func
     - smem_cluster_func.sdc:178
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 434
     - The three clocks are asynchronous. Every crossing passes a two-flop synchronizer, a Gray-coded FIFO pointer or a handshake whose data is held while the request crosses. Each path is bounded by the faster clock's period, so a Gray-coded pointer changes one bit at a time at the receiver.
     - Crossing
     - The sign-off's crossing check finds every crossing at a synchronizer, a Gray-coded pointer or data held by a handshake.
   * - func
     - smem_cluster_func.sdc:180
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 434
     - Core to fabric, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - func
     - smem_cluster_func.sdc:182
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 278
     - Fabric to core, bounded by the core period
     - Crossing
     - The sign-off's crossing check finds every crossing at a synchronizer, a Gray-coded pointer or data held by a handshake.
   * - func
     - smem_cluster_func.sdc:184
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 278
     - Fabric to core, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - func
     - smem_cluster_func.sdc:196
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]``
     - 4
     - Reference to core, bounded by the core period
     - Crossing
     - The sign-off's crossing check finds every crossing at a synchronizer or data held by a handshake.
   * - func
     - smem_cluster_func.sdc:198
     - ``set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]``
     - 4
     - Reference to core, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - func
     - smem_cluster_func.sdc:202
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk_out]``
     - 2
     - The core domain's power-on synchronizer, on ref_clk, clears the memory port's valid and ready directly, so the reference clock also reaches core_clk_out's outputs. Bounded by the core period, as into the core registers.
     - Crossing
     - The power-on synchronizer's clear of the memory port's valid and ready; the sign-off's crossing check reads it as the reset entry of the configuration.
   * - func
     - smem_cluster_func.sdc:204
     - ``set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk_out]``
     - 2
     - Reference to the memory port, the clear is asserted with no relation to the core clock
     - Crossing
     - As for the bound of the same crossing.
   * - func
     - smem_cluster_func.sdc:206
     - ``set_max_delay 2500 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk]``
     - 17
     - Fabric to reference, bounded by the fabric period
     - Crossing
     - The sign-off's crossing check finds every crossing at a synchronizer or data held by a handshake.
   * - func
     - smem_cluster_func.sdc:208
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]``
     - 17
     - Fabric to reference, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - func
     - smem_cluster_func.sdc:210
     - ``set_max_delay 2500 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk]``
     - 3
     - Reference to fabric, bounded by the fabric period
     - Crossing
     - The sign-off's crossing check finds every crossing at a synchronizer or data held by a handshake.
   * - func
     - smem_cluster_func.sdc:212
     - ``set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]``
     - 3
     - Reference to fabric, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - shift
     - smem_cluster_shift.sdc:46
     - ``set_case_analysis 1 [get_ports scan_en]``
     - not counted
     - Shift mode: every scan flip-flop takes its scan input, and test mode forces the PLL bypass, opens the clock gates and hands the resets to the domains.
     - Mode
     - Scan enable low is timed in the functional mode.
   * - shift
     - smem_cluster_shift.sdc:47
     - ``set_case_analysis 1 [get_ports test_mode]``
     - not counted
     -  
     - Mode
     - Test mode low is timed in the functional mode.
   * - shift
     - smem_cluster_shift.sdc:141
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]``
     - 1,006
     - Test mode hands the reset inputs straight to each domain. They are still asserted with no relation to the shift clocks and held through a pattern's shift, so they are bounded to half a period and have no hold check.
     - Asynchronous input
     - The reset inputs are held through a pattern's shift. The assertion reset_pin_in_test checks that test mode hands each domain its reset input.
   * - shift
     - smem_cluster_shift.sdc:143
     - ``set_false_path -hold -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]``
     - 1,006
     - The reset inputs are held through a pattern's shift.
     - Asynchronous input
     - As for the bound on the reset inputs above.
   * - shift
     - smem_cluster_shift.sdc:148
     - ``set_max_delay 10000 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}] -to [get_ports {mem_req_valid mem_rsp_ready}]``
     - 2
     - Through the bypass of the core's power-on synchronizer, the reset pins reach the memory fabric's valid and ready without a register. The path is bounded by one shift period, of which the output budget takes half.
     - Asynchronous input
     - A path from the reset inputs to two outputs with no register on it, through the bypass of the power-on synchronizer.
   * - shift
     - smem_cluster_shift.sdc:153
     - ``set_false_path -hold -to [get_pins {u_reset_ctrl.u_*_rst_sync.stage*/RESETN}]``
     - 12
     - Test mode hands each domain its reset pin past the reset synchronizers, so their flip-flops feed nothing that shift captures, and the clears that other domains' synchronizers drive into them need no removal check.
     - One clock
     - Assertion and equivalence. Timed without it (make records-effects), the removal check from the reference synchronizer into the core synchronizer's clear fails, on a path that the case analysis of test_mode does not block. In test mode smem_reset_sync gives its domain the reset input in place of its second stage, so the synchronizer flip-flops reach no register and their clears need no removal check. The assertion reset_pin_in_test, bound to every smem_reset_sync, checks on each clock edge in test mode that the domain's reset equals the reset input. The sign-off's rtl and equiv checks leave test_mode free, so the netlist's resets follow the RTL in test mode too.
   * - shift
     - smem_cluster_shift.sdc:158
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_pins u_pll/lock]``
     - 4
     - The PLL's lock output has no timing arc and changes with no relation to any clock. It only enters two-flop synchronizers, so it is bounded like a crossing. Having no clock, it starts no hold check.
     - Asynchronous input
     - The sign-off's crossing check (schemes synchroniser and reset) finds the lock output at two-flop synchronizers and reset synchronizer clears only.
   * - shift
     - smem_cluster_shift.sdc:168
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 434
     - The functional crossings keep their synchronizers in shift, and no chain crosses a clock. The fabric clock comes from its own port, so its crossings with the core and reference registers stay asynchronous: each is bounded by half the shift period and has no hold check. Core and reference registers share ref_clk in this mode, and the paths between them are timed as they are.
     - Crossing
     - The functional crossings keep their synchronizers in shift, and the crossing check finds each at one. The check searched the functional mode only.
   * - shift
     - smem_cluster_shift.sdc:170
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 434
     - Core to fabric, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - shift
     - smem_cluster_shift.sdc:172
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 464
     - Fabric to core, bounded by half the shift period
     - Crossing
     - The functional crossings keep their synchronizers in shift, and the crossing check finds each at one. The check searched the functional mode only.
   * - shift
     - smem_cluster_shift.sdc:174
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 464
     - Fabric to core, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - shift
     - smem_cluster_shift.sdc:176
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk]``
     - 22
     - Fabric to reference, bounded by half the shift period
     - Crossing
     - The functional crossings keep their synchronizers in shift, and the crossing check finds each at one. The check searched the functional mode only.
   * - shift
     - smem_cluster_shift.sdc:178
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]``
     - 22
     - Fabric to reference, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.
   * - shift
     - smem_cluster_shift.sdc:180
     - ``set_max_delay 5000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk]``
     - 3
     - Reference to fabric, bounded by half the shift period
     - Crossing
     - The functional crossings keep their synchronizers in shift, and the crossing check finds each at one. The check searched the functional mode only.
   * - shift
     - smem_cluster_shift.sdc:182
     - ``set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]``
     - 3
     - Reference to fabric, the receiving synchronizer takes any arrival time
     - Crossing
     - As for the bound of the same crossing.

2. Exceptions the Sign-off Did Not Read
=======================================

The lines below stand in the same files, but under a condition that the sign-off's sessions did not
meet. Only the implementation flow reads them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 26 26

   * - Line
     - Exception
     - Condition
     - Reason
     - Proof
   * - smem_cluster_func.sdc:190
     - ``set_max_delay 5000 -from [get_ports scan_en]``
     - ``[info exists ::env(SCAN_CONTROLS_FREE)]``
     - Scan enable settles between shift and capture at the 10 ns shift clock, so its paths are bounded by half that period, not by the core clock's.
     - None. Scan enable must settle within half a shift period before the capture edge, a rule of the test program that no check of the project can prove. The sign-off holds scan enable constant in both modes, so its paths are timed by the flow alone.
   * - smem_cluster_func.sdc:191
     - ``set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]``
     - ``[info exists ::env(SCAN_CONTROLS_FREE)]``
     - While the flow leaves scan enable free, its core-timed input also reaches the reference registers, a crossing that has no other path, bounded here.
     - Scan enable's core-timed input to the reference registers. The sign-off holds scan enable constant, and finds no other path from core to reference registers.
   * - smem_cluster_func.sdc:193
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]``
     - ``[info exists ::env(SCAN_CONTROLS_FREE)]``
     - Scan enable is static through a capture, so it needs no hold check here.
     - As for the bound of the same paths.

3. Exceptions Inside One Clock
==============================

Of the exceptions read, 3 bound or cut paths that start and end on one clock, and each has a proof
or an assertion. Of those that only the flow reads, 1 lies inside one clock, and 1 has no proof.
