===========================================================
lane-mutants-1: The Preload's Step Bound and the Lane Draw
===========================================================

1. Purpose
==========

The lane testbench took any sample request as a step's progress, so with a
table that fits the sample cache a preload request marked a step as started
before its read reached it, and no run bounded a step's wait with the
preload on (design review, item X8). Lane mutants 11, 17, 18 and 109 survived
the draw with reasons, of which 11 and 109 were proved equivalent by the own
mutant proofs. The RTL did not change.

2. Testbench and Run
====================

The testbench now classifies each sample request from its rank and the
specification's rules (section 3.4). With 255 ranks or fewer every rank is
requested once between two clears, a preload request has at most seven
unrequested ranks below it, and a search request is for a rank that a
remaining step needs. Requests that fit both rules mark no progress, and a
rank requested twice between two clears fails every run. Steps are also
marked by first line requests that exactly one remaining step needs, and
each read from the cycle in which it is fully written and a context is free,
so every step of every read lies in a measured interval. Each interval is
held to the specification's bound for any step (section 3.5) times the steps
in it, with one preload beat added to the issue wait:
``5N + 31 + N (50N + 50M + 10F + 392)`` core cycles.

The twelfth run of the lane bench, ``preload``, runs ``basic`` with 12
contexts and fills after 40 to 200 cycles, then ``exact`` with 4 contexts,
both with the preload on. It fails when no request is told to be the
preload's, when a miss entry is never busy, or when the eight entries are
never busy at once. Its lines in CI's first run on commit d89f972 (section 3)
are below.

.. code-block:: text

    12 contexts, F 200, M 6: holder's step 3292 cycles, any step 39595 cycles
    30 steps seen in requests (0 of them in line requests), 40 read starts; longest: 443 cycles a step (read 0102, step 6 to step 7: 443 cycles for 1 steps)
    sample requests: 28 of the preload, 169 of searches, 52 unsure
    4 contexts, F 34, M 1: holder's step 982 cycles, any step 3979 cycles
    8 steps seen in requests (0 of them in line requests), 30 read starts; longest: 69 cycles a step (read fffa, step 0 to step 4: 277 cycles for 4 steps)
    sample requests: 115 of the preload, 35 of searches, 100 unsure
    every miss entry busy at once 67 times, for 1077 cycles
    BENCH PASS

Runs ``holder_order`` and ``holder_replay`` keep their longest steps (832 and
209 cycles). The lane bench's runs (``rtl_simulation_s``) took 10.3 s and
6.6 s in the two CI runs, beside the cluster's function checks and the flow.
Measured alone by ``signoff run signoff/smem_lane.toml --only design,bench -j
1``, in turn with release 1.5's eleven runs on the same machine, the twelve
took 6.2 s and 8.3 s against 5.6 s and 9.5 s, within the machine's noise and
far under the sign-off's 40 s.

3. Mutant Draw and Coverage
===========================

The lane's function checks ran in CI on a clean clone of commit d89f972,
twice, on a machine that ran nothing else, and passed. Before is release-8.

.. code-block:: text

    release-8 (c131251)  all      27 of 30, survivors 11, 17, 18
                         control  19 of 20, survivor 109
    CI 1 (d89f972)       all      90.0 %, 27 of 30, survivors 11, 17, 18
                         control  95.0 %, 19 of 20, survivor 109 (98 proved equivalent)
    CI 2 (d89f972)       all      90.0 %, 27 of 30, survivors 11, 17, 18
                         control  95.0 %, 19 of 20, survivor 109 (98 proved equivalent)

Coverage of the design's own bench, before and after: lines 100% (748 of
748), branches 99.648% (283 of 284, the miss at ``smem_lane_compare_stage.sv``
line 227).

4. Survivors
============

Mutants 11 and 109 are proved equivalent at stages S2 to S6, and mutant 17 at
the line tag hits that stage S3 takes, by the own mutant proofs. Their rows in
CI's first run:

.. code-block:: text

    lane_decided_stuck_high            proved equivalent, 3789 registers, 9 s
    lane_line_miss_term_high           proved equivalent, 3792 registers, 17 s
    lane_line_miss_term_low            outputs differ in frame 7, 3792 registers, 12 s; expected different
    lane_tag_gate_clock_inverted       proved equivalent, 6379 registers, 9 s
    lane_tag_gate_clock_inverted_bare  outputs differ in frame 1, 5759 registers, 2 s; expected different

Mutant 18, the cache clear after reset, is redundant logic: the clear on
enable always repeats it, which the sign-off's bars allow for (design review,
section 4).

5. Failure Demonstration
========================

A copy of the RTL at commit 37052b1 with the preload switched off
(``assign preload_fits = 1'b0;`` in ``smem_lane_cache_fill.sv``) was run
through every lane run by the simulator, outside the repository. Run
``preload`` failed in both of its cases, and the other 14 runs passed:

.. code-block:: text

    sample requests: 0 of the preload, 205 of searches, 27 unsure
    ERROR at 8954.772 ns: no sample request was told apart as the preload's
    sample requests: 0 of the preload, 169 of searches, 17 unsure
    ERROR at 15863.772 ns: no sample request was told apart as the preload's
    BENCH FAIL

The step bound's comparison is the one that failed run ``holder_order``
before RTL change 4 (design review, item W5); with the preload's bound it
was not seen to fail on a bad input, since no copy of the RTL that was tried
made a step that slow (section 6).

6. Not Checked
==============

The bound is about 90 times the longest interval that the run measures, and
four hand-made copies of the RTL that each break a rule of the preload pass
the run. Only 38 of 5,015 steps were marked by a request, so most intervals
span many steps. The busy entries are counted from the requests at the
ports, which undercounts them (design review, section 10, item Y3).
