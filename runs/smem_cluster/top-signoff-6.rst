==================================================
top-signoff-6: The Top from RTL with PLL_EVENTS
==================================================

1. Purpose
==========

Change order 1 is now in the RTL, and the top is laid out from it again with
the release's floorplan, grid, scan, clock tree and route scripts, on the
lane of run lane-signoff-4. top-signoff-6 is the first such layout, built in
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from the RTL of RTL
change 7 before it was committed.

2. Result
=========

The layout routed with no violation, and the sign-off failed on slack alone.

.. code-block:: text

    FAIL  slack        44 of 45 items passed, 228 s
            fail output_setup/func/SS: -0.022456 ns (at least 0), u_miss_arbiter.mem_req_data[24]$_DFFE_PP_/QN
            to mem_req_data[24]; 2 of 234 endpoints miss, by 0.0378 ns in all
    SIGNOFF FAIL smem_cluster (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

``mem_req_data[24]`` and ``[44]`` missed setup by 22.5 and 15.3 ps at the
slow corner, and bits 16, 19 and 30 kept less than 5 ps. The path of bit 24 is
below, from the sign-off's report.

.. code-block:: text

     0.5516 ^ u_miss_arbiter.mem_req_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.6462 v u_miss_arbiter.mem_req_data[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     0.6701 ^ _15187_/Y (INVx1_ASAP7_75t_L)
     0.7021 ^ hold10980/Y (BUFx2_ASAP7_75t_R)
     0.7275 ^ hold10981/Y (BUFx2_ASAP7_75t_R)
     0.7524 ^ hold10982/Y (BUFx2_ASAP7_75t_R)
     0.7774 ^ hold10983/Y (BUFx2_ASAP7_75t_R)
     0.8831 ^ output421/Y (BUFx2_ASAP7_75t_R)
     0.9398 ^ mem_req_data[24] (out)
     0.9174   data required time
    -0.0225   slack (VIOLATED)

3. Cause
========

Every one of the 50 memory request outputs carried three to five hold
buffers, which hold repair after global routing had put there (1,346 hold
buffers in all in that step). Timed by the sign-off's extraction, the
outputs' hold at the fast corner was 54 to 86 ps with the buffers. Without
them it would have been 3 to 8 ps, so the outputs need one or two buffers but
not five. At the slow corner each buffer costs 25 to 33 ps of setup. Release
1.3's layout had kept over 130 ps of setup on these outputs with the same
scripts, so the number of buffers depends on where repair finds the
registers.

4. Fix
======

A scripted ECO on the routed database (``flow/smem_cluster/port_eco.tcl``,
run before fill) extracts the routed layout at both corners and takes hold
buffers out of a request output's path, from the port back, while its setup
is below 40 ps and its hold stays at 20 ps or more. Only buffers whose
output leads to the port alone are taken, and the nets that changed are
routed again. The result is run top-signoff-7.

5. Not Checked
==============

The sign-off's records of this run were overwritten by top-signoff-7, so its
figures here are those of the run's log. The own checks of this run failed
on the flat check's port references (section 3 of run top-signoff-7).
