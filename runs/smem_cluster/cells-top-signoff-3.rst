========================================
top-signoff-3: Cells of the Top by Class
========================================

The final database of run top-signoff-3 holds 21,522 cells as placed, without 2,616 tap and edge
cells, 14,595 fill cells, 91,915 decap cells and 9 macros (1 clk_pll, 8 smem_lane). The sign-off
counted the same number. Each cell is counted once, in the first class that takes it: clock cells,
port buffers, hold buffers, repeaters, logic.

This file is written by ``scripts/records/records.py`` (``make records-cells
RECORDS_TOP_RUN=top-signoff-3``); edit the generator, not the file.

1. Classes
==========

The classes are summed below.

===========================  ======
Class                        Cells
===========================  ======
Scan flip-flops               3,875
Plain flip-flops                 12
Clock buffers and inverters     212
Clock gates                       0
Port buffers                    541
Hold buffers                    517
Repeaters on macro pins       6,542
Repeaters on ports              580
Repeaters between registers     491
Logic                         8,742
Tie cells                        10
Total                        21,522
===========================  ======

2. Flip-flops and Logic by Unit
===============================

A flip-flop belongs to the unit that begins its name. A combinational cell belongs to the units
whose flip-flops it feeds, or else to those that feed it. Cells that serve several units are counted
apart.

====================  ===============  ================  =====  =========  ======
Unit                  Scan flip-flops  Plain flip-flops  Logic  Tie cells  Total
====================  ===============  ================  =====  =========  ======
``u_ahb_regs``                    172                 0    318          0     490
``u_cfg_transfer``                293                 0    640          0     933
``u_fill_return``                 412                 0    455          0     867
``u_miss_arbiter``                546                 0  1,261          0   1,807
``u_pll_ctrl``                     32                 0     86          0     118
``u_read_dispatch``               292                 0    655          0     947
``u_read_input``                  680                 0  1,532          0   2,212
``u_reset_ctrl``                   10                12     25         10      57
``u_result_collect``              823                 0  2,015          0   2,838
``u_snapshot``                    615                 0  1,276          0   1,891
Several units                       0                 0    479          0     479
Total                           3,875                12  8,742         10  12,639
====================  ===============  ================  =====  =========  ======

3. Buffers by Bus
=================

A buffer or inverter belongs to a bus when it lies on the chain of buffers that drives a macro's
input pin or a level's output port of that bus, or that an output pin or input port of the bus
drives. Port buffers are the flow's first buffers at the ports, and hold buffers are those that the
flow inserted for hold.

============================================================  =========  ============  ============  =====
Bus                                                           Repeaters  Hold buffers  Port buffers  Total
============================================================  =========  ============  ============  =====
Lane pins, configuration and status                               1,473             0             0  1,473
Lane pins, dispatch                                               1,139             0             0  1,139
Lane pins, fill                                                   2,195             0             0  2,195
Lane pins, miss                                                     478             0             0    478
Lane pins, result                                                 1,219             0             0  1,219
Lane pins, test and reset                                            15             0             0     15
PLL pins                                                             23            18             0     41
AHB-Lite ports                                                       93             0            65    158
Memory fabric ports                                                  53             0           184    237
Read input ports                                                      2           180           130    312
Seed output ports                                                   134             0           130    264
Test and reset ports                                                163            10            32    205
Test and reset ports and lane pins, configuration and status          4             0             0      4
Test and reset ports and lane pins, test and reset                  131             0             0    131
Between registers                                                   491           309             0    800
Total                                                             7,613           517           541  8,671
============================================================  =========  ============  ============  =====

4. Clock Cells by Source
========================

Clock cells are the buffers, inverters and clock gates between a clock source and the clock pins,
traced back from every clock pin.

=================  =======  =========  ===========  =====
Source             Buffers  Inverters  Clock gates  Total
=================  =======  =========  ===========  =====
``fabric_clk``          55          0            0     55
``ref_clk``              6          0            0      6
``u_pll/clk_out``      151          0            0    151
Total                  212          0            0    212
=================  =======  =========  ===========  =====
