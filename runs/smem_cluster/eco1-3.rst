=====================================================
eco1-3: Change Order 1 on the Routed Top
=====================================================

1. Purpose
==========

The ECO of change order 1 (register PLL_EVENTS, interface specification,
section 6.6), made by ``make eco1-final`` with the stage of commit d383934 on
the routed top of release 1.3, and judged by the whole sign-off of
``signoff/smem_cluster_eco1.toml``. The start is the release's routed
database, rebuilt from commit c14e558's scripts at this commit with every
recorded figure of run top-signoff-5 equal, and the sign-off's extraction of
it at each corner. The bench was the lock_loss run of commit 77e1753; commit
8da75b6 added one case to it later (section 5).

2. Estimate and Edits
=====================

The cell count was estimated before the edits from the patched RTL's
synthesis (``make eco1-synth``), whose fan-in cones of the new registers
``cone_edits.py`` counts, and from the read data select, which is written by
hand in the stage. The estimate is listed below against the sign-off's
figures.

=============================  ========  ========
Cells                          Estimate  Added
=============================  ========  ========
New registers                  10        10
Their fan-in cones             69        69
Read data select and ORs       15        15
Total                          94        94
=============================  ========  ========

The edits are listed below.

===========================  ===============================================================
Edit                         Cells and nets
===========================  ===============================================================
Lock-loss capture            Two asynchronous-clear flip-flops on the fabric clock, off the
                             chains, cleared by the lock-loss term's cone
Synchronizer and edge        Three scan flip-flops: ``u_lock_loss_sync.stage1``, ``stage2``
                             and ``lock_loss_last_n``
Register                     Five scan flip-flops: ``lock_lost``, ``loss_count[3:0]``, with
                             their write, subtraction and count cones
Read data                    Select of word 0x00D from the address registers, one NOR2 and
                             one OR2 a bit in front of the output buffers of ``ahb_hrdata``
                             bits 0 and 4 to 7, and a buffer beside ``data_valid``
Scan                         The eight scan flip-flops join chain 18 in front of
                             ``u_ahb_regs.data_write``, which grows from 1,298 to 1,306
Clock                        Each new register on the leaf of the nearest fabric-clock
                             register of chain 18
Placement                    Each new cell in the run of fill and decap cells nearest its
                             pins, 128 fill cells taken and 99 added back
Routing                      The 133 nets whose pins changed, global and detailed, with
                             0 violations; the sign-off counts 149 nets rerouted
===========================  ===============================================================

3. Results
==========

The sign-off's closing line was ``SIGNOFF FAIL smem_cluster_eco1 (not signed
off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults``.
The record check failed only because runs/signoff.csv had no row for the
configuration yet. The rows were then written by a run with ``--record``
(design, size, placement, exceptions, slack, power, routing, bench and
record), which gave the same figures, and committed.

==============================  ==================  ==================
Figure                          Release 1.3         ECO
==============================  ==================  ==================
Setup, worst                    +73.2 ps            +73.2 ps
Hold, worst                     +18.3 ps            +18.3 ps
Setup, new register paths       none                +342.2 ps (SS)
Hold, new register paths        none                +20.7 ps (FF, capture stage1 to stage2)
``ahb_hrdata`` 0, 4 to 7 setup  +300.6 ps (SS)      +227.2 ps (SS)
``ahb_hrdata`` 0, 4 to 7 hold   +170.6 ps (FF)      +183.3 ps (FF)
Cells added, removed, resized   --                  94, 0, 0
Cells moved                     --                  0
Nets rerouted                   --                  149
Cell area                       3,042.6 um2         3,053.9 um2
Power                           234.20 mW           234.21 mW
Mutants, all and control        27 of 30, 17 of 20  27 of 30, 18 of 20
==============================  ==================  ==================

Lines from the report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 99 s
           note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    8 of 8 items passed, 148 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  mutants      3 of 3 items passed, 879 s
   PASS  goals        6 of 6 items passed, 0 s

The own checks on the ECO (``make eco1-own``) passed: four-state 1 of 1,
scan 10 of 10 and 47 of 47 (chain 18 with 1,306 flip-flops, 16 off the
chains), targets 19 of 19, flat timing 108 of 108 (worst flat hold +10.9 ps
inside lane 0, as in run flat-5). The hand-off check on the views of this
layout gave 30 pass, 0 fail and 3 open for timing, and 15 pass and 1 open for
the abstract, as in release 1.3.

The new cells in the spine are shown below (highlighted), from ``data_valid``
near the PLL in the west to the address registers and output buffers in the
east.

.. image:: eco1-spine.png

4. Diagnosis
============

The stage's own timing after global routing read the worst setup at
-39.0 ps, on ``data_write`` to ``ahb_hrdata[16]``, a path that the ECO only
loads. That figure takes the router's estimates on every net, and the
extraction of the routed result gives +73.2 ps with the path unchanged in
order. No repair was run, and no start cell was resized.

5. Not Checked
==============

The mutants and the bench of this run used the lock_loss run before the case
``change_loss`` was added. The release run takes the later testbench patch.
The lane was not laid out again, and its release 1.3 views and sign-off
served.
