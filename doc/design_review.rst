=========================================
SMEM Seeding Cluster: Design Review Table
=========================================

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. A second review of the plan
followed with six more cases. Every finding that held is listed below with the
fix that the specification now carries and the test or run that covers it. The
last column gives the result of the testbench runs at commit 3fd3414
(``make sim``), of the protocol models (``make model``) and of the layout
runs named in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Two contexts miss two lines on one index. One tag for a whole line lets
       beats land in the wrong words, and the line can carry one line's tag
       with the other's data.
     - High
     - Four requests a line, slot ``{entry, beat}``; valid cleared at the first
       request, tag set after the fourth beat; one fill per index in flight.
     - Cluster and lane runs ``alias``; message model
     - Pass: cluster and lane ``alias``; message model (``make model``)
   * - R2
     - A reference fill written in the cycle in which a step reads the bank
       gives that step another line's word.
     - High
     - Reference fills wait in a buffer and are written when their bubble is in
       S3; sample fills with the S1 bubble.
     - Pipeline model; lane run ``fill_offsets``
     - Pass: lane ``fill_offsets``, every latency 1 to 8 for both fill kinds; pipeline model
   * - R3
     - A compare with all 32 bases equal has no outcome, so the search repeats
       one step or loses the match.
     - High
     - A third outcome keeps the bounds and compares the next 32 bases at the
       same mid.
     - Runs ``exact`` (full-length matches, 256-base reads)
     - Pass: cluster and lane ``exact``
   * - R4
     - Query refills at issue leave two bubbles in the six-context loop.
     - High
     - The window is needed only in S4; three words a context; refills go
       ahead of dispatch writes.
     - Run ``workload``, goal on ``bench_steps_per_cycle``
     - Pass: 0.9559 steps a cycle, lowest lane
   * - R5
     - A mean over lanes with spare contexts hides a slow lane.
     - Medium
     - Six active contexts; the figure is the lowest lane; step counts checked
       against the model.
     - Run ``workload``
     - Pass: step counts equal the model
   * - R6
     - Responses outstanding across a core reset fill new misses with old data
       or block the channel.
     - High
     - Outstanding count kept through a core reset; drain and discard before
       any new request.
     - Cluster run ``core_reset``; message model
     - Pass: cluster ``core_reset``
   * - R7
     - A reset of one side of an asynchronous FIFO leaves the other side's
       pointer, so beats repeat and data is parsed as a header.
     - High
     - Either reset flushes both sides; ready or valid low until both are out
       of reset; first-beat mark; cut-off read dropped whole.
     - Cluster runs ``core_reset`` and ``fabric_reset``
     - Pass: both runs
   * - R8
     - A fabric reset alone or a divider write changes the core's
       configuration and clock under running lanes.
     - High
     - Fabric reset resets every domain; core held in reset across PLL
       changes; configuration crosses by handshake.
     - Cluster runs ``fabric_reset`` and ``pll_change``
     - Pass: both runs
   * - R9
     - A 40 um spine leaves no room for 280 west pins beside the PLL and its
       ring, and puts the ring outside the die.
     - High
     - PLL 6 um in from the west edge in the spine's north half; pins in a band
       below it; spine at least 52 um.
     - Floorplan check in CI; top global route
     - Pass: floorplan check and routed top (run top-route-2)
   * - R10
     - A lane sized from the synthesized netlist lands near 59% after scan,
       hold buffers and the clock tree.
     - High
     - Size the lane and its context count from a trial placement.
     - Utilization check on the placed lane
     - 54.7% in the routed lane (run lane-route-2)
   * - R11
     - Stage S2 holds the line tag select and compare after the sample read,
       about 945 ps at SS.
     - Medium
     - The line tag lookup and compare move to S3.
     - Slow-corner timing of the placed lane through S2 and S3
     - Routed lane +52.0 ps at SS in the sign-off (run lane-route-3)
   * - R12
     - An SRAM turned by 90 degrees loses its supply, because M5 straps run
       parallel to its M4 stripes.
     - Medium
     - No SRAM is turned by 90 degrees.
     - Floorplan check in CI; grid check of the lane
     - Pass: floorplan check; the sign-off grid check of the lane
   * - S1
     - The memory port runs on core_clk, which never leaves the cluster, so the
       fabric samples at an unknown phase.
     - High
     - Forwarded clock ``core_clk_out`` at the port registers' latency.
     - Top timing with the forwarded clock
     - Pass: forwarded clock timed in the top sign-off groups (run top-route-2)
   * - S2
     - Sample valid bits live in the SRAM and are never cleared, so random or
       stale words hit after power-up or a new index.
     - High
     - Clear pass over all sample words and line valid bits after every reset
       and on enable while idle.
     - Cluster run ``reindex``; lane run ``enable_clear``; gate-level runs from
       random SRAM contents
     - Pass: cluster ``reindex``, lane ``enable_clear``, and the lane sign-off gate-level runs from random starts
   * - S3
     - Two contexts whose samples and lines share indices evict each other for
       ever while requests keep moving.
     - High
     - One waiting context holds a protection of its indices until its step
       retires, and hands it to a marked context, which the pipeline model
       showed to be needed against starvation. A context is marked by any
       miss outside the protection (section 2, W5).
     - Pipeline model with and without the protection; run ``alias``
     - Pass: lane ``evict``, which livelocks with the protection removed; pipeline model, which also led to the handover
   * - S4
     - A cluster reset clears the outstanding count, so an old response fills
       a new miss with the same tag.
     - High
     - Power-on reset input ``por_rst_n`` alone clears the count; drain after
       the cluster reset too.
     - Cluster run ``fabric_reset`` with a fabric model that is not reset
     - Pass: cluster ``fabric_reset``
   * - S5
     - Searches that end together need more query words than the read buffer
       delivers before their S4.
     - High
     - Valid bit for each held query word; a context issues only with the
       words of its next compare valid.
     - Cluster run ``workload``; lane runs ``basic`` and ``reseed``
     - Pass: all runs
   * - S6
     - A core reset erases the core copy of the configuration while the
       registers still show it.
     - High
     - The fabric side resends the whole configuration after every core reset
       and holds ``read_in_ready`` low until it is applied.
     - Cluster runs ``core_reset`` and ``pll_change`` without reprogramming
     - Pass: both runs

2. Open Weaknesses
==================

The weaknesses below were found after RTL freeze, by reading the RTL, from
mutants that no test can catch, or from runs. W1 to W3 were later taken to
runs and fixed (section 3, items L3 and L4), and W5 and W7 were fixed after
the first release. W6 was answered after release 1.1 by the tester's rule
for ``scan_en`` and its assertion. W8 is open. Each is listed with its
effect.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Case
     - Effect and standing
   * - W1
     - ``por_rst_n`` asserted in mid-traffic while the memory fabric keeps
       its outstanding requests. The outstanding count is cleared and then
       decremented by each late response with no floor.
     - The count wraps, the drain never ends and the core domain stays in
       reset. The integration guide allows ``por_rst_n`` only at power-up,
       with the fabric idle or in reset (section 4), and the RTL does not
       guard against other use. Found by reading the RTL; no run covers it.
   * - W2
     - The fill unit sends the requests of its entries lowest entry first.
       Lower entries that other contexts keep refilling can hold back the
       entry of the protection's holder.
     - The holder's wait is bounded only while the lower entries drain. Found
       by reading the RTL; no run has shown it, and the pipeline model does
       not model request order.
   * - W3
     - A fill that completes between a pass's lookup and its miss decision
       makes the pass replay at once. A steady stream of other contexts'
       fills can postpone the holder's miss each time.
     - As W2, a liveness hazard under adverse fill timing. Found by reading
       the RTL; no run has shown it.
   * - W4
     - The sample stage's decided-step flags, the line-miss term of the
       reference stage's compare, the clock phase of one line tag's gate and
       the cache clear after reset (which the clear on enable always
       repeats) can have no effect at the ports.
     - Lane mutants 11, 17, 18 and 108 survive. None of them can be shown
       by a port sequence that the interface specification allows, and
       section 4 gives the reason for each. No run covers them.
   * - W5
     - A context that neither holds the protection nor has been refused
       waits behind other contexts' refills and replays. Lane run
       ``holder_order`` shows one step of 14,592 cycles against the 8,202
       that the specification's bound gives for any step (``N`` times the
       holder's bound). A rotating request order was tried and brought it
       to 9,920 cycles at a lower throughput (0.9520 steps a cycle), so it
       was not kept.
     - Fixed. Every miss of a context other than the holder now marks it
       for the handover, and a context handed the protection while it waits
       for an entry has that entry requested first (specification, section
       3.5, whose holder's bound now counts that wait). Lane
       ``holder_order`` passes with 832 cycles for its longest step against
       8,202, and ``holder_replay`` gives 209 against 6,474 (274 before).
       The testbench still holds every step to ``N`` times the earlier,
       tighter holder's bound. Lane ``workload`` gives 0.9878 steps a cycle
       (0.9872 before) and cluster ``workload`` 0.9574 (0.9589 before).
       Over seeds 1 to 40 the cluster figure averages 0.9622 (0.9609
       before), but three seeds fall below 0.95 (0.9442 at the lowest)
       against one before (0.9496). Every lane and cluster run passes. Both
       protocol models pass with the new rule, the pipeline model with its
       holder's limit raised from 59 to 60 cycles, and its tight age limit
       falls from 18 to 17 passes. Marking only the misses that send
       nothing gave 4,336 cycles and a cluster figure of 0.9511, and
       marking every miss without the request order at the handover gave
       21,816 cycles.
   * - W6
     - The flow's bound on ``scan_en`` (5,000 ps, in the flow only) had no
       proof, and capture and ``scan_en`` switching were taken as timed in no
       mode.
     - The sign-off holds ``scan_en`` by case analysis in both modes. The
       bound and the flow's hold cut now rest on the tester's rule
       (integration notes, section 5.2), which the scan shift simulation of
       both levels asserts and which a committed variant is seen to break.
       The shift mode times capture's data inputs, and the specification,
       section 5.3, lists the capture paths that neither mode times.
   * - W7
     - The cluster's Liberty view read input hold up to 30.4 ps better than
       the cluster's own sign-off (top-signoff-2). The views had been written
       with the flow's extraction, which reads the cluster's clock tree 7%
       faster than the sign-off's, and the chip counted the budgets from the
       mean of the view's clock tree paths with no derate. The view cannot
       carry the memory port against ``core_clk_out``.
     - The views are written with the sign-off's extraction and list the
       budget reference register's early and late latency, which the chip
       constraints use with the cluster's derates. The view check passes on
       the views of top-signoff-3 (every group within 4.6 ps better and
       17.8 ps worse). The memory port stays with the constraints and the
       interface specification.
   * - W8
     - Five mutants of the cluster's draw over all modules survive the
       cluster bench: 3 (the core copy's lane enables reset with lane 1
       set), 4 (the result FIFO's empty flag without the write side's up
       flag), 9 (the power-on synchronizer of the reference domain passing
       no reset in test mode), 17 (the fabric side's held enables reset with
       lane 3 set) and 19 (the result FIFO's write pointer reset to 1).
       Three of the control draw survive too: 92, 93 and 103.
     - By reading the RTL: 3 and 17 only change what a lane sees for the
       cycles before the first copy of the configuration is applied after a
       reset, and the copy overwrites them; 4 and 19 only matter while the
       write side is in reset and the read side is not, which the reset
       controller never allows (the read side is flushed whenever the write
       side is reset, and released first); 9 acts in test mode only, which the bench does not run. The
       sign-off's proof leaves 3 and 17 undecided at its frame limit and
       finds a trace for 4 in frame 528 of its one-clock model, which was
       not read. Mutant 19 is proved equivalent by the project's own mutant
       proof at the FIFO's ports with each clock free, and by the sign-off
       on an earlier machine (run top-signoff-3), but not within the
       sign-off's processor-time limit on this one, so the draw reads 25 of
       30 and the item stands as a 'tool:' row in the pending list. No test
       was written for these survivors.

3. Review of the Signed-off Layout
==================================

The layouts of runs lane-signoff-1 and top-signoff-1, their constraints and
their records were read again against the requirements. The findings below
were each taken to a test or run, fixed at the cause where that failed, and
both levels were laid out and signed off again (runs lane-signoff-2 and
top-signoff-2). Results are from those runs, from ``make sim`` and from
``make model`` at commit 5a06040.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The channel between lanes 1 and 2 was 56 um wide over the full die
       height, and its south half held no logic: a plain channel of 56 um
       against 12 um. The own channel check measured only four channels.
     - High
     - The lane is shaped to the outline (133.920 x 112.590 um, 21.3 um
       wider than tall), so that the 2:1 outline leaves six equal channels
       of 11.232 um and a 57.24 um spine. The fabric wires cross lane 1 on
       M7 to port registers fenced at the top of the spine.
     - Own channel check (all six channels and every empty gap), die-area
       goals of both levels
     - Pass: channels 11.232 um, dies 15,078 and 164,564 um2; the check
       fails on the layout of commit 0246305 (56.16 um)
   * - L2
     - The ``mem_*`` budgets counted from the mean ``core_clk`` arrival at
       the top's registers, while the fabric samples and launches on
       ``core_clk_out`` at its pin, one buffer and a wire later.
     - High
     - Every ``mem_*`` port is constrained against ``core_clk_out`` at its
       pin, 765 ps max and 0 ps min both ways.
     - Top sign-off timing groups
     - Pass: worst ``mem_*`` input setup +25.3 ps, output hold +35.9 ps
       (top-signoff-2)
   * - L3
     - Weakness W1: ``por_rst_n`` alone in mid-traffic wrapped the
       outstanding count, so the drain never ended.
     - High
     - The count stops at zero, and no request leaves until the response
       port has been quiet for 512 core cycles.
     - Cluster run ``por_reset``, also in the mutant draw
     - Pass; fails on commit 3fd3414
   * - L4
     - Weaknesses W2 and W3: lowest-entry-first requests and replay on any
       completed fill could postpone the protection holder's step.
     - High
     - The holder's entry is requested first, and the holder replays only
       for the fill that it waits for. The specification bounds the
       holder's step in cycles.
     - Lane runs ``holder_order``, ``holder_replay``, ``holder_release``;
       pipeline model with both rule sets
     - Holder bound met. ``holder_order`` failed at first, because a
       context outside the protection took 14,592 cycles for one step
       against 8,202; it passes since the fix of section 2, W5. Model: no
       counterexample at two and three contexts.
   * - L5
     - The top had 24,301 cells against the planned 15,000, with no
       breakdown.
     - Medium
     - Breakdown recorded by class and unit. Lane clock balancing was
       tried and not kept (821 hold buffers against 763). The reserved
       record fields are formed at the top. The planned size is set from
       the breakdown.
     - Cell breakdown of top-signoff-2, own cell target
     - 22,631 cells: 3,887 flip-flops, 8,724 logic, 1,634 hold buffers and
       8,114 repeaters and port buffers, 6,464 of them on the lane buses
   * - L6
     - 5,414 excepted endpoints under 32 exceptions with no list, and no
       proof for the exceptions inside one clock.
     - Medium
     - Each exception listed with its endpoints and reason; the scan port
       bounds proved by equivalence with ``scan_en`` low, the reset
       synchronizers' clear held by an assertion.
     - Exception records of both runs, cluster testbench assertions
     - Pass; the flow-only bound on ``scan_en`` rests on an asserted rule
       (section 2, W6)

4. Review of the Surviving Lane Mutants
=======================================

Lane mutants 11, 17, 18 and 108 survive the sign-off's draw (section 2, W4).
Each was read against the RTL and the specification, and the mutated model
was simulated beside the design with the same inputs at every port. No port
differed in any cycle after the first reset, in all fourteen lane runs at the
seed of the sign-off, in five of them at three more seeds from random start
states, and in 200,000 cycles of random inputs with resets, enable changes
and fill beats for any slot. A miter of stages S2 to S6, with every other
input of the stages free and the outputs compared as the contexts, the caches
and the result queue take them, proves mutants 11 and 108 equivalent, and
fails in frame 4 on mutant 92, which the runs catch. The draw reads 27 of 30
over all modules and 19 of 20 in control logic, against the sign-off's bars of
26 and 14.

The four mutants and the reason why no port sequence shows them are listed
below. No run was added, because a run that passes on each of them would
assert nothing that the present runs do not.

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 14 16

   * - Mutant
     - Case
     - Reason for no test
     - Covered by
     - Result
   * - 11
     - ``u_sample_stage.s3_decided`` stuck at 1, the flag of a step that the
       prefix values decide.
     - A pass that hits its sample either compares or is decided by the
       prefix values, and never both (design specification, section 2.3).
       Stage S5 reads the flag only for a pass without a compare, where it
       lets the position of the longest match move. Such a pass is either
       decided, and the flag is 1 in the design too, or it is a sample miss,
       a line miss, a control pass or an empty slot. Stage S6 retires none
       of those as a step, so it writes no position and pushes no seed with
       it (design specification, sections 2.5 and 3.2).
     - None. The three flag registers are redundant with the compare flag.
     - Survives. Proved equivalent by the miter of stages S2 to S6.
   * - 17
     - The clock of line 61's tag gate inverted
       (``u_line_tags.g_line[61].u_tag_gate``).
     - The gate then opens on the falling edge, so the tag register loads
       half a cycle early in the cycle in which the line's fill completes,
       with the value that the rising edge at its end would load. The only
       reader is the line hit in S3, which is sampled on rising edges and
       needs the line's valid bit. That bit is cleared when the line's entry
       is taken and set at the rising edge that ends the completing cycle
       (design specification, section 3.5), so at every rising edge at which
       it is high both tags hold the same value. A difference needs
       ``test_mode`` high, which opens every clock gate and is not a
       functional mode (interface specification, section 8), or fill beats
       that answer no outstanding request, which section 9.2 of the interface
       specification excludes.
     - None. The lane runs hold ``test_mode`` low, as functional mode
       requires.
     - Survives. No port differed with ``test_mode`` low.
   * - 18
     - The reset term of ``u_cache_clear`` stuck at 0, so no clear pass
       starts at a reset.
     - Every reset clears the lane's registered copy of ``cfg_enable`` and
       sets ``status_idle``, so the copy's first rise after a reset starts a
       clear pass from index 0 as an enable while idle (design
       specification, section 3.4), whether a pass runs from the reset or
       not. ``dispatch_ready`` stays low until that pass has begun and ended
       (interface specification, section 9.2), and no context can issue
       before a header is taken. The pass rewrites every sample word and
       clears every line valid bit, so from its first cycle the mutant holds
       the design's state but for sample words that it rewrites before any
       lookup. The reset's own pass repeats work that the enable's pass
       always does.
     - Lane runs ``reset`` and ``enable_clear`` check that no header is
       taken within 256 cycles of a reset or an enable and that no stale word
       hits. Both pass on the mutant, as the specification allows.
     - Survives. No port differed, and the reason holds for every input
       sequence after the first reset.
   * - 108
     - ``~line_miss`` stuck at 1 in ``s3_compare & ~line_miss``, so a pass
       with a line miss keeps its compare flag into S5.
     - A line miss also sets the pass's bubble flag in the same register
       stage. Stage S6 retires a bubble as no step (design specification,
       sections 2.5 and 3.2), and a bubble in the run state writes no bound,
       search state, window, control state or record. The compare flag
       changes only values that S6 computes for that pass and then drops.
       The miss itself sets its context waiting in S4, where the cache fill
       unit does not read the compare flag.
     - None. The term is redundant with the bubble flag.
     - Survives. Proved equivalent by the miter of stages S2 to S6.
