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
for ``scan_en`` and its assertion. W8 was answered by a test and by stated
reasons (section 5), and W9 was fixed after release 1.2. Each is listed
with its effect.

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
     - Lane mutants 11, 17, 18 and 109 survive. None of them can be shown
       by a port sequence that the interface specification allows, and
       section 4 gives the reason for each. Mutants 11, 17 and 109 are
       proved equivalent by ``make own-mutant-proofs``, and 18 is redundant
       logic, which the sign-off's bars allow for.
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
       cluster bench: 3 (lane 1 kept enabled in the core copy outside the
       cycle that applies a copy), 4 (the result FIFO's empty flag without
       the write side's up flag), 9 (the power-on synchronizer of the reference domain passing
       no reset in test mode), 17 (the fabric side's held enables reset with
       lane 3 set) and 19 (the result FIFO's write pointer reset to 1).
       Three of the control draw survive too: 92, 93 and 103.
     - Mutant 3 keeps lane 1 enabled in every cycle but the one that applies
       a copy, and the records showed nothing because the read still ends
       correctly. The record checker now fails a record from a lane that was
       disabled from before its read was taken, and cluster ``basic`` offers
       half of its reads only after CTRL = 0x3C has been applied. It catches
       mutant 3. The others have no legal port sequence that shows them, for
       the reasons in section 5. The draw over all modules reads 26 of 30
       with mutant 19 counted as a survivor, and 27 where the sign-off's
       proof of mutant 19 ends in time (run top-mutants-1). The 'tool:' row
       was removed from the pending list.
   * - W9
     - A reset input pulsed for less than one core clock cycle with the PLL in
       bypass, where the core clock is ``ref_clk`` at 10 ns. The fabric
       halves of the two FIFOs leave reset before the core side has seen a
       clock edge, and the seed output reads the write pointer that the core
       side has not yet cleared.
     - Records already taken leave again. Cluster ``bypass``, which resets
       the core for 1 ns in bypass, shows repeated records on the RTL of
       commit 51612e9. Release
       1.2 required reset pulses of at least 20 ns in the interface
       specification, and its cluster run ``bypass`` reset the core for
       20 ns in bypass. Fixed after release 1.2: the fabric side of a core
       reset now waits for two core clock edges (specification, RTL change
       5). ``bypass`` resets the core for 1 ns and passes, and fails on the
       RTL of commit 51612e9. The pulse width is free again. The top laid out
       with the change signed off (run release-4), with setup and hold
       margins of 7.7 ps and the hand-off view of the seeds' input setup
       28.0 ps worse than the sign-off, beyond the 20 ps allowed. Both
       were closed in the layout of release 1.3 (section 6).

4. Review of the Surviving Lane Mutants
=======================================

Lane mutants 11, 17, 18 and 108 survive the sign-off's draw (section 2, W4).
Each was read against the RTL and the specification, and the reasons below
rest on the specification. Mutants 11 and 108 lie in the search stages and are
also proved equivalent by ``make own-mutant-proofs``, with the rows of
``scripts/own/mutant_proofs.csv``. Its miter holds stages S2 to S6 with every
other input of the stages free and compares the outputs as the contexts, the
caches and the result queue take them (Own Sign-off Checks, section 6). The
same miter finds mutant 92, which the lane runs catch, different in frame 7,
where a frame is one sample of the free clock and a cycle takes two. Since
release 1.6, mutant 17 is also proved equivalent, at the line tag hits, and
mutant 18 is kept as redundant logic, which the sign-off's bars allow for. The draw reads 27 of 30 over all modules and
19 of 20 in control logic, against the sign-off's bars of 26 and 14. On the
RTL of change 7 (run lane-signoff-4) the draw reads the same, and the same
four mutants survive, the last of them numbered 109 in that draw. The draw
of release 1.6, with lane run ``preload`` added, reads the same again.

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
     - Survives. Proved equivalent by ``make own-mutant-proofs``, row
       ``lane_decided_stuck_high`` of ``scripts/own/mutant_proofs.csv``.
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
     - Row ``lane_tag_gate_clock_inverted`` of ``make own-mutant-proofs``
       (release 1.6). Its wrapper holds the line tags as S3 reads them:
       inputs from rising-edge registers, ``test_mode`` low, and a line set
       only by the fill that its clear started.
     - Survives the lane runs, all fifteen of which pass on the mutant.
       Proved equivalent (6 s). Row ``lane_tag_gate_clock_inverted_bare``
       finds the mutant different at the line tags' own ports, and the
       proof fails without the rule that a line is set only by its own fill.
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
       always does, so it is redundant logic, which the sign-off's bars
       allow for.
     - Lane runs ``reset`` and ``enable_clear`` check that no header is
       taken within 256 cycles of a reset or an enable and that no stale word
       hits. Both pass on the mutant, as the specification allows.
     - Survives. The reason holds for every input sequence after the first
       reset. All fifteen lane runs pass on the mutant (release 1.6).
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
     - Survives. Proved equivalent by ``make own-mutant-proofs``, row
       ``lane_line_miss_term_high`` of ``scripts/own/mutant_proofs.csv``.
       Row ``lane_line_miss_term_low`` finds mutant 92, the same term stuck
       at 0, different.

5. Review of Release 1.2
========================

Release 1.1 signed off the lane and failed the cluster on its mutant draw
alone, 25 of 30 against 26, because the draw's verdict rested on the
sign-off's proof of mutant 19 finishing within its processor-time limit. The
review below answers every survivor of the cluster's draws, gives the flow's
bound on ``scan_en`` its proof and judges the cluster's port paths flat. Each
item is listed with its case, the fix, the run that covers it and the result.
The cluster's mutant check was run on commit 5ee3e60 (run top-mutants-1).
RTL change 5, made after release 1.2, adds candidates to the control draw,
which then numbers mutants 92, 93 and 103 as 93, 94 and 104, with the same
changes and verdicts. Its new mutant 90, the core-clock synchronizer of
change 5 passing no reset, is caught by cluster ``bypass``.

.. list-table::
   :header-rows: 1
   :widths: 6 26 30 18 20

   * - Item
     - Case
     - Fix or reason
     - Covered by
     - Result
   * - M3
     - ``core_lane_enable`` bit 1 stuck at 1 outside the cycle that applies
       a copy, so lane 1 stays enabled while CTRL leaves it out.
     - Test. A disabled lane takes no new read (interface specification,
       section 6.3). The record checker keeps the lanes enabled from before
       each read was taken until its end and fails a record from any other
       lane. Memory requests are checked against the lanes ever enabled.
     - Cluster ``basic``, which offers its second half of reads only after
       CTRL = 0x3C has been applied
     - Caught: a record from lane 1 for a read taken with lanes 2 to 5
       enabled.
   * - M4
     - The result FIFO's empty flag ignores the write side's up flag.
     - Reason. It differs only while the write side is in reset and the read
       side is not, with the read pointer away from the write pointer. Every
       core reset also flushes the read side, and the core side takes the
       reset at a clock edge before the read side leaves it, since the
       fabric side of a core reset waits for two core clock edges
       (specification, RTL change 5). The read side is released first with
       both pointers at zero. The sign-off's trace (frame 528 of a model
       with every flip-flop on one clock and enumerated names) could not be
       mapped to ports. Before that change a pulse shorter than one core
       cycle in bypass showed it, and the design failed there too (W9).
     - None
     - Survives.
   * - M9
     - The reference domain's power-on synchronizer passes no reset in test
       mode, so ``clock_seen`` is not cleared by a ``por_rst_n`` pulse with
       ``test_mode`` high.
     - Reason. ``clock_seen`` is masked by ``test_mode`` wherever it is read.
       Its value after test mode counts only if ``test_mode`` falls while
       ``por_rst_n`` is high, within a reference cycle of its release.
       ``test_mode`` changes only with ``por_rst_n`` low (integration notes,
       section 5.3), and then both synchronizer stages are low in the design
       and in the mutant, which clear ``clock_seen`` at the next edge.
     - None
     - Survives.
   * - M17
     - The fabric side's held lane enables reset with bit 3 set.
     - Reason. The held copy is loaded in the first fabric cycle after every
       flush, at the edge that raises the request, and the core side reads it
       only after that request has crossed. Every flush comes with a core
       reset, so no earlier request is still in the core's synchronizer.
     - None
     - Survives.
   * - M19
     - The result FIFO's write pointer reset to 1 in Gray code.
     - Reason. The own mutant proof (``make own-mutant-proofs``) proves it
       equivalent at the FIFO's ports with each clock free. The sign-off's
       proof can stop undecided at its fixed processor-time limit, so the
       draw is counted with mutant 19 as a survivor.
     - Own mutant proof
     - Proved equivalent (190 s).
   * - M92
     - The response port's registered ready stuck at 1.
     - Reason. ``mem_rsp_ready`` follows the core domain's power-on reset,
       so the register differs only in the first core cycle after its
       release. Every
       register that an accepted response feeds is then still held by the
       power-on synchronizer, which releases two core edges later.
     - None
     - Survives (control draw).
   * - M93
     - The PLL's setting register follows the held setting in every
       reference cycle.
     - Reason. The PLL takes a new setting one handshake earlier than in the
       design, always inside the core hold that the write starts. The
       specification gives no cycle for it, and the core clock and
       STATUS behave as specified.
     - None
     - Survives (control draw).
   * - M103
     - The fabric side's held PLL setting follows PLL_CTRL in every cycle.
     - Reason. A second write while a change is crossing reaches the PLL
       earlier, inside the same core hold. The last value written is the one
       that the PLL keeps (interface specification, section 6.5).
     - None
     - Survives (control draw).
   * - Lane
     - Lane mutants 11, 17, 18 and 108.
     - Reasons in section 4.
     - None
     - Survive. The lane draw reads 27 of 30 and 19 of 20.
   * - W6
     - The flow's 5,000 ps bound on ``scan_en`` had no proof.
     - The tester's rule (integration notes, section 5.2), asserted in the
       scan shift simulation of both levels.
     - ``make own-scan``, and the committed variant that breaks the rule
     - Pass: lane 10 and top 47 items. The variant fails on the lane, 2
       items.
   * - F1
     - The cluster's port paths were judged by the view-based timing, since
       the flat session took the ports' reference clock over the lanes'
       registers too (-30.0 ps of hold at func fast in run flat-3).
     - The flat session reads the reference registers and clock arrivals
       from the top's sign-off report and sets every port budget against
       them. The router's timer takes back no common clock path on an input
       counted from a reference register, so the script adds the generated
       clock's spread up to its source pin, as the sign-off's timer does.
       ``core_clk_out`` is judged by its arrival at its pin.
     - ``make own-flat``, and two committed bad inputs that fail
     - Pass: 108 of 108 items, worst port setup +14.1 ps (``mem_req_ready``)
       and hold +17.5 ps (run flat-4).
   * - W9
     - A reset pulse shorter than one core cycle in bypass.
     - In release 1.2 a minimum pulse of 20 ns in the interface
       specification. After it, the RTL fix of change 5, and the minimum
       is gone.
     - Cluster ``bypass``, a 1 ns core reset in bypass; message model
       (``make model``) and its mutant ``fabric_release_untaken``
     - Fixed. ``bypass`` passes, and fails with repeated records on the RTL
       of commit 51612e9. The message model passes with the fabric side
       released after the core side has taken the reset, and the mutant that
       releases it earlier fails on a stale seed record (model run of commit
       ed285aa).

6. Review of Release 1.3
========================

The layout with RTL change 5 (run top-signoff-4) signed off with +7.7 ps of
setup and +7.7 ps of hold at the top, and its hand-off view read one port
group beyond the view check's tolerance (run release-4). The review of that
release found the items below, with the flat timing script's own credit and
the evidence behind the lane survivors. The top was laid out twice (runs
top-route-3 and top-signoff-5); the lane did not change. The targets of the
review were +20 ps of setup and +15 ps of hold in the sign-off, in both modes
and at both corners, and no port path passing flat through an adjustment of
the project's own. Each item is listed with its case, the fix, the run that
covers it and the result.

.. list-table::
   :header-rows: 1
   :widths: 6 26 30 18 20

   * - Item
     - Case
     - Fix or reason
     - Covered by
     - Result
   * - V1
     - The view read the seeds' input setup 28.0 ps worse than the
       sign-off (run release-4). ``seed_out_ready``'s first cell stood
       113 um from its pin, and the view lumped that wire into a pin
       capacitance of 22.0 fF. Every other input outside the memory fabric
       port had its first cell 100 to 135 um in, up to 28.6 fF.
     - Layout. Each input outside the memory fabric port and the clocks gets
       a buffer at its pin after repair, so the wire lies inside the view's
       arcs. The memory fabric inputs keep their long nets, since their pins
       lie over lane 1, and the view does not carry that port.
     - ``make handoff-check``, ``make records-inputs`` (input nets of
       top-signoff-4 and top-signoff-5)
     - Pass. Seeds' input setup 8.8 ps worse than the sign-off, every group
       within 3.1 ps better and 8.8 ps worse; every input outside the
       memory fabric port 1.4 fF or less but ``ref_clk`` (9.9 fF, the root
       of its tree).
   * - T1
     - Setup +7.7 ps from ``mem_req_ready`` into the 48 request registers.
       Its 51 capture registers were clocked 88 ps before ``core_clk_out`` at
       its pin, after 67 ps of wire across lane 1 and four cells of a select
       with fan-out 48. The RTL already lets the ready only select between
       two values formed ahead of it.
     - Layout. The 51 registers take their clock through one more buffer on
       each of their six leaves, about 35 ps at the slow corner, before
       repair. Their outputs had 175 ps of setup to give. They lie 38.3 ps
       after the core clock's mean, within the port skew bar of 58.8 ps. No
       RTL change was made.
     - Sign-off slack and clocks checks
     - Met. ``mem_req_ready`` +79.2 ps, the top's worst setup +73.2 ps
       (``u_lane6`` to ``scan_out[13]``, func slow).
   * - T2
     - Hold +7.7 ps at the PLL's ``divider[2]``. Global routing's wire
       estimate read the PLL's inputs 24 to 27 ps better at the fast corner
       than the extraction (+34.8 against +7.7 ps), so repair stopped at its
       margin by its own figure. ``scan_in[0]`` into lane 0 followed at
       +11.1 ps.
     - Layout. Each PLL input gets one buffer after repair, held from later
       repair. The scan inputs' buffers of F2 cover ``scan_in[0]``.
     - Sign-off slack check
     - Met. PLL inputs +25.9 ps at the least, ``scan_in[0]`` +49.7 ps, the
       top's worst hold +18.3 ps (register paths of the fill return, func and
       shift fast).
   * - F2
     - Flat hold from ``scan_in[16]`` in shift at the fast corner met only
       through the script's credit of the generated core clock's spread
       (26.6 ps), which no chip timer takes.
     - The credit is gone from ``make own-flat``. The scan inputs get two
       more buffers behind their pin buffers. The first layout without them
       failed flat at ``scan_in[0]`` by 3.0 ps (run top-route-3).
     - ``make own-flat``
     - Pass. Worst scan hold flat +22.1 ps in shift at the fast corner,
       108 of 108 items.
   * - F3
     - Flat output hold read up to 22 ps below the sign-off (run flat-4,
       section 4.3), since the flat timer counts from the reference
       register's late arrival less the shared tree and the sign-off from
       its early arrival.
     - Reason. The integration notes tell the chip to take the flat figure
       for output hold. The view gives the sign-off's.
     - None
     - Stated.
   * - E1
     - The lane survivors' reasons cited a comparison bench and a miter of
       stages S2 to S6 that the repository did not keep.
     - The miter is kept as rows of ``make own-mutant-proofs`` with its
       assumptions (Own Sign-off Checks, section 6). The bench's results
       were dropped from section 4, whose reasons rest on the specification.
     - ``make own-mutant-proofs``, in CI
     - Pass. Mutants 11 and 108 equivalent, 92 different in frame 7, and
       both fail when listed with the wrong answer.
   * - P1
     - The protocol models were not run after change 5, and neither of them
       modelled the order of a core reset's two sides.
     - The message model splits a core reset into assertion, the core side
       taking it and the fabric side's release, and a kept mutant releases
       the fabric side early. The models' guide says how the model checker
       is installed and what the models leave out.
     - ``make model``, ``make -C formal mutants``
     - Pass. No error in any of the four runs (4 min 20 s), and the mutant
       fails on a stale seed record (model run of commit ed285aa).

7. Change Order 1
=================

Change order 1 adds the register PLL_EVENTS (interface specification,
section 6.6) as an ECO on the routed top of release 1.3. The plan of the
change was reviewed before the RTL was written, by working cases through it.
Each finding is listed below with its case, the fix that the specification
and the patches carry, and the run that covers it. The lock_loss run is the
cluster testbench's run of that name on the patched RTL (``make eco1-sim``)
and on the ECO's netlists (the ECO's sign-off, bench and gate-level checks).
The ECO's make targets named in this section are those of release 1.4
(commit ba142e3). The change has since been merged into the RTL and the
testbench, and run ``lock_loss`` is one of the top's sign-off bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - Item
     - Case
     - Fix
     - Covered by
     - Result
   * - C1
     - Lock is low and the event term is true. ``fabric_rst_n`` pulses for
       1 ns, the fabric synchronizer releases after 4 ns, but the relock
       flag is set only at the next ``ref_clk`` edge, 9 ns later. The
       register would leave reset with the capture set and read 0x11. In
       bypass, bypass falling and relock rising at one ``ref_clk`` edge
       could also make a pulse.
     - The term includes the cluster reset and the ``ref_clk`` domain's
       synchronized reset, as the core hold does, and the fabric domain's.
       The capture recovers while the fabric domain is in reset, the
       synchronizer behind it is reset, and the register stays clear until
       the release has reached the ``ref_clk`` domain.
     - lock_loss cases ``reset_in_loss`` and ``reset_in_bypass`` (1 ns
       ``fabric_rst_n`` and ``por_rst_n`` at two ``ref_clk`` phases)
     - Pass. The register reads 0 after each pulse and stays clear.
   * - C2
     - Software reads 0x11, a second loss raises the count to 2 three cycles
       later, and a write of 1 clears both fields, so the second loss leaves
       no sign.
     - A write subtracts its bits [7:4] from loss_count, stopping at 0.
       lock_lost clears on bit 0 only where the count is then 0. An event in
       the write's cycle counts after the subtraction.
     - lock_loss cases ``loss_after_read`` and ``loss_in_write`` (a loss
       swept in 0.75 ns steps across a write's cycle)
     - Pass.
   * - C3
     - The read data select of 0x034 replaces cells of the released read
       data cone, and the frozen check counts a removed start cell.
     - The new read data is ORed in front of the output buffers of
       ``ahb_hrdata`` bits 0 and 4 to 7, and no start cell is removed. Fill
       and decap cells give their sites to the new cells, which the frozen
       check does not compare.
     - Frozen check of the ECO's sign-off
     - Pass (run eco1-3). No start cell moved, removed or resized, 94
       cells added.
   * - C4
     - A divider change relocks, lock returns and falls again before the
       relock ends with lock low, so the hold term rises though the core
       never left reset. One rule counted it and another did not.
     - An event is a rise of the qualified hold term, so a relock that ends
       with lock low counts.
     - lock_loss case ``relock_loss``
     - Pass. Counted once.
   * - C5
     - Lock low 1 ns, high 3 ns, low 1 ns. A capture held until
       ``fabric_clk`` samples it spans several periods, so the count read 1
       or 2 by phase.
     - The specification states the gaps: under one ``fabric_clk`` period
       two holds count once, from five periods on they count twice, and
       between the two either outcome is allowed. The capture is cleared by
       the term and released two fabric edges after it, and a second
       synchronizer takes its output.
     - lock_loss case ``merge`` (0.5, 1.5 and 2.0 ns against 12.5, 15 and
       20 ns, each at three phases)
     - Pass.

The weaknesses of the change that the runs and its testbench found are listed
below. None of them fails a check.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Weakness
     - Effect and reason
   * - X1
     - Five hand-made mutants of the new logic survive the lock_loss run:
       the term without the fabric domain's reset, without the cluster
       reset, without the PLL's enable and without ``test_mode``, and the
       edge register without its reset.
     - None can be caught at the ports. The ``ref_clk`` domain's reset
       always releases after the fabric domain's, both synchronizers clear
       at the same instant, a disabled PLL keeps its relock pending, test
       mode already forces the bypass pin that the term takes, and the
       synchronizer's reset value masks the edge register's. Since release
       1.6 three of them are proved equivalent, the term without the fabric
       domain's reset is caught by lock_loss case ``fabric_clock_stop``, and
       the term without the PLL's enable keeps its reason (section 10,
       item V6).
   * - X2
     - A sixth hand-made mutant survives: the event counted ahead of the
       write's subtraction, with the clear taking precedence.
     - It acts as an event taken one cycle earlier, which the
       specification allows, since the cycle of an event is not fixed
       against a write (section 6.6).
   * - X3
     - The ECO's draw of the sign-off leaves mutants 5, 12 and 18 of all
       modules and 93 and 104 of the control draw alive. None lies in the
       new logic.
     - 12 changes the power-on synchronizer's test-mode pass, 5 a FIFO
       half's reset-done flag and 18 a reset value of the configuration
       copy that the next transfer overwrites; 93 and 104 are the release's
       control survivors. No test was added for them then. Since release
       1.6 mutant 5 is caught by core_reset case ``test_mode_resets``, and
       12, 18, 93 and 104 keep their reasons (section 10, items V2 to V5).
   * - X4
     - The capture's two flip-flops are off the chains.
     - A capture can neither set nor observe them, and the term's cone is
       tested only through the capture's clear.
   * - X5
     - The assertions of the capture and its crossing are bound into the
       RTL, and the sign-off's gate-level runs do not read them.
     - The netlists are judged by the lock_loss run's register reads
       alone. Two hand-made mutants pass those reads and are caught only by
       the assertions: a capture released one edge after the term falls,
       and a synchronizer of one stage.
   * - X7
     - A hand-made mutant that also decoded the PLL_EVENTS write at another
       register's address survived the first form of the lock_loss run,
       which wrote other registers only while the count was 0.
     - Closed. The case ``other_writes`` writes every other writable
       register with bits [7:4] and [0] set while the count is 2, and the
       mutant fails at 0x014, 0x028 and 0x02C.
   * - X6
     - The cluster testbench stalls at power-up when it is run in four
       states, with STATUS unknown. Its ``basic`` run does the same on the
       RTL of release 1.3.
     - The testbench runs in two states, as the sign-off runs it. The
       four-state checks of both levels are the own ``make own-fourstate``
       and ``make eco1-own``, which pass.

8. Sample Preload
=================

Run throughput-1 found that the cluster workload loses about seven issue
slots for each compulsory sample miss, since six contexts exactly fill the
six-stage loop and a context waits 30 cycles for its fill in the cluster.
The change loads a sample table that fits the sample cache (255 ranks or
fewer) whole after each clear, by fills that no context waits for
(specification, section 3.4). It was reviewed before its RTL was committed, by
working the cases below through the cache fill unit and by running the first
forms of the RTL on the existing runs. Each case is listed with the fix that
the specification and the RTL carry and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - Item
     - Case
     - Fix
     - Covered by
     - Result
   * - P1
     - The preload starts at the clear that follows reset and sends a
       request before any read was taken, which the cluster testbench fails
       at the memory port.
     - The preload is armed by the clear and starts at the first miss in S4,
       which needs a read.
     - Every cluster run, whose port monitor fails a request before the
       first read
     - Pass.
   * - P2
     - A first form requested every rank without looking at the cache.
       Every lane run failed on a request for a sample that was filled and
       not replaced since.
     - A rank's index is read in a cycle in which S1 issues nothing and
       holds nothing, and its valid bit is checked a cycle later. A rank
       that the cache holds, or whose index an entry fetches, is skipped.
     - Every lane run, whose port monitor fails a second request for a held
       beat
     - Pass.
   * - P3
     - A probe read meets an issued pass, a fill write or the clear on the
       single port of the sample cache, and a pass reads the wrong sample.
     - The probe reads only with no context ready and S1 not held. Its index
       is ORed into the issued address, which is zero without a grant.
     - Every lane and cluster run, which compare each record with the
       reference model's
     - Pass.
   * - P4
     - Preload entries take the entries that misses and the holder of the
       protection need, so a step waits longer than the protection allows.
     - A preload takes an entry only in a cycle without a miss in S4, while
       two more entries stay free and no holder keeps a freed entry, and its
       requests go after every miss's.
     - Pipeline model with the preload (Miss and Fill Protocol Models,
       sections 1.2 and 1.5). The lane runs that bound a step's wait use
       tables of 511 and 4,063 ranks, where the preload is off.
     - Pass. Run ``pipeline_preload`` (five entries, a table that fits)
       finds no violation, and the holder's step retires within 43 cycles
       there, against 44 with the preload off. A miss that finds every entry
       busy is not reached at that size. Run ``pipeline_preload_full``
       (three contexts, three entries) reaches it, with a preload fill in
       flight, and finds no violation, and the holder's step retires within
       66 cycles there, with the preload on or off. Only a context other
       than the holder finds every entry busy in that run, so the preload's
       wait for a kept entry is still not modeled. Lane run ``preload``
       (release 1.6) bounds every step's wait with the preload on and
       reaches all eight entries busy at once (item X8).
   * - P5
     - A preload request is still outstanding when the lane goes idle, and a
       lane reset or a clear follows. A first form failed run
       ``holder_release``: the fill came back after the reset and its sample
       was written, and the next request for it was a second request for a
       held beat.
     - The preload runs only while the lane holds a read, and the lane is
       not idle while a preload entry is busy, so a lane is idle, cleared or
       reset between cases only with no preload fill outstanding.
     - Lane runs ``basic``, ``reset`` and ``enable_clear``, cluster runs
       ``reindex``, ``core_reset`` and ``por_reset``
     - Pass.
   * - P6
     - A new configuration changes the table, and the preload goes on with
       the old count or position.
     - The clear that follows a configuration change restarts the preload
       at rank 1 and judges the new table's size when it starts.
     - Lane run ``enable_clear``, cluster run ``reindex``
     - Pass.
   * - P7
     - With a larger table, preloaded ranks share cache indices with the
       ranks that searches use and evict them. A first form that preloaded
       evenly spaced ranks of any table failed ``holder_order`` and
       ``holder_replay`` (item P8).
     - A table of more than 255 ranks is not preloaded.
     - Lane runs ``alias``, ``starvation`` and ``holder_*`` (511 to 4,063
       ranks)
     - Pass.
   * - P8
     - The lane testbench reads a sample request for a rank that exactly one
       step still needs as that step's start. A preload request for such a
       rank marks the step as started before its read reaches it, and the
       step's time runs from there (85,266 cycles for one step in the first
       form of P7).
     - None in the RTL. The holder runs use tables that are not preloaded.
     - Listed as weakness X8; lane run ``preload`` since release 1.6
     - Closed by run ``preload`` (section 10, X8).
   * - P9
     - A lane's idle flag now waits for the preload's outstanding fills, up
       to one fill latency after the last read. The configuration transfer
       waits for every lane to be idle, and STATUS shows the lanes busy for
       that long.
     - None needed. The flag still falls only with no read and no fill
       outstanding.
     - Cluster runs ``reindex``, ``basic`` and ``ahb``, lane run
       ``enable_clear``
     - Pass.
   * - P10
     - Each preloaded rank's fill holds S1 for a cycle, 255 for each lane and
       clear, mostly while the caches warm.
     - None needed. The hold replaces a miss that would cost about seven
       slots.
     - Cluster run ``workload`` and ``make own-throughput`` (seeds 1 to 40)
     - Pass (run throughput-2).

The weaknesses below were kept open with the others until release 1.6,
which closed both (section 10).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Weakness
     - Reason
   * - X8
     - The lane testbench's step tracking takes any sample request as a
       step's progress, so its bound on a step cannot be judged with the
       preload on.
     - The testbench is locked for this release. The holder runs use
       tables of more than 255 ranks, which are not preloaded. Closed in
       release 1.6 by lane run ``preload`` (section 10).
   * - X9
     - Mutant 8 of the top's draw over all modules survives on the RTL of
       change 7 (run top-signoff-7), though the same draw caught it on the
       RTL before: ``~record_valid`` stuck at 1 in the result collection's
       grant, so a lane is granted while the record register still waits for
       the seed output FIFO, and a record can be overwritten.
     - The preload moves the lanes' timing, and no run now meets a full FIFO
       at the cycle of such a grant. The draw reads 26 of 30 against its bar
       of 26 where the sign-off's proof of mutant 20 ends within its
       processor-time limit (run release-8), and 25 of 30 where it does not
       (a CI run of commit c131251); the pending list held that draw open
       by a 'tool:' row. Closed in release 1.6 by reseed case
       ``stalled_output``, which stalls the seed output while several lanes
       end searches at once and catches the mutant (section 10, item V1).

9. Review of Release 1.5
========================

The plan of release 1.5 was reviewed before the work began. Each finding is
listed below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Item
     - Case
     - Fix
     - Covered by
   * - T1
     - The testbench is locked, and the top's draw catches 27 of 30 against
       26, so two survivors in new logic would fail the release with no test
       to add.
     - The preload is exercised by the existing runs. A survivor or a case
       that no run covers is listed in ``signoff/pending``, and its test
       comes with the next release.
     - The mutant draws of both levels' sign-off on the respin, and the
       pending list at release
   * - T2
     - More contexts cannot help and break the size bars.
     - The context count stays at twelve entries with six active. The fix
       works on the misses instead.
     - The lane's size and die area in its sign-off run
   * - T3
     - Release 1.4's commit fails the new lock.
     - The merge, the ECO's removal and the CI change land in one commit,
       and the README says so beside release 1.4's results.
     - The lock check of CI on that commit
   * - T4
     - A locked pending row ``*`` might open nothing.
     - No change. The lock check passes a project list with any row.
     - ``signoff lock``
   * - T5
     - The cell counts had no bound.
     - The lane is held to 26,250 cells and the top to 23,000 by ``make
       own-targets``.
     - ``make own-targets`` at release

10. Review of Release 1.6
=========================

Release 1.5 met every target, but several of its function checks rested on
reasons where tests could stand, and the top's draw over all modules met its
bar only where the sign-off's proof of mutant 20 ended within its limit. The
plan of release 1.6 was reviewed before the work began. Its findings U1 to U5
are listed first, with the fix and the run that covers each. The testbench
was open again in this release; the RTL was not changed, since no new test
failed on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Item
     - Case
     - Fix
     - Covered by
   * - U1
     - The cluster bench already has twelve runs, so a thirteenth fails the
       design check, and an extra bench does not count at a release.
     - Every new top case lies inside an existing run other than
       ``workload``: ``stalled_output`` in ``reseed``, ``test_mode_resets``
       in ``core_reset`` and ``fabric_clock_stop`` in ``lock_loss``. The
       lane's one free run holds ``preload``.
     - The twelve cluster runs took 33.6, 34.3 and 34.5 s on an otherwise
       idle machine, against 43.5, 41.9 and 34.9 s for release 1.5's bench
       measured in turn with them, and 37.1 and 32.8 s inside CI's two runs,
       beside its other checks (run top-mutants-2). The lane's twelve runs
       took 6.2 and 8.3 s against 5.6 and 9.5 s for release 1.5's eleven
       (run lane-mutants-1)
   * - U2
     - A new test fails on the RTL, and release 1.5's exact figures cannot
       all be repeated.
     - No new test failed on the RTL, which is unchanged. Both levels were
       built again from it.
     - Run release-9: the lane's and the top's final DEF and netlists equal
       byte for byte those of a build of release 1.5's commit on the same
       machine, and every recorded figure equals release-8's
   * - U3
     - Own proofs of mutants 5, 12 and 18 leave the draw at 26 of 30 with
       mutant 20 undecided, since the sign-off counts only its own proofs.
     - Mutants 8 and 5 are caught by port cases. Mutants 12 and 18 keep
       their reasons (items V3 and V4). The own proof rows run in ``make
       signoff`` and in CI, whose time allows them.
     - The draw reads 28 of 30 where the sign-off proves mutant 20 and 27
       of 30 where it does not, against 26 (runs top-mutants-2 and
       release-9, and CI twice)
   * - U4
     - The protocol model at two contexts cannot reach a miss that finds
       every entry busy with the preload on, and larger forms take too long.
     - Model run ``pipeline_preload_full``: three contexts with fixed reads,
       three entries, one rank that no read uses, two-beat lines, and a
       cover that fails the run when the state is not reached. Its notes
       (Miss and Fill Protocol Models, section 1.5) list what the cut leaves
       out.
     - ``make model``: 6,131,621 states in 70 s, the cover hit 7 times, no
       error; mutant ``preload_reserve_three`` fails the cover
   * - U5
     - The step rate requirement has no index bound, and every figure came
       from a table that the preload serves.
     - The workload's reads run on tables of 256 and 16,000 ranks at the
       lane testbench's fill latency and at the cluster's, and the README's
       throughput row names the sizes.
     - Run throughput-3: 256 ranks meets 0.95, 16,000 ranks misses it (item
       Y1)

The survivors and weaknesses of release 1.5 are listed below with the case,
proof or rule that now answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 26 30 18 20

   * - Item
     - Case
     - Fix, proof or reason
     - Covered by
     - Result
   * - V1
     - Top mutant 8 (item X9): ``~record_valid`` stuck at 1 in the result
       collection's grant, so a lane is granted while the record register
       waits for the seed FIFO.
     - Case ``stalled_output`` holds ``seed_out_ready`` low for 1,000 ns
       while every lane searches, so the FIFO and the record register fill
       and several lanes wait with finished records; 21 and 22 records from
       all eight lanes follow the stall. Every record is checked at the seed
       port against the reference model's.
     - Cluster run ``reseed``
     - Caught from both start states. A first form with a 400 ns stall
       failed the mutant only from the start of all zeros, and the draw's
       repeat from all ones kept it alive (run top-mutants-2).
   * - V2
     - Top mutant 5: the result FIFO's empty flag without the write side's
       up flag (item M4, which today's draw numbers 5).
     - Case ``test_mode_resets`` enters test mode with ``por_rst_n`` low,
       resets the core domain alone and then the fabric domain alone by
       1 ns pulses, and requires ``seed_out_valid`` low throughout. The read
       side then meets a write pointer at zero with its own pointer 41
       records on.
     - Cluster run ``core_reset``
     - Caught: the mutant offers two stale records.
   * - V3
     - Top mutant 12: the reference domain's power-on synchronizer passes
       no reset in test mode (item M9 of section 5, which today's draw
       numbers 12).
     - Kept, with the reason of item M9. ``clock_seen`` is masked by
       ``test_mode`` wherever it is read, and its value after test mode
       counts only if ``test_mode`` falls while ``por_rst_n`` is high, which
       the integration notes forbid (sections 5.2 and 5.3). No legal port
       sequence reaches it, and no rule of the sign-off allows it as a
       survivor; the draw meets its bar without it.
     - None
     - Survives. In that forbidden sequence the design itself holds
       ``mem_rsp_ready`` low until lock (item Y6).
   * - V4
     - Top mutant 17: the fabric side's held lane enables reset with bit 3
       set (item M17, which today's draw numbers 17).
     - Kept, with the reason of item M17: the held copy is loaded in the
       first fabric cycle after every flush, and the core side reads it
       only after that load has crossed. In test mode the fabric domain can
       be flushed alone, and the specification gives no outcome for the
       lanes' enables there. No rule of the sign-off allows it as a
       survivor; the draw meets its bar without it.
     - None
     - Survives.
   * - V5
     - Top mutants 93 and 104 of the control draw: the response port's
       registered ready stuck at 1, and the PLL's held setting following
       the setting in every reference cycle.
     - Kept, with the reasons of items M92 and M103, which RTL change 5
       numbered 93 and 104: ``mem_rsp_ready`` differs only in the first core
       cycle after the power-on release, while every register that a
       response feeds is still held; the PLL keeps the last setting
       written, always inside the core hold that the write starts, and the
       interface specification, section 6.5, gives no cycle for it.
     - None
     - Survive. The control draw reads 18 of 20 against 14.
   * - V6
     - The five hand-made mutants of the lock-loss term (item X1).
     - The edge register without its reset, the term without
       ``cluster_rst_n`` and the term without ``test_mode`` are proved
       equivalent by ``make own-mutant-proofs`` (rows
       ``lock_loss_edge_no_reset``, ``lock_loss_term_no_cluster_reset`` and
       ``lock_loss_term_no_test_mode``). The term without the fabric
       domain's reset is caught by case ``fabric_clock_stop``, which stops
       the fabric clock across a fabric reset while lock falls for 21 ns;
       PLL_EVENTS must stay 0, and the mutant reads 0x11. The term without
       the PLL's enable is kept: a disabled PLL gives no lock (PLL
       contract), so its relock never ends at the ports, and the own proof
       with the lock input free finds it different.
     - Own mutant proofs; cluster run ``lock_loss``
     - Three proved, one caught, one kept with its reason. The mutant
       without the enable was not run again after ``fabric_clock_stop`` was
       added.
   * - V7
     - Lane mutants 11, 17, 18 and 109 (item W4).
     - 11 and 109 are proved equivalent at stages S2 to S6, and 17 at the
       line tag hits that stage S3 takes (row
       ``lane_tag_gate_clock_inverted``; its companion row at the tags' own
       ports finds it different). 18 is the cache clear after reset, which
       the clear on enable always repeats: redundant logic, which the
       sign-off's bars allow for (section 4).
     - Own mutant proofs
     - Three proved, one allowed as redundant logic. The lane draw reads
       27 of 30 and 19 of 20, unchanged.
   * - V8
     - Item X8: no run bounded a step's wait with the preload on.
     - The lane testbench tells preload requests from search requests by
       their ranks and the specification's rules, and marks progress only
       by search requests. Run ``preload`` (``basic`` with 12 contexts and
       fills after 40 to 200 cycles, then ``exact`` with 4) holds every step
       to the bound of the specification, section 3.5, and fails when no
       request is told to be the preload's, when an entry is never busy or
       when the eight entries are never busy at once.
     - Lane run ``preload``
     - Pass: longest step 443 cycles against 39,595 and 69 against 3,979;
       all eight entries busy at once 67 times (1,077 cycles); 143 preload,
       204 search and 152 sample requests that fit both rules. Closed.
   * - V9
     - The step bound left out the preload's beat.
     - The issue wait is now ``5N + 28`` (specification, section 3.5): the
       preload takes an entry only in a cycle in which no context waits, so
       at most one preload beat is among the beats ahead. In the cluster the
       holder's step retires within 11,072 core cycles and every step within
       132,955.
     - Lane run ``preload``
     - Pass.
   * - V10
     - The flat check bounded the sign-off's reference arrival at 2 ps of
       the mean until run top-signoff-7 found 2.2 ps, and the bound was then
       widened to the hold uncertainty (8 ps), which could hide an offset
       of up to 8 ps in the port slacks.
     - Each port group's slacks are charged with the largest offset of its
       clocks' recorded reference arrival from their mean (Own Sign-off
       Checks, section 5).
     - ``make own-flat``
     - Pass, 108 of 108: the scan group reads 2.2 ps less at the slow
       corner (setup +59.3 to +57.1 ps, hold +131.8 to +129.6 ps). The bad
       reference table still fails (11 passed, 20 failed).
   * - V11
     - The 'tool:' row of the top's draw over all modules.
     - With mutants 8 and 5 caught, the draw meets its bar with mutant 20
       undecided, with one catch to spare. The row left the pending list.
     - CI twice on an otherwise idle machine; run release-9
     - Pass (runs top-mutants-2 and release-9).

The weaknesses that this release found or left are listed below. None of them
fails a check.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Weakness
     - Effect and standing
   * - Y1
     - A sample table of 16,000 ranks misses the step rate: 0.1370 steps a
       cycle for the lane at its own fill latency, 0.1005 at the cluster's,
       and 0.0386 at the lowest lane of the cluster (seed 1, a run that
       failed at its watchdog).
     - A miss against the step rate requirement, which has no index bound.
       Cause: capacity and conflict misses of both caches (860 to 888
       sample and 662 to 730 line misses a thousand steps) and, in the
       cluster, the memory port's one request a core cycle, which caps each
       lane near 0.049 at 2.5 fill beats a step. More contexts or a shorter
       fill latency remove only the fill-wait bubbles and bound the lane
       near 0.2; 0.95 needs a different cache organisation, with the samples
       and reference of such a table in far larger memories near the lanes
       or a memory port of many requests a cycle. That is a change of the
       architecture, and none is made (run throughput-3).
   * - Y2
     - At 256 ranks the preload is off and first misses return.
     - The lowest lane still meets 0.95: 0.9628 at the lowest of seeds 1 to
       40 (mean 0.9697), 0.9808 for the lane at the cluster's fill latency.
       A preload of up to 256 ranks, with a ninth bit in its rank counter,
       would cover this table; not made. Sizes from 257 to 15,999 ranks
       were not run, so the size at which a lane falls below 0.95 is not
       known.
   * - Y3
     - Lane run ``preload``'s bound is about 90 times the longest step that
       it measures, and four hand-made copies of the RTL that each break a
       rule of the preload pass it.
     - The run shows that every step retires within the specification's
       bound, not that the preload keeps to its rules. Its progress marks
       are sparse where a sample request fits both rules, and it counts the
       busy entries from the requests at the ports, which undercounts them.
   * - Y4
     - Model run ``pipeline_preload_full`` leaves out the holder's claim on
       the next freed entry and the preload's wait for a kept entry, and
       bounds only the holder's wait.
     - The holder never finds every entry busy in that run. A form of the
       model's memory with two silent cycles failed the hold limit of 71
       cycles; it was not looked into.
   * - Y5
     - The cluster testbench has no setting for its warm-up limit or its
       watchdog, and cannot finish a 16,000-rank run; the lane testbench's
       memory has no port limit.
     - The cluster figure at 16,000 ranks comes from a failed run whose end
       checks did not run, and the lane figures leave the cluster's port
       out.
   * - Y6
     - With ``test_mode`` falling while ``por_rst_n`` is high, which the
       integration notes forbid, the design holds ``mem_rsp_ready`` low
       until lock.
     - No legal sequence reaches it. Listed with mutant 12 (item V3).

11. Reset Edges
===============

Two faults of the top at the edges of its resets were found after release
1.6. Each has cases in existing runs of the cluster testbench that fail on
release 1.6's RTL and pass on the mended RTL, and both mends went into one
layout of the top (run top-signoff-8). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Item
     - Case
     - Fix
     - Covered by
   * - Z1
     - An AHB-Lite address phase that the bus gives behind another slave's
       zero-wait transfer while ``fabric_rst_n`` or ``por_rst_n`` is
       asserted, or at the first or second ``fabric_clk`` edge after the
       release, was forgotten at the register file's synchronous reset, and
       its data phase ended with OKAY: a read returned 0 and a write was
       lost.
     - Every such transfer gets the two-cycle ERROR response and has no
       effect, and ``ahb_hreadyout`` is high while no transfer is in
       progress, in reset too (interface specification, section 6.1).
     - Cluster runs ``fabric_reset`` and ``por_reset``: reads of ID and
       writes of SAMPLE_BASE_LO behind a second slave across 3 and 30 ns
       pulses, at an edge in reset and at edges 1, 2 and 3 after the
       release, each checked for its response and its effect. A monitor of
       every run requires the ERROR's two cycles and the ready slave
   * - Z2
     - A ``por_rst_n`` pulse that ended before the next ``ref_clk`` edge
       cleared the core side's power-on synchronizer for the pulse alone,
       so ``mem_rsp_ready`` rose and fell again at that edge, for about
       100 ns, or until the PLL had relocked to its reset setting.
     - The synchronizer's clear also holds until the reference side's
       power-on synchronizer has released.
     - Cluster run ``por_reset``: pulses of 1 ps, 300 ps and 2 ns between
       two ``ref_clk`` edges, with PLL_CTRL at 0x111 and after a change and
       relock, and a monitor of ``mem_rsp_ready`` at every ``core_clk_out``
       edge through the whole run
   * - Z3
     - A data phase that ends at the first ``fabric_clk`` edge after a
       reset is asserted, with its write overridden by the reset, and
       ``ahb_hrdata`` during an ERROR response, which the interface
       specification does not give.
     - None. The first outcome is stated in section 6.1 of the interface
       specification.
     - Not run
   * - Z4
     - The ``mem_rsp_ready`` monitor watches run ``por_reset`` alone, and
       the ERROR window's monitor is off while ``test_mode`` is high. The
       bound of section 5.2 on the rise is checked only with PLL_CTRL at
       its reset value, where it rose 108.2 to 109.9 ns after the release
       against the bound's 112.9 ns.
     - None
     - Runs ``lock_loss`` and the test-mode cases of ``core_reset`` are not
       watched for these rules
   * - Z5
     - Synthesis builds the test-mode multiplexer of the reference side's
       power-on synchronizer as an OA222 with a consensus term, so
       ``por_rst_n`` reaches ``clock_seen`` in the netlist.
     - The crossing is listed with scheme other and its reason, read from
       the netlist: with ``test_mode`` low the term carries nothing.
     - The sign-off prints the crossing as not verified
