=====================================================
eco1-2: ECO Layout, Frozen Exceptions and a Crossing
=====================================================

1. Purpose
==========

The layout of run eco1-1 with the new nets renamed, judged with ``signoff run
signoff/smem_cluster_eco1.toml --only frozen,slack,crossings,electrical,clocks``.

2. Result
=========

======================  ==========================================================
Check                   Result
======================  ==========================================================
slack, electrical,      Pass, setup +73.2 ps, hold +18.3 ps
clocks
frozen                  Fail on the configuration alone: ``2 frozen.except names
                        that match no change: FILLER_*, ECO1_FILL_*``. The check
                        does not compare fill and decap cells, so the fill taken
                        by the new cells needs no exception. Every other item
                        passed, with the ten new registers excepted from the
                        clock tree.
crossings               Fail: ``u_pll_ctrl.current[6] (ref_clk) to
                        u_reset_ctrl.u_lock_loss_capture.stage2 (fabric_clk)``
                        had no entry. The PLL's enable is a condition of the
                        lock-loss term, and the release's reset entry did not
                        list it.
======================  ==========================================================

3. Fix
======

The fill names left the frozen table, whose exceptions are now the ten new
registers alone. The configuration lists the PLL's enable as a source of the
lock-loss capture, under the reset scheme that the check drafted.

4. Not checked
==============

Every check but the five above.
