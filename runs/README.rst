====
Runs
====

1. Run Table
============

Every layout run that decided something is listed below, with its record.
Setup and hold figures are at the slow and fast corners with the locked
uncertainty and 5% derate (10% on the SRAMs). Slacks in ps. Placement runs
time ideal clocks. Areas are of standard cells and taps, without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold worst
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `lane-place-1 <smem_lane/lane-place-1.rst>`_
     - smem_lane
     - 6ba2c43
     - global placement
     - +68.1
     - 0
     - -0.2 (fast, before repair)
     - not routed
     - not routed
     - 4,795.8
     - 23,131
   * - `lane-cts-1 <smem_lane/lane-place-1.rst>`_
     - smem_lane
     - 6ba2c43
     - clock tree trial
     - +13.0
     - 0
     - +10.1 (fast)
     - not routed
     - not routed
     - 5,011.8
     - 25,236
   * - `lane-cts-11 <smem_lane/lane-place-1.rst>`_
     - smem_lane, 11 contexts
     - 1a0c5de
     - clock tree trial
     - +15.2
     - 0
     - +10.1 (fast)
     - not routed
     - not routed
     - 4,803.6 (with taps)
     - 24,386
