==========================================
SMEM Seeding Cluster: Integration Notes
==========================================

1. Design
=========

The seeding cluster ``smem_cluster`` is a hardened block that takes short
reads on a 128-bit stream and returns seed records on a second one, fetching
its index from the memory fabric through a tagged request and response port.
It holds eight copies of the lane partition ``smem_lane``, a shared top in a
spine between the two lane rows, and the PLL ``clk_pll``. The chip holds four
clusters. Ports, registers and their outcomes are given in the interface
specification, and the outline, the pin sides and the spine in the design
specification, section 7.

2. Supplies and Bumps
=====================

The cluster has three supply nets, each a set of M9 pins of its abstract. They
are listed below.

=========  =========  ===============================================================
Net        Bumps      Use
=========  =========  ===============================================================
VDD        56         Core supply, 0.70 V nominal, 0.63 V at the slow corner
VSS        55         Ground of the core and of the PLL
VDD_PLL    1          PLL supply, a core-voltage net of its own that draws 5 mA
=========  =========  ===============================================================

The bumps stand on a square grid of 36 um pitch with 16 um pads, VDD and VSS
alternating like a chessboard, so that the bumps of one rail are about 51 um
apart. The grid is centred on the PLL's supply band, and the bump at its origin
is VDD_PLL's own. Every grid position whose pad lies inside the die and covers
a strap of its net takes a bump, so the counts above follow the outline. They
are those of the bump list that the flow wrote for the present outline of
573.696 x 286.848 um. A pad feeds each M9 strap of its net that it covers over
the whole 16 um, and the sign-off takes a row of feed points one strap width apart
along each such strap.

VDD_PLL reaches only the PLL's supply pin. It must never be joined to VDD, at
the chip level either. The PLL shares VSS with the core.

The static drop limit of 2% a rail is shared between the levels: 0.5% inside
the lane, and 1.5% from the bumps to the lane pins and the top's cells. The
chip must hold the drop from its supplies to the bumps outside these figures.
The measured figures are listed below (the release run release-8, summed by
``make own``; release 1.6's run release-9 rebuilt both levels byte for byte
and gave the same figures and hand-off views). They rest on the SRAMs' typical-only
views and are estimates.

=========  ==========  =========  ===========
Rail       Lane        Top        Both levels
=========  ==========  =========  ===========
VDD        0.256%      1.075%     1.331%
VSS        0.217%      1.084%     1.301%
VDD_PLL    --          0.214%     0.214%
=========  ==========  =========  ===========

The whole cluster draws 234.3 mW in the throughput workload at the typical
corner (run release-8), an estimate for the same reason.

3. Clocks
=========

3.1 Clock Pins
--------------

The chip supplies two clocks and receives one, as listed below.

==================  =====  ==========  ===========  =======================================
Clock               Dir    Frequency   Uncertainty  Use
                                       (setup)
==================  =====  ==========  ===========  =======================================
``ref_clk``         in     100 MHz     75 ps        PLL reference, scan shift clock of the
                                                    core domain
``fabric_clk``      in     400 MHz     75 ps        Reads in, seeds out, AHB-Lite
``core_clk_out``    out    850 MHz     --           Forwarded core clock for the memory
                                                    fabric
==================  =====  ==========  ===========  =======================================

``fabric_clk`` and ``ref_clk`` are asynchronous to each other and to the core
clock. The hold uncertainty of every clock is 8 ps.

3.2 Memory Fabric Port
----------------------

The core clock is made by the PLL inside the cluster and leaves on
``core_clk_out``, one buffer and a wire after the leaf of the tree that clocks
the memory port registers. The memory fabric samples ``mem_req_*`` and
``mem_rsp_ready``, and launches ``mem_rsp_*`` and ``mem_req_ready``, on the
rising edge of ``core_clk_out`` as it leaves the cluster's pin. Every budget
of this port counts from that pin edge. The budgets are listed below.

=======================================  ======  ======  =======================================
Signals                                  Max     Min     Fabric's share
=======================================  ======  ======  =======================================
Outputs ``mem_req_valid``,               765 ps  0 ps    From the cluster's pin to the fabric's
``mem_req_data`` and ``mem_rsp_ready``                   sampling register, with its clock skew
                                                         to the pin edge
Inputs ``mem_req_ready``,                765 ps  0 ps    From the pin edge that launches them to
``mem_rsp_valid`` and ``mem_rsp_data``                   their arrival at the cluster's pin
=======================================  ======  ======  =======================================

Seen at the pins, the cluster's outputs settle within 411.5 ps of the edge
that launches them, and the fabric's outputs must settle within 765 ps of
theirs. A minimum of 0 ps means that either side's outputs may change from the
pin edge on, and not before it. The windows are those of the interface
specification, section 5.4. The cluster meets them at both corners with 35 ps
of setup and 8 ps of hold uncertainty in hand, and the delay of
``core_clk_out`` behind the port registers' clock lies inside the cluster and
is counted in its windows. No skew between the cluster's registers and
``core_clk_out`` is left to the fabric.

``core_clk_out`` follows the PLL. It stops while the PLL relocks after a
change of PLL_CTRL and carries ``ref_clk`` in bypass and in scan shift. The
core domain is held in reset whenever the clock is not valid, and
``mem_rsp_ready`` stays high through every reset but the power-on reset
(interface specification, section 5.2).

3.3 Fabric Clock Ports
----------------------

Reads, seeds and AHB-Lite are timed against ``fabric_clk``. As in the
cluster's sign-off, their budgets count from the mean arrival of
``fabric_clk`` at the cluster's port registers, not from the edge at its pin.
The budgets, the chip's share of each path, are listed below.

========================================  ===========  ===========
Interface                                 Max          Min
========================================  ===========  ===========
Reads in (``read_in_*``), both ways       530 ps       0 ps
Seeds out (``seed_out_*``), both ways     530 ps       0 ps
AHB-Lite (``ahb_*``), both ways           1,250 ps     0 ps
========================================  ===========  ===========

The budgets start at a register of mean latency, which lies that latency
after the edge at the pin. Counted from the pin, the chip's share is therefore
the budget plus that latency on the cluster's inputs, and the budget less it
on the outputs, with the register's late latency for setup and its early
latency for hold, as the cluster's sign-off takes them. The clock latency
table beside each Liberty view (section 8) names the register and gives both
latencies for an ideal edge at the pin. On the views of run release-8 they
are 229.9 ps early and 271.3 ps late at the slow corner, and 137.9 ps and
162.7 ps at the fast one. They must be read again from the views that are
handed over.

3.4 Reference Clock and PLL
---------------------------

``ref_clk`` comes from a bump next to the PLL. The PLL multiplies it to
``ref_clk * divider / 2``, and its reset setting (divider 17, enabled, no
bypass) gives 850 MHz from 100 MHz. PLL_CTRL reaches the PLL through
registers clocked by ``ref_clk``, whose timing against the PLL's 200 ps setup
and 100 ps hold is closed inside the cluster. The lock output is synchronized
to each domain that reads it. The PLL's views are written from the clocking
team's data, and its lock time is theirs. The behavioural model locks after 16 reference cycles of
steady settings, so software must wait on STATUS and not on a fixed time.

4. Resets
=========

The three reset inputs are active low, asserted asynchronously and released
through each domain's synchronizer. At power-up ``por_rst_n`` and
``fabric_rst_n`` are asserted together and held while ``ref_clk`` and
``fabric_clk`` run, for at least four ``ref_clk`` cycles as the testbench
does. The outcome of each reset alone is listed below. The reads and records
that each drops are given in the interface specification, section 7.2.

================  ====================================  ==================================  ======================
Reset             Registers and domains                 Memory port                         Run
================  ====================================  ==================================  ======================
``por_rst_n``     Everything, the outstanding request   ``mem_req_valid`` and               Every cluster run at
                  count included. Registers return to   ``mem_rsp_ready`` low until the     power-up; cluster
                  their reset values.                   PLL has locked, or is bypassed,     ``por_reset``
                                                        after the release. No request
                                                        before the response port has
                                                        been quiet for 512 core cycles.
``fabric_rst_n``  Fabric, ``ref_clk`` and core          Responses outstanding are drained   Cluster
                  domains. Registers return to their    and discarded before the next       ``fabric_reset``
                  reset values, and the PLL to its      request
                  reset setting.
``core_rst_n``    Core domain alone. Registers are      As for ``fabric_rst_n``             Cluster
                  kept, and the configuration is sent                                       ``core_reset``
                  again by the hardware.
PLL change        Core domain alone, from a change of   As for ``fabric_rst_n``             Cluster
                  PLL_CTRL until the PLL locks again                                        ``pll_change``
================  ====================================  ==================================  ======================

``fabric_rst_n`` and ``core_rst_n`` can be asserted at any time, for any
width (interface specification, section 7.1). The
outstanding count survives them, so the cluster waits for every response that
it is owed before it sends a new request.

``por_rst_n`` asserted in mid-traffic, while the memory fabric still holds
requests of the cluster, is made safe as well. The count is cleared but never
falls below zero, and after the release no request is sent until no response
has been accepted for 512 consecutive core cycles (interface specification,
section 7.3). Responses that arrive later are discarded. The fabric cannot
return responses while ``por_rst_n`` is low, because ``mem_rsp_ready`` is low
then.

5. Test
=======

The cluster has full scan with 20 chains, each holding flip-flops of one clock
(interface specification, section 8). With ``test_mode`` high the PLL is in
bypass, so ``ref_clk`` clocks the core domain through the PLL's 80 ps
reference-to-output arc, the clock gates are open and the reset inputs reach
each domain directly. ``scan_en`` high shifts every flip-flop but the reset
synchronizer stages and the two flip-flops of the lock-loss capture, which
clear asynchronously and have no scan twin in the kit. At the top 16
flip-flops are off the chains, against 14 in release 1.3 (run eco1-3), so a
capture cannot set or observe the capture's two stages, and their outputs
are held by ``test_mode``. ``ref_clk`` and ``fabric_clk`` both shift at 10 ns. In
functional mode ``scan_en`` and ``test_mode`` are held low.

5.1 Chains
----------

The chain lengths are listed below, as the layouts of release 1.5 stitch
them. The sample preload of RTL change 7 added 19 flip-flops to each lane.

=================  ==========  ===============================
Chains             Clock       Flip-flops
=================  ==========  ===============================
0 to 15 (lanes)    core_clk    4,309 in each
16 and 17          core_clk    1,279 and 1,280
18                 fabric_clk  1,306
19                 ref_clk     18
=================  ==========  ===============================

A load of the longest chain takes 4,309 shift cycles, 43.1 us at 10 ns. The
kit's scan flip-flop has only an inverted output, so every flip-flop of a
chain inverts, and the pattern source must take each chain's parity into
account.

5.2 Test Controls
-----------------

The tester must change the test controls and the reset inputs only as listed
below. Every time is taken at the cluster's pins, and the rising edges are
those of ``ref_clk`` and ``fabric_clk``.

==================  =============================================  =============================================
Inputs              May change                                     Reason
==================  =============================================  =============================================
``scan_en``         Only with ``test_mode`` high and both clocks   The flow bounds its paths at 5,000 ps and
                    low, at least 5,000 ps after the last rising   checks no hold on them, and the sign-off
                    edge and at least 5,000 ps before the next     holds it constant in both modes
Reset inputs        With ``test_mode`` high, as ``scan_en``, and   Test mode hands them straight to each
                    never during a load                            domain, and the shift mode bounds them at
                                                                   5,000 ps with no hold check
``test_mode``       Only with ``por_rst_n`` low and both clocks    No mode times its paths, and it moves the
                    stopped low, at least 10,000 ps after the      core clock onto the PLL's bypass
                    last rising edge and before the next
==================  =============================================  =============================================

With both clocks running at 10 ns with equal high and low times, the rule for
``scan_en`` leaves only the falling edge itself. The tester therefore stops
both clocks low for at least one shift period around each change. The scan
shift simulation of both levels does so, changes ``scan_en`` in the middle of
the stopped period, 10,000 ps from the rising edges on either side, and fails
on any change that breaks the rule. ``scan_en`` must be low whenever
``test_mode`` is low.

A capture can pulse ``ref_clk``, ``fabric_clk`` or both. Both modes time the
paths between fabric-clock registers and core- or reference-clock registers as
asynchronous crossings (specification, section 5.3). In a capture that pulses
both clocks, the pattern source must therefore take every flip-flop that
receives such a crossing as unknown.

5.3 Entering and Leaving Test Mode
----------------------------------

Test mode is entered with the sequence below.

#. Assert ``por_rst_n`` with ``scan_en`` low, then stop ``ref_clk`` and
   ``fabric_clk`` low.
#. Raise ``test_mode`` at least 10,000 ps after the last rising edge of either
   clock, and give no rising edge for 10,000 ps after it.
#. Release the reset inputs under the rule of section 5.2 where a capture is
   to run with the domains out of reset, and start the first load.

While ``por_rst_n`` is low every reset synchronizer is cleared, and each
domain's reset is low on both sides of the switch that ``test_mode`` makes
between the synchronizer and the reset input. No domain therefore leaves reset
as ``test_mode`` changes. With the clocks stopped, the PLL samples its bypass
input on a later reference edge, well past its 200 ps setup, and the clock
gates open while their clock is low. A partial pulse that the PLL's output may
give as it changes to the bypass can upset only flip-flops that the first load
replaces, or reset synchronizers that ``por_rst_n`` holds clear.

Test mode is left with the sequence below.

#. Lower ``scan_en`` under the rule of section 5.2.
#. Assert ``por_rst_n`` under the same rule, then stop both clocks low.
#. Lower ``test_mode`` at least 10,000 ps after the last rising edge of either
   clock, and give no rising edge for 10,000 ps after it.
#. Bring the cluster up as in section 6.1, with both clocks running while the
   reset inputs are held low.

The functional flip-flops reset synchronously, so they lose the contents of
the last load only on clock edges while their reset is held. The bring-up
gives the reference and fabric domains those edges at once. The reference
domain's reset restores the PLL's reset setting, and the core domain gets its
first edges once the PLL has locked, while its power-on synchronizer still
holds it in reset.

6. Software Sequences
=====================

6.1 Bring-up
------------

The cluster is brought up with the sequence below.

#. Hold ``por_rst_n``, ``fabric_rst_n`` and ``core_rst_n`` low with both
   clocks running, then release them.
#. Wait three ``fabric_clk`` cycles. An access before then gets the ERROR
   response and has no effect (interface specification, section 6.1).
#. Read ID (0x000) and check 0x534D454D.
#. Write SAMPLE_BASE_LO and _HI, REF_BASE_LO and _HI, SA_COUNT, SEED_CFG and
   CONTEXT_LIMIT (0x00C to 0x024). They can be written before the PLL locks.
#. Write CTRL (0x004) with one bit for each lane to enable.
#. Poll STATUS (0x008) until pll_lock and core_ready are 1. ``read_in_ready``
   rises then, and reads can be sent.

6.2 Configuration
-----------------

A new index is loaded with the sequence below. A write to a configuration
register while any lane is enabled gets an ERROR response and changes nothing.

#. Write CTRL = 0.
#. Poll STATUS until lane_idle is 0xFF and cfg_pending is 0.
#. Write the configuration registers.
#. Write CTRL with the lanes to enable.

Reads accepted while every lane is disabled wait in the cluster and are
searched with the configuration in force when they are dispatched, which is
the new one.

6.3 PLL Change
--------------

A write to PLL_CTRL that changes a field holds the core domain in reset until
the PLL locks again, and drops the reads in flight and the records not yet
taken. The sequence below avoids that loss.

#. Stop sending reads, and take records until every read has ended.
#. Poll STATUS until lane_idle is 0xFF.
#. Write PLL_CTRL (0x028): divider, enable and bypass.
#. Poll STATUS until core_ready reads 0, then until core_ready reads 1, and
   pll_lock too unless bypass is set. A read in the transfer right after the
   write can still return the old state.

The configuration is sent to the core again by the hardware. With bypass set
the core runs at ``ref_clk``. With enable clear and no bypass the core domain
stays in reset.

6.4 Counter Snapshot
--------------------

The step counters are read with the sequence below.

#. Write any value to SNAPSHOT (0x02C).
#. Poll STATUS until snapshot_busy is 0.
#. Read CYCLE_COUNT (0x030) and STEP_COUNT0 to STEP_COUNT7 (0x040 to 0x05C).

All nine values are taken in one core cycle. The steps a cycle of lane ``i``
are the difference of STEP_COUNTi between two snapshots over that of
CYCLE_COUNT, both modulo 2^32. Every reset of the core domain, a PLL change
included, clears the live counters, so a difference across such a reset is
void.

6.5 Lock-Loss Events
--------------------

A loss of lock holds the core domain in reset and drops the reads in flight
without end records. PLL_EVENTS (0x034, change order 1) keeps the count of
such holds. Software handles it with the sequence below.

#. Read PLL_EVENTS. A value other than 0 means that reads sent before the
   last hold may have been dropped, so the reads in flight are sent again.
#. Write the value read back to PLL_EVENTS. The write takes back the count
   that was read, so a loss counted between the read and the write stays
   counted and lock_lost stays set.

A loss shows in the register within 10 ns. Two losses less than 2.5 ns apart
count once, and losses 12.5 ns or more apart count twice. A PLL_CTRL change
and its relock, bypass, test mode and the reset inputs set nothing. After a
test, the cluster must be reset as section 5.3 gives.

7. Budgets
==========

The lane partition is timed at its own ports against budgets that split the
core period between the lane and the top's wires to it. The budgets of each
pin group are listed below, counted from the mean clock arrival at the lane's
registers. The outside share is the top's and the inside share the lane's.
The table is generated and taken from SMEM Lane Partition: Port Budgets,
section 1, which also gives how each level uses its share at both corners.

.. include:: lane_budgets.rst
   :start-after: The ports are those of the interface specification, section 9.
   :end-before: 2. Setup

The top's port budgets are those of section 3.

8. Hand-off Views
=================

``make handoff`` builds every view from the repository alone and gathers them
in ``build/handoff``, with a manifest that gives each file's size, SHA-256,
run and commit. The cluster's views are written from its routed database
with its sign-off's extraction. The PLL model in the set is the testbench's,
whose lock output also falls with the flag ``pll_lock_loss`` of the
testbench's package, so the package is in the set beside it; the flag stays
low unless a testbench sets it. None of them is kept in the repository. The files are listed
below.

========================================  =======================================================
File                                      Contents
========================================  =======================================================
``smem_cluster/smem_cluster.gds``         Cluster layout with the eight lanes merged, streamed with
                                          the platform's layer map
``smem_cluster/smem_cluster.lef``         Abstract: outline, 610 signal pins, VDD, VSS and VDD_PLL
                                          on M9, obstructions on M1 to M9
``smem_cluster/smem_cluster_ss.lib``      Timing at SS, 0.63 V, 100 C
``smem_cluster/smem_cluster_tt.lib``      Timing at TT, 0.70 V, 25 C
``smem_cluster/smem_cluster_ff.lib``      Timing at FF, 0.77 V, 0 C
``smem_cluster/*_clocks.csv``             Budget reference register of ``fabric_clk`` and ``ref_clk``
                                          with its early and late latency at each corner
``smem_cluster/smem_cluster.v``           Routed netlist of the top, lanes as instances
``smem_cluster/smem_cluster.spef``        Parasitics of the top, the sign-off's extraction
``smem_cluster/smem_cluster_func.sdc``    Constraints, functional mode
``smem_cluster/smem_cluster_shift.sdc``   Constraints, scan shift mode
``smem_lane/smem_lane.gds``               Lane layout, as merged into the cluster's GDS
``smem_lane/smem_lane.v``                 Routed netlist of the lane
``smem_lane/smem_lane.spef``              Parasitics of the lane, for flat timing of both levels
``smem_lane/smem_lane.lef``               Abstract of the lane
``smem_lane/smem_lane_{ss,tt,ff}.lib``    Timing of the lane at SS, TT and FF
``smem_lane/smem_lane_*_clocks.csv``      Budget reference register of the lane's ``clk`` with its
                                          early and late latency at each corner
``smem_lane/smem_lane_{func,shift}.sdc``  Constraints of the lane, which hold its port budgets
``clk_pll/clk_pll.lef``                   PLL abstract
``clk_pll/clk_pll_{ss,tt,ff}.lib``        PLL timing, one set of figures at every corner
``clk_pll/clk_pll_model.sv``              Behavioural PLL model for simulation
``clk_pll/smem_tb_pkg.sv``                Testbench package whose flag the PLL model reads
``MANIFEST.csv``                          Every other file with its size, SHA-256, run and commit
``SHA256SUMS``                            The same checksums, for ``sha256sum -c``
========================================  =======================================================

Each Liberty view is written in a session of its own from the functional
constraints without their driving cells, with the sign-off's extraction of the
same layout. The view's check arcs include the block's own derates (5% early
and late on cells and nets, 10% on the SRAMs), which no derate of the chip
reaches. Its delay arcs and clock tree paths are nominal and take the chip's
derates. The lane's views that the top's sign-off reads are written the same
way, after the lane's sign-off. The constraint files source the sign-off's SDC
procedures for the mean clock arrival, which the chip's timer must read too. Flat timing of both levels reads the lane's SPEF on each of ``u_lane0``
to ``u_lane7``.

``make handoff-check`` reads the set back as the chip will use it. It checks
every file against the manifest, times a chip top that holds the cluster by
its Liberty view alone against the port budgets and compares the slacks with
the cluster's sign-off, and reads the LEF abstract, the GDS and the PLL's
views against the design specification. The timing and abstract checks are
also shown to fail on a broken view. The timing check prints the ``fabric_clk``
latencies of section 3.3 for each corner. On the views of run top-signoff-8
the worst slack of each port group through the view lies between 4.8 ps better
(the reads' input setup) and 7.1 ps worse (the seeds' input setup) than the
sign-off's, against a tolerance of 10 ps better and 20 ps worse. The seeds'
input hold has no sign-off figure to compare at either corner.

Every input outside the memory fabric port, but the clock inputs, has a buffer
at its pin, so the views give those inputs 2.3 fF at most
(``read_in_data[115]``, 10 um from its buffer). ``fabric_clk`` gives up to
6.2 fF (fast corner), the root buffer of its tree and 18 um of wire, and
``ref_clk`` up to 2.7 fF. The memory fabric inputs keep nets of up to 155 um
across lane 1 to their port registers, and the views lump them into pin
capacitances of up to 39.0 fF (``mem_req_ready``); the chip times that port
from the constraints (section 3.2). The figures are from the views of run
top-signoff-8, whose input nets are listed in the record inputs-top-signoff-8.

For output hold the chip should take the figure of its own flat timing of
both levels, not the view's. The view gives the cluster's sign-off figure,
which counts the hold requirement from the reference register's early arrival
and takes nothing back, where a flat timer counts from the late arrival less
the tree that both registers share. The flat figure read up to 22 ps lower at
the output ports (run flat-4) and lies nearer the budget's mean.

9. Not Checked
==============

The items below were not checked, or were checked only in part.

* Crosstalk. Neither the sign-off nor the project's own checks analyse
  crosstalk delay or noise, and at the top the router's crosstalk buffering is
  off, after it had put 14,170 buffers on the nets over the lanes (run
  top-route-1).
* DRC. The deck ran only on the windows of 10 um that the sign-off draws: 360
  windows, a fifth of the die, at the top (run top-signoff-1) and 36 of 156 in
  the lane (run lane-route-2).
* SRAMs. They have typical-only views, so every path through them, their
  power and every drop figure are estimates.
* Power grid. The drop is static, with each lane drawn as one figure, its
  own sign-off's workload power (28.08 mW from run release-8). Dynamic drop and electromigration were not analysed.
* Port paths in flat timing. They are timed flat across both levels against
  the registers and clock arrivals that the top's sign-off counted the port
  budgets from, and met in both modes and corners with no adjustment of the
  script's own, down to +41.4 ps of setup and +22.6 ps of hold (the flat
  check of run release-8, on that run's layouts of both levels). They were
  timed in the router's timer only. The forwarded
  ``core_clk_out`` is judged by its arrival at the pin, not as data.
* Memory port in the Liberty view. The view has no arcs against
  ``core_clk_out``, because the core clock starts inside the cluster, so the
  memory port cannot be timed through it. The chip takes that port from the
  cluster's functional constraints and the interface specification,
  section 5.4.
* Scan. Only shift was simulated, through every chain. No capture patterns
  were generated and no fault coverage was measured.
* PLL. Its views and model come from the clocking team's figures. Lock time
  and jitter were not checked here.
* Collisions. The cases without a testbench run are marked in the interface
  specification, section 10. Two liveness hazards of the miss unit, found by
  reading the RTL, are listed in the design review table, section 2.
* Change order 1. The lock-loss capture is judged in simulation by its
  register's reads and by assertions bound into the RTL, and structurally by
  the sign-off's crossing check, which names it under the reset scheme.
  Pulse widths near the minimum pulse width of the kit's asynchronous clear,
  and metastability of its synchronizer, were not analysed. The capture's two
  flip-flops are not tested by scan.
