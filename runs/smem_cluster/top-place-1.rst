==============================================
top-place-1: Placement with the Lane Abstract
==============================================

1. Purpose
==========

The run placed the cluster top with the lane's own abstract in place of the
stand-in used for the floorplan, and cut the cells that the top spent on its
broadcast buses. Lanes stand in two rows from their LEF (south row mirrored MX
on the same columns), the PLL with its ring at the west end of the spine, and
the memory fabric port registers fenced at the north end of the lane 1/2
channel.

2. Results
==========

The figures below are from ``make cluster-place``, ``make cluster-report`` and
``make cluster-stage STAGE=3_place``. Slacks are at the slow corner (setup) and
the fast corner (hold), with ideal clocks and wires estimated from placement.

The first column is the stand-in abstract of the earlier floorplan runs, the
second the lane views written from the lane's placement with the flow's
settings of that time, and the third the views from the lane's routed database
with the settings that stand now.

=================================  =============  ==============  ==============
Figure                             Stand-in       Placed-lane     Routed-lane
                                                  views           views, final
=================================  =============  ==============  ==============
Cells after synthesis              16,133         13,539          13,415
Registers                          4,675          3,877           3,877
Cells as placed (no taps)          21,700-23,600  22,826          22,059
Buffers as placed (BUF, HB)        about 5,500    9,299           2,930
Setup WNS, slow corner             >= 0           +68.4 ps        +53.0 ps
Setup TNS, slow corner             0              0               0
Hold worst, fast corner (ideal)    --             -8.0 ps         -8.0 ps
Global route overflow              75-79          76              4
SLVT share                         --             2.0%            1.5%
=================================  =============  ==============  ==============

The planned top is 15,000 cells as placed and the limit's ceiling is 30,000.
The top holds 3,865 scan flip-flops, 12 reset synchronizer flip-flops without
scan, and one inverter behind almost every flip-flop, because the kit's scan
flip-flop has only an inverted output. Flip-flops and their inverters are a
third of the placed cells.

3. Diagnosis and Decisions
==========================

Fill registers. The fill return held one 133-bit register set for each lane,
1,064 flip-flops with their hold multiplexers. A lane reads ``fill_slot`` and
``fill_data`` only in the cycle of its ``fill_valid``, so the four lanes of a
row now share one register set, loaded when a beat goes to any lane of that
row. Synthesis fell from 16,133 to 13,539 cells and from 4,675 to 3,877
registers. The cluster testbench passed after the change (14 of 14 runs,
``bench_steps_per_cycle`` 0.9559).

Repeaters by source. Tracing every buffer back to its driver gave the table
below, from the first placement with the lane abstract.

===================================  ========
Driver                               Buffers
===================================  ========
Fill row registers (2 x 133 bits)    1,988
Dispatch data (128 bits, 8 lanes)    1,522
Configuration (126 bits, 8 lanes)    1,178
Lane outputs (results, misses)       2,772
Result FIFO to the seed pins         267
Scan enable                          255
===================================  ========

The broadcast buses span the whole 596 um width, so their buffers follow from
the slew limit. Two things in the tools added to them. The router's repairs
buffered every net that runs into or over a lane against crosstalk (messages
RSZ-9970 and RSZ-9972, 695 nets at placement), which no limit asks for; that
is switched off from the power grid step on (``tools/cluster_noise.tcl``).
And placement estimated wires with the platform's M2/M3 average resistance,
while the spine's buses run on M4 to M6; ``flow/smem_cluster/set_rc.tcl``
estimates them on those layers, which took 625 cells (23,831 to 23,206) off
one placement.

Abstract from the lane's placement. The first lane views were written from
the lane's placed database, without its clock tree. Their ``clk`` pin carried
1,196 fF and no insertion delay, so the top's tree drove each lane with 983 ps
of slew and missed setup by 263 ns in total after repair. Views from the
lane's routed database (``clk`` 2.8 fF, 256 ps of insertion at the slow
corner) replaced them before the clock tree runs that follow (top-route-1).

4. Not Checked
==============

Placement slacks use ideal clocks and estimated wires. The lane views change
as the lane's flow runs again, so the figures hold for the views of 06:21.
