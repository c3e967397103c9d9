====================================================
top-mutants-2: The Cluster's Draw with Port Cases
====================================================

1. Purpose
==========

In release-8 the cluster's draw over all modules read 26 of 30 against its
bar of 26, with mutants 5, 8, 12 and 18 surviving, and only where the
sign-off's proof of mutant 20 ended within its processor-time limit. Three
cases were added inside existing runs of the cluster bench, so that the
bench keeps its twelve runs (design review, section 10, item U1). The RTL
did not change.

2. Cases
========

.. list-table::
   :header-rows: 1
   :widths: 18 14 44 24

   * - Case
     - Host run
     - What it does and checks
     - Catches
   * - ``stalled_output``
     - ``reseed``
     - Holds ``seed_out_ready`` low for 1,000 ns while every lane searches,
       so the seed FIFO and the record register fill and several lanes wait
       with finished records; 21 and 22 records from all eight lanes follow
       the stall. Every record is compared with the reference model's at
       the seed port, so a lost or overwritten record fails.
     - Mutant 8 (``~record_valid`` stuck at 1 in the result collection's
       grant), from both start states
   * - ``test_mode_resets``
     - ``core_reset``
     - Enters test mode with ``por_rst_n`` low, resets the core domain alone
       and then the fabric domain alone by 1 ns pulses, and requires
       ``seed_out_valid`` low throughout; it then leaves test mode through a
       power-on reset and waits for ``core_ready``. The seed FIFO's read
       side meets a write pointer at zero with its own pointer 41 records
       on.
     - Mutant 5 (the result FIFO's empty flag without the write side's up
       flag), which offers two stale records
   * - ``fabric_clock_stop``
     - ``lock_loss``
     - Stops the fabric clock across a pulse of ``fabric_rst_n``, so the
       fabric domain stays in reset while the reference side leaves it and
       ends its relock, drops lock for 21 ns and lets it return between the
       first two fabric edges after the restart. PLL_EVENTS must read 0.
     - The hand-made mutant of the lock-loss term without the fabric
       domain's reset (design review, item X1), which reads 0x11, from both
       start states

No other run stops the fabric clock, and every other run's output is
unchanged. A first form of ``stalled_output`` stalled the output for 400 ns.
It failed mutant 8 only from the start of all zeros: in the sign-off's repeat
from a start of all ones, only the FIFO and the record register filled, no
lane waited with a record, and the draw kept the mutant as a survivor. From
600 ns on the mutant fails from both starts, and 1,000 ns was kept.

3. Runs
=======

The function checks of the sign-off ran in CI on a clean clone of commit
d89f972 with an empty HOME, twice in turn, on a machine that ran nothing
else. Both passed with 10 steps, in 481 s and 467 s. The top's mutant check of each run, against
release-8 before, is below.

.. code-block:: text

    release-8 (c131251)  all      26 of 30 (mutant 20 proved), survivors 5, 8, 12, 18
                         control  18 of 20, survivors 93, 104
    CI 1 (d89f972)       all      93.3 %, 28 of 30, mutant 20 proved equivalent, survivors 12, 18
                         control  90.0 %, 18 of 20, survivors 93, 104
    CI 2 (d89f972)       all      93.3 %, 28 of 30, mutant 20 proved equivalent, survivors 12, 18
                         control  90.0 %, 18 of 20, survivors 93, 104

Mutant 5 is caught by ``test=core_reset`` and mutant 8 by ``test=reseed`` in
both runs. The sign-off proved mutant 20 equivalent in both runs. Where that
proof stops undecided, the draw reads 27 of
30 against the bar of 26, so it no longer rests on that proof. The lane's
draw is unchanged (run lane-mutants-1).

The coverage of the design's own bench is unchanged: lines 100% (1,176 of
1,176) and branches 99.8% (511 of 512, the miss at
``smem_lane_compare_stage.sv`` line 227), as in release-8.

The own mutant proofs ran in CI's step ``mutant-proofs`` (149 s in all) and
passed 11 of 11 rows. The rows of the lock-loss term gave:

.. code-block:: text

    lock_loss_edge_no_reset          proved equivalent, 788 registers, 6 s
    lock_loss_term_no_cluster_reset  proved equivalent, 206 registers, 0 s
    lock_loss_term_no_test_mode      proved equivalent, 366 registers, 1 s
    lock_loss_term_no_enable         outputs differ in frame 6, 366 registers, 0 s; expected different
    lock_loss_term_no_fabric_reset   outputs differ in frame 17, 366 registers, 0 s; expected different

4. Bench Time
=============

The twelve runs' time (the bench's ``rtl_simulation_s``) was measured by
``signoff run signoff/smem_cluster.toml --only design,bench -j 1`` on clean
clones of release 1.5 (commit c131251) and of commit d89f972, in turn, three
times each, on the machine that ran CI above before anything else.

.. code-block:: text

    pair   release 1.5   d89f972
    1      43.5 s        33.6 s
    2      41.9 s        34.3 s
    3      34.9 s        34.5 s

Commit d89f972 stays under 35 s in every run, with a median of 34.3 s
against release 1.5's 41.9 s. Release 1.5's first two measurements were
slower in each of its twelve runs, the unchanged ``workload`` among them, so
the difference is the machine's and not the bench's; the new cases add no
time that these runs can resolve. Inside CI, where the bench runs beside the
lane's checks and the flow, the same twelve runs took 37.1 s and 32.8 s in
the two runs above: the first is over the 35 s held here, and under the
sign-off's 40 s.

5. Survivors
============

Mutants 12 and 18 of the draw over all modules and 93 and 104 of the control
draw survive. None of them has a legal port sequence that shows it, and none
is allowed by a rule of the sign-off; each keeps its reason in the design
review, section 10 (items V3 to V5). The hand-made mutant of the lock-loss
term without the PLL's enable is kept with its reason (item V6), and was not
run again after ``fabric_clock_stop`` was added.
