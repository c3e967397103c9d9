==============================================
lane-route-1: Clock Tree and the SRAM Clocks
==============================================

1. Purpose
==========

The runs took the placed lane through the designed clock tree, global and
detailed routing, fill cells and the final database, and then through the
sign-off's timing checks and a whole sign-off. They settled how the SRAMs are
clocked.

2. Clock Tree
=============

The tree is one tree of LVT buffers of the BUFx12 class from the ``clk``
port, built with the clock wires priced on M5 (19 ohm/um, where the
platform's estimate takes 51) and a skew bound of 30 ps. The 182 clock gates
are sinks of the trunk, and the builder balances the 7,003 registers behind
them against the 1,548 ungated ones. The SRAM clock pins are taken off the
root net before the tree is built, so that the builder does not give them a
macro tree of their own, and are hung on the register tree afterwards. The
constraints are then read again, so that the port budgets count from the
tree's mean arrival, and setup and hold are repaired at both corners with a
hold margin of 10 ps.

The latencies at the slow corner with placement parasitics are compared
below with the trial tree of the flow's stock settings (run lane-place-1).

=========================  ======================  ======================
Figure                     Trial, stock settings   Designed tree
=========================  ======================  ======================
Register latency           145 to 354 ps           258 to 280 ps
Clock buffers              524                     538
Hold buffers after tree    1,535                   1,529
Setup WNS after tree       +13.0 ps                +10.3 ps
=========================  ======================  ======================

3. Diagnosis and Decisions
==========================

The first routed lane hung each SRAM on the leaf whose driver stood nearest
its clock pin. Its timing passed the sign-off (setup +44.1 ps, hold
+12.4 ps), but the whole sign-off failed on equivalence, and the workload
failed on the final netlist:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 273 s
          fail macros: 4 of 342 macro inputs differ from the synthesised netlist:
          u_sample_cache.u_macro/clk, u_reference_even.u_macro/clk,
          u_read_buffer.u_macro/clk, u_prefix_cache.u_macro/clk
    ERROR power        0 of 1 items passed, 554 s
          error run: the workload test=workload fails on the final netlist:
          BENCH FAIL, after: ERROR at 60028.352 ns: only 0 of 12 reads complete

Four of the five nearest leaves lay behind clock gates, so those SRAMs were
clocked only while an unrelated register group was enabled. The leaves were
then limited to those that reach the clock port through buffers alone.

With the nearest ungated leaf, two SRAMs of the west column shared one leaf
up to 58 um away. That leaf's registers moved to 308 ps and the SRAMs to 320
and 335 ps, 55 to 70 ps after the register mean, so the tree step ended at
+3.8 ps with 2,207 hold buffers. The run was stopped after the tree.

Each SRAM now gets a buffer of the leaf size beside its clock pin, driven from
the nearest net of the last branching level of the ungated tree, so that it is
clocked one buffer after that level as the registers are. The SRAMs then lie
at 268 to 285 ps against a register mean of 265 ps.

The whole sign-off also failed on 45 constant outputs. These are the seed
record's reserved bits and lane field, which the interface specification,
section 4.1, sets to zero at a lane. They are listed under ``[[allow]]``
with that reason.

4. Results
==========

The figures of the routed lane with the SRAM leaf buffers are listed below.
Slacks are the sign-off's, with extracted parasitics and 5% derates (10% on
the SRAMs).

=============================  ==================
Figure                         Value
=============================  ==================
Cells without taps and SRAMs   25,854
Hold buffers                   2,029
Clock buffers                  538
Cell area                      5,099.9 um2
Utilization                    54.8%
SLVT share                     2.4%
Global route overflow          0
Router violations              0
Setup WNS, SS / TT / FF        +32.3 / +169.3 / +234.7 ps
Hold worst, SS / TT / FF       +34.5 / +21.6 / +12.7 ps
Clock latency, SS              235 ps (mean)
Clock skew                     18.2 ps
Port register skew             5.8 ps
Clock slew, typical            29.0 ps
Power                          28.0 mW
IR drop, VSS                   0.509% (limit 0.5%)
=============================  ==================

The flow's stages took 15 s for the tree and repair, 9 s for global routing
with repair, 7 s for detailed routing and 5 s for the final report, on four
threads.

5. Not Checked
==============

The SRAMs have a typical view only, so every path through them is an
estimate. The drop failure is taken up in run lane-route-2.
