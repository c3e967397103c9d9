===========================================
lane-place-1: First Placement of the Lane
===========================================

1. Purpose
==========

The run took the full lane RTL (12 contexts) through synthesis, floorplan, scan
insertion and global placement at 850 MHz, and then through a trial clock tree
with setup and hold repair, to size the die at 54% utilization and to set the
context count, as the design review's finding R10 asks.

2. Results
==========

The figures of the placed lane (``make lane-ci``, then ``make lane-cts`` for the
trial) are listed below.

=============================  =============  ==================
Figure                         Placed         Clock tree trial
=============================  =============  ==================
Setup WNS, slow corner         +68.1 ps       +13.0 ps
Setup TNS, slow corner         0              0
Setup WNS, fast corner         +171.7 ps      +214.8 ps
Hold worst, fast corner        -0.2 ps        +10.1 ps
Cells without taps and SRAMs   23,131         25,236
Scan flip-flops                8,551          8,551
Clock gates                    182            182
Hold buffers                   --             1,535
Cell area                      4,795.8 um2    5,011.8 um2
Utilization                    52.4%          53.9%
SLVT share                     4.6%           2.0%
=============================  =============  ==================

The die is 128.736 x 116.640 um. The three worst placed paths are below.

.. code-block:: text

    68.1   27 cells ( 4 repeaters)  u_cache_fill.entry_sent[7][0] -> u_cache_fill.miss_addr[39]
    77.2   32 cells ( 4 repeaters)  u_compare_stage.s6_step -> status_steps[31]
    80.3   30 cells ( 4 repeaters)  u_align_stage.s5_ctx[5] -> u_compare_stage.s6_mid_hi[22]

3. Diagnosis and Decisions
==========================

The first die, sized from the synthesized area, read 55.8% after the trial
clock tree, so the core was widened once and re-derived to 53.9%. Flip-flops
are 63% of the synthesized logic area, most of them in the contexts' query
windows and entries, so the lane is larger than the plan's 116 x 100 um.

Scan chains ordered by location alone crossed clock gate branches and needed
2,926 hold buffers. Keeping each gate's flip-flops together on the chain cut
that to 1,535.

With 12 contexts the trial lane holds 25,236 cells, 236 over the 25,000 of
the plan. The same flow with 11 contexts (run lane-cts-11, on a copy of the RTL
with the context count changed, die unchanged) gave 24,386 cells, 614 under.
A context therefore costs about 850 cells as placed, and 12 contexts come
nearest the plan, so the count stays at 12.

4. Not Checked
==============

The clock tree was a trial with the flow's settings, not the designed tree.
Nothing was routed, and the figures use placement wire estimates.
