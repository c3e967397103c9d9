========================================
top-signoff-2: Cells of the Top by Class
========================================

The final database of run top-signoff-2 holds 22,631 cells as placed, without 2,616 tap and edge
cells, 14,744 fill cells, 91,364 decap cells and 9 macros (1 clk_pll, 8 smem_lane). The sign-off
counted the same number. Each cell is counted once, in the first class that takes it: clock cells,
port buffers, hold buffers, repeaters, logic.

This file is written by ``scripts/records/records.py`` (``make records-cells
RECORDS_TOP_RUN=top-signoff-2``); edit the generator, not the file.

1. Classes
==========

The classes are summed below.

===========================  ======
Class                        Cells
===========================  ======
Scan flip-flops               3,875
Plain flip-flops                 12
Clock buffers and inverters     280
Clock gates                       0
Port buffers                    541
Hold buffers                  1,634
Repeaters on macro pins       6,464
Repeaters on ports              563
Repeaters between registers     528
Logic                         8,724
Tie cells                        10
Total                        22,631
===========================  ======

2. Flip-flops and Logic by Unit
===============================

A flip-flop belongs to the unit that begins its name. A combinational cell belongs to the units
whose flip-flops it feeds, or else to those that feed it. Cells that serve several units are counted
apart.

====================  ===============  ================  =====  =========  ======
Unit                  Scan flip-flops  Plain flip-flops  Logic  Tie cells  Total
====================  ===============  ================  =====  =========  ======
``u_ahb_regs``                    172                 0    305          0     477
``u_cfg_transfer``                293                 0    635          0     928
``u_fill_return``                 412                 0    440          0     852
``u_miss_arbiter``                546                 0  1,254          0   1,800
``u_pll_ctrl``                     32                 0     90          0     122
``u_read_dispatch``               292                 0    653          0     945
``u_read_input``                  680                 0  1,514          0   2,194
``u_reset_ctrl``                   10                12     23         10      55
``u_result_collect``              823                 0  2,055          0   2,878
``u_snapshot``                    615                 0  1,285          0   1,900
Several units                       0                 0    470          0     470
Total                           3,875                12  8,724         10  12,621
====================  ===============  ================  =====  =========  ======

3. Buffers by Bus
=================

A buffer or inverter belongs to a bus when it lies on the chain of buffers that drives a macro's
input pin or a level's output port of that bus, or that an output pin or input port of the bus
drives. Port buffers are the flow's first buffers at the ports, and hold buffers are those that the
flow inserted for hold.

==================================================  =========  ============  ============  =====
Bus                                                 Repeaters  Hold buffers  Port buffers  Total
==================================================  =========  ============  ============  =====
Lane pins, configuration and status                     1,501            32             0  1,533
Lane pins, dispatch                                     1,234             0             0  1,234
Lane pins, fill                                         2,151             0             0  2,151
Lane pins, miss                                           385            32             0    417
Lane pins, result                                       1,157             0             0  1,157
Lane pins, test and reset                                  14             0             0     14
PLL pins                                                   22            10             0     32
AHB-Lite ports                                             92             0            63    155
Memory fabric ports                                        50            16           187    253
Read input ports                                            2           301           130    433
Seed output ports                                         134             0           130    264
Test and reset ports                                      167            16            31    214
Test and reset ports and lane pins, test and reset        118             0             0    118
Between registers                                         528         1,227             0  1,755
Total                                                   7,555         1,634           541  9,730
==================================================  =========  ============  ============  =====

4. Clock Cells by Source
========================

Clock cells are the buffers, inverters and clock gates between a clock source and the clock pins,
traced back from every clock pin.

=================  =======  =========  ===========  =====
Source             Buffers  Inverters  Clock gates  Total
=================  =======  =========  ===========  =====
``fabric_clk``          57          0            0     57
``ref_clk``             15          0            0     15
``u_pll/clk_out``      208          0            0    208
Total                  280          0            0    280
=================  =======  =========  ===========  =====
