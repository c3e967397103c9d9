========================================
top-signoff-1: Cells of the Top by Class
========================================

The final database of run top-signoff-1 holds 24,301 cells as placed, without 9,030 tap and edge
cells, 16,304 fill cells, 154,513 decap cells and 9 macros (1 clk_pll, 8 smem_lane). The sign-off
counted the same number. Each cell is counted once, in the first class that takes it: clock cells,
port buffers, hold buffers, repeaters, logic.

This file is written by ``scripts/records/records.py`` (``make records-cells
RECORDS_TOP_RUN=top-signoff-1``); edit the generator, not the file.

1. Classes
==========

The classes are summed below.

===========================  ======
Class                        Cells
===========================  ======
Scan flip-flops               3,865
Plain flip-flops                 12
Clock buffers and inverters     201
Clock gates                       0
Port buffers                    558
Hold buffers                  1,487
Repeaters on macro pins       7,869
Repeaters on ports              635
Repeaters between registers     876
Logic                         8,787
Tie cells                        11
Total                        24,301
===========================  ======

2. Flip-flops and Logic by Unit
===============================

A flip-flop belongs to the unit that begins its name. A combinational cell belongs to the units
whose flip-flops it feeds, or else to those that feed it. Cells that serve several units are counted
apart.

====================  ===============  ================  =====  =========  ======
Unit                  Scan flip-flops  Plain flip-flops  Logic  Tie cells  Total
====================  ===============  ================  =====  =========  ======
``u_ahb_regs``                    172                 0    285          0     457
``u_cfg_transfer``                293                 0    627          0     920
``u_fill_return``                 412                 0    426          0     838
``u_miss_arbiter``                536                 0  1,200          0   1,736
``u_pll_ctrl``                     32                 0     90          0     122
``u_read_dispatch``               292                 0    654          0     946
``u_read_input``                  680                 0  1,507          0   2,187
``u_reset_ctrl``                   10                12     28         11      61
``u_result_collect``              823                 0  2,246          0   3,069
``u_snapshot``                    615                 0  1,282          0   1,897
Several units                       0                 0    442          0     442
Total                           3,865                12  8,787         11  12,675
====================  ===============  ================  =====  =========  ======

3. Buffers by Bus
=================

A buffer or inverter belongs to a bus when it lies on the chain of buffers that drives a macro's
input pin or a level's output port of that bus, or that an output pin or input port of the bus
drives. Port buffers are the flow's first buffers at the ports, and hold buffers are those that the
flow inserted for hold.

==================================================  =========  ============  ============  ======
Bus                                                 Repeaters  Hold buffers  Port buffers  Total
==================================================  =========  ============  ============  ======
Lane pins, configuration and status                     1,687             0             0   1,687
Lane pins, dispatch                                     1,311             0             0   1,311
Lane pins, fill                                         2,312             0             0   2,312
Lane pins, miss                                           520             0             0     520
Lane pins, result                                       2,009             0             0   2,009
Lane pins, test and reset                                  14             0             0      14
PLL pins                                                   16            20             0      36
AHB-Lite ports                                             90             0            77     167
Memory fabric ports                                        49           816           188   1,053
Memory fabric ports and test and reset ports                1             0             0       1
Read input ports                                            2           317           130     449
Seed output ports                                         134             0           130     264
Test and reset ports                                      218            11            33     262
Test and reset ports and lane pins, test and reset        141            11             0     152
Between registers                                         876           312             0   1,188
Total                                                   9,380         1,487           558  11,425
==================================================  =========  ============  ============  ======

4. Clock Cells by Source
========================

Clock cells are the buffers, inverters and clock gates between a clock source and the clock pins,
traced back from every clock pin.

=================  =======  =========  ===========  =====
Source             Buffers  Inverters  Clock gates  Total
=================  =======  =========  ===========  =====
``fabric_clk``          43          2            0     45
``ref_clk``             18          0            0     18
``u_pll/clk_out``      120         18            0    138
Total                  181         20            0    201
=================  =======  =========  ===========  =====
