===========================================
lane-route-2: Supply Drop and Sign-off
===========================================

1. Purpose
==========

The run mended the one failing item of the lane's first whole sign-off, the
static drop on VSS, and signed the routed lane off.

2. Diagnosis
============

The whole sign-off of run lane-route-1 failed on the drop of VSS alone:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 578 s
          fail drop/VSS: 0.50929 % (at most 0.5), 3.56 mV at clkbuf_sram_3 (108.216, 71.28)
          note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6

The drop map, taken in 10 um squares from the sign-off's voltage table, was
near 1 mV over most of the core and rose to 3.6 mV in a few squares: at the
east end of the rows beside the reference caches, where the SRAM leaf buffer
and the stage S4 registers stand, and at the west edge. The lane is fed over
all its M6 straps, so the drop lay in the thin M1 and M2 rails (18 nm wide)
between two M5 straps, which stood 5.4 um apart for each net. That drop grows
with the square of the rail length between straps.

3. Fix
======

The M5 straps of the core grid were set at a pitch of 2.7 um, with the M6
straps and the SRAM grid unchanged, and the lane was rebuilt from the
floorplan. The extra straps take about 5% more of the M5 tracks, whose
global-route usage was under 20%.

4. Results
==========

The figures before and after the change are listed below. Slacks are the
sign-off's, with extracted parasitics and 5% derates (10% on the SRAMs).

=============================  ====================  ====================
Figure                         M5 pitch 5.4 um       M5 pitch 2.7 um
=============================  ====================  ====================
IR drop, VSS                   0.509% (3.56 mV)      0.242% (1.69 mV)
IR drop, VDD                   0.460% (3.22 mV)      0.222% (1.55 mV)
Power                          28.0 mW               28.0 mW
Setup WNS, SS                  +32.3 ps              +28.1 ps
Hold worst, FF                 +12.7 ps              +9.8 ps
Global route overflow          0                     0
Router violations              0                     0
Cells without taps and SRAMs   25,854                25,630
Hold buffers                   2,029                 1,961
Utilization                    54.8%                 54.7%
SLVT share                     2.4%                  1.3%
=============================  ====================  ====================

The worst hold path at the fast corner runs from ``scan_in[1]`` to the scan
input of a register of the line tags, and the worst one inside the lane is a
scan link (``u_compare_stage.s6_mid_hi[11]`` to ``s6_mid_lo[11]``). Both
leave more than the 4 to 6 ps that flat timing of the cluster loses against
the lane alone.

5. Sign-off
===========

The whole sign-off of the rebuilt lane passed, and passed again on the same
layout with the testbench's added starvation run (13 bench items, 20 gate
simulations). Some lines of its report are shown below.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 262 s
    PASS  clocks       10 of 10 items passed, 609 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1001 s
          note: the deck ran on 36 of the die's 156 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1035 s
    figures: bench_steps_per_cycle=0.988 synth_cells=21323 die_area_um2=15016 core_area_um2=14540
      cell_area_um2=5085.6 wire_length_um=1.9692e+05 power_mw=27.988 period_ns=1.1765
      setup_slack_ns=0.028061 hold_slack_ns=0.009752 timed_endpoints=35544
    SIGNOFF PASS smem_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures were written to the run table of the sign-off
(``runs/signoff.csv``). The lane's LEF and its Liberty views of the three
corners were then written again from the final database.

6. Not Checked
==============

Paths through the SRAMs and their power are estimates, since the SRAMs have a
typical view only and their power is the specification's figure. The drop is
static and the lane is fed at its own M6 pins. The drop from the bumps to those
pins belongs to the cluster top. The DRC deck ran on 36 of the die's 156
windows of 10 um.
