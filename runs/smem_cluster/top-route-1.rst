===============================================
top-route-1: Scan, Clock Trees, Routing and GDS
===============================================

1. Purpose
==========

The run took the placed top through its scan chains, the three clock trees
with setup and hold repair at both corners, routing on M2 to M7, fill and the
GDS with the lanes' layout merged, and ran the sign-off's timing groups on the
result. The lane views are those of the lane's routed database.

2. Results
==========

The flow figures are from ``make cluster-final`` and ``make cluster-stage``.
The timing rows are the sign-off's (``signoff run signoff/smem_cluster.toml
--only slack,electrical,clocks,sdc,constrained,exceptions,crossings``), on
extracted parasitics with 5% derates, the lanes timed by their views. The
"Before" column holds the figures of the run that each decision below changed:
the cell rows from the run with the router's crosstalk buffering on, the
overflow from the run before the global-route change.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Cells after routing (no taps, fill)    35,931          24,751
Repeaters after routing                23,632          12,727
Hold buffers                           2,148           1,921
Clock buffers                          345             233
SLVT share                             14.9%           7.1%
Global route overflow, final guides    118             0 to 1
Detailed route violations              0               0
Setup slack, func, SS / TT / FF        --              +22.2 / +136.8 / +186.4 ps
Hold slack, func, SS / TT / FF         --              +29.4 / +18.4 / +11.3 ps
Setup slack, shift, SS                 --              +3,667 ps
Skew at port registers                 --              10.5 ps
Clock slew at registers, TT            --              29.1 ps
=====================================  ==============  ==============

The final guides had no overflow in the run before the last and one gcell
edge one track over in the last (M6, at lane 6's pins), where detailed routing
still ended with no violation.

The sign-off groups slack (45 items), electrical, clocks, sdc, constrained,
exceptions and crossings all passed. The flow from synthesis to GDS took
2 min 16 s on four threads, 20 s of it in detailed routing. Wire length is
819,166 um, most of it on M4 and M6.

The top's own chains are listed below. Each synchronizer's second stage
follows its first on the chain, and no chain ends on a first stage.

=======  ==========  =============  ==========================================
Chain    Clock       Flip-flops     Last flip-flop
=======  ==========  =============  ==========================================
16       core_clk    1,274          ``u_read_input.u_fifo.rd_data[68]``
17       core_clk    1,275          ``u_miss_arbiter.mem_req_data[4]``
18       fabric_clk  1,298          ``u_snapshot.step_count[0]``
19       ref_clk     18             ``u_reset_ctrl.clock_seen``
=======  ==========  =============  ==========================================

The tree builder took the lanes' insertion delay from their views (238 ps at
the slow corner, 152 ps at the fast one) and drove the lanes' clock pins early.
The lanes' flip-flops are clocked 42 to 49 ps after the mean of the top's
registers at the slow corner and 42 to 51 ps after it at the fast one.

=========================  ============  ============
Core clock arrival         Slow          Fast
=========================  ============  ============
Lane clock pins            323-330 ps    212-221 ps
Lane flip-flops            561-568 ps    364-373 ps
Mean of top registers      519 ps        322 ps
=========================  ============  ============

``core_clk_out`` leaves through one buffer from the leaf that clocks 14 of the
memory fabric port registers.

3. Diagnosis and Decisions
==========================

Crosstalk buffering. After global routing the router's repair inserted 14,170
buffers in 11,686 nets (RSZ-9972: "8655 net(s) into or over blocks that need
sharper edges"), which took the top to 35,931 cells, over the limit's 30,000.
No limit asks for it, so ``tools/cluster_noise.tcl`` switches it off after the
power grid. That is the "Before" column above.

Scan enable. The flow leaves ``scan_en`` free so that shift paths get hold
repair, and timed it against the core clock. Its paths to the fabric
registers' scan enables then missed by up to 361 ps and drew the repairs.
Scan enable only changes between shift and capture at the 10 ns shift clock,
so the flow's constraints now bound it by half that period.

Synchronizers on the chains. The first stitch let a synchronizer's first stage
drive the next flip-flop's scan input, and the crossings check could not tell
these synchronizers from plain logic. The stitch keeps each second stage right
after its first stage.

Test-mode nets. A net that case analysis holds constant (``test_mode`` to 8
loads from an INVx1) kept a slew of 368 ps at the slow corner, over the 320 ps
limit, because repair skips constant nets. The clock tree step repairs the
design once with ``test_mode`` free.

Shift mode. The bypass of the core's power-on synchronizer joins the reset
pins to ``mem_req_valid`` and ``mem_rsp_ready``; the 5 ns bound minus the 5 ns
output budget left nothing (-1,246 ps), so that path is bounded by the shift
period. The reset synchronizers' clears failed removal by 189 ps from another
domain's synchronizer, a path that test mode bypasses but that the mapped
multiplexer (an OA222) does not block under case analysis; their clear pins
take no removal check in shift.

Global route. The repairs after the first global route are routed
incrementally, which left 29 and then 9 gcell edges over capacity at the south
lanes' pins. The global-route capacity of M2, M4 and M6 is cut by 10% instead
of 25% (the router takes no less than 10%), and one full global route runs
after the repairs (``global_route_final.tcl``); its guides have no overflow.

GDS. The lane's GDS holds the kit's SRAMs as empty cells, and the merge stopped
on them (exit 3) until ``fakeram.*`` joined ``GDS_ALLOW_EMPTY``.

4. Not Checked
==============

The placement, routing, grid, drop, power, DRC, LVS, equivalence and function
groups of the sign-off were not run on this layout; see the sign-off record
that follows, if any. Timing at the top is by the lanes' Liberty views, not
flat across both levels. The lane views were rewritten by the lane's flow
during this work, so a later top run with newer views can differ by a few ps.

A later trial with repair margins of 15 ps (setup) and 20 ps (hold) passed
slack at every corner but failed slew (341 ps against 320 ps) on long
unbuffered wires from the lanes' constant record bits to the result
collection. Forming the record's zero fields at the top removes those wires.
That RTL change was tried but is not committed, since its layout had no
sign-off timing run; the next top run takes it up.
