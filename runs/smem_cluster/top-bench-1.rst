==============================================
top-bench-1: The Cluster's Bench with Bypass
==============================================

1. Purpose
==========

The cluster run ``bypass`` was added after run top-mutants-1. It switches the
PLL to bypass at power-up, where the core runs on ``ref_clk`` at 10 ns, and
resets the core domain for the shortest pulse that the interface
specification allows, 20 ns (design review, section 2, W9). No run had taken
traffic in bypass before. The run had to pass on both netlists from random
starts, and the bench had to stay within the sign-off's 40 s, before the
release run.

2. Run
======

The sign-off's function checks that need only the sources and the
synthesized and final netlists were run on commit 4156684, with the layouts
of commit 5074dee.

.. code-block:: text

    signoff run signoff/smem_cluster.toml --only bench,coverage,gatesim,mutants -j 8 --out build/so-pre

The closing lines are below.

.. code-block:: text

    PASS  bench        15 of 15 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 150 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.6% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      22 of 22 items passed, 159 s
    PASS  mutants      3 of 3 items passed, 247 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

3. Result
=========

The eleven runs of the design's bench took 23.0 s together
(``rtl_simulation_s``, 25.4 s in top-signoff-3 with ten). The mutant check's
items read as in top-mutants-1: 27 of 30 with mutant 19 proved and replaced,
and 17 of 20. The survivors are 4, 9 and 17 of the draw over all modules and
92, 93 and 103 of the control draw. ``bypass`` catches none of them alone.
