# Lovell-SMEM seeding cluster

The SMEM seeding cluster finds exact-match seeds of short DNA reads against a
reference genome, for a short-read mapping accelerator on ASAP7 at 850 MHz.
Reads arrive on a 128-bit stream, each read is binary-searched in a sampled
suffix array by one of eight lane partitions (`smem_lane`, hardened once and
placed eight times, five SRAMs each), and seed records leave on a second
128-bit stream. The top (`smem_cluster`) holds read dispatch, miss arbitration
with tagged fill return, result collection, AHB-Lite registers and the control
of the PLL, which is integrated as a black box.

![Routed cluster](runs/smem_cluster/routed.png)

The routed cluster (run top-signoff-8): two rows of four lanes on a 2:1
outline of 573.696 x 286.848 um, six plain channels of 11.232 um between
them, the spine between the rows with the PLL at its west end, and the memory
fabric wires crossing lane 1 on M7 from the north edge to their port
registers at the top of the spine.

## Targets and results

The targets of the requirements are listed below against the latest measured
figures, each with the run that made it (runs/README.rst). The top was laid
out again from RTL with the mends at its reset edges (interface
specification, sections 6.1 and 7.4) and gave SIGNOFF PASS in both modes
(run top-signoff-8, on the lane of run lane-signoff-4, which the same build
rebuilt with every figure equal). Every own check and the hand-off check
passed on it. Release 1.6 (commit d89f972, tag `v1.6`, run release-9) is the
last release, with the RTL before those mends.

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Core clock, lane | 850 MHz at SS, 0.63 V, 100 C; setup at least +20 ps, hold at least +10 ps | +32.0 ps setup, +11.0 ps hold, sign-off, both modes | lane-signoff-4 |
| Core clock, top | 850 MHz at SS; setup at least +20 ps, hold at least +10 ps | +24.9 ps setup (`mem_req_ready`), +17.8 ps hold, sign-off, both modes, lanes by their views | top-signoff-8 |
| Flat timing across levels | met | 108 of 108 items: register and port paths met in both modes and corners with no credit of the script's own, setup +33.3 ps (ports +24.5 ps), hold +13.2 ps (ports +19.1 ps); recovery and removal met; each port group charged with its reference register's offset from the mean clock arrival (0.1 ps at most) | `make own-flat`, top-signoff-8 |
| Memory fabric port | 765 ps against `core_clk_out` at its pin | input setup +24.9 ps (`mem_req_ready`), output setup +112.8 ps at SS and hold +45.7 ps at FF | top-signoff-8 |
| Throughput | at least 0.95 steps a cycle, lowest lane, on every seed of 1 to 40; the lane no lower than 0.9878 | on the workload's sample table of 255 ranks: 0.9873 (sign-off bench), 0.9829 at the lowest seed (seed 32, mean 0.9876), 0.9938 (lane) | `make own-throughput`, top-signoff-8, lane-signoff-4 |
| Throughput beyond the preload | at least 0.95 steps a cycle, lowest lane, with no bound on the index | 256 ranks: 0.9628 at the lowest of seeds 1 to 40 (mean 0.9697), 0.9808 (lane at the cluster's fill latency). 16,000 ranks: **missed**, 0.1005 (lane at the cluster's fill latency) and 0.0386 (cluster, seed 1, a run that failed at its watchdog), by capacity and conflict misses and the shared memory port | `make throughput-index`, throughput-3 |
| Search step latency | at most 6 cycles | 5 cycles, held by an assertion in every run | `make sim` |
| Lane cells as placed | 25,000, at most 26,250 | 25,905 | `make own-targets`, lane-signoff-4 |
| Top cells as placed | 15,000 (requirements), at most 23,000 (specification) | 22,306 | `make own-targets`, top-signoff-8 |
| Lane die area | at most 15,250 um2 | 15,078 um2 | lane-signoff-3 |
| Top die area | at most 168,000 um2 | 164,564 um2 | top-signoff-3 |
| Lane utilization | 54% | 55.0% | `make own-targets`, lane-signoff-4 |
| SLVT share | at most 28% of cells | 2.1% lane, 7.5% top | `make own-targets`, top-signoff-8 |
| Plain channels | at most 12 um | 11.232 um, all six | `make own-targets`, `make cluster-check` |
| PLL keep-out and supply | no cells or foreign signal wires in the ring; VDD_PLL apart | no cells, no foreign wire below M7, the PLL's own wires on M4 and M5 in their corridors, VDD_PLL apart | `make own-targets`, top-signoff-3 |
| Static IR drop, lane | at most 0.5% a rail | 0.256% VDD, 0.217% VSS | lane-signoff-4 |
| Static IR drop, top | at most 1.5% a rail | 1.075% VDD, 1.084% VSS, 0.214% VDD_PLL | top-signoff-8 |
| Static IR drop, both levels | at most 2% a rail | 1.331% VDD, 1.301% VSS, 0.214% VDD_PLL | `make own-targets`, top-signoff-8 |
| Port budgets | 765 / 530 / 1,250 ps | met in the top's sign-off timing groups | top-signoff-8 |
| Power of the top's workload | at most 5% over release 1.4's 234.21 mW | 234.22 mW | top-signoff-8 |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 19 of 20; top 28 of 30, mutant 20 proved equivalent by the sign-off, and 18 of 20 | top-signoff-8, lane-mutants-1 |
| Hand-off views | match the sign-off | every port group between 4.8 ps better and 7.1 ps worse, against 10 ps better and 20 ps worse (29 pass, 0 fail, 4 open: the memory port at both corners by the constraints, the seeds' input hold with no sign-off figure); inputs outside the memory port 2.3 fF at most but `fabric_clk` (6.2 fF); abstract 15 pass, 1 open (the SRAMs' empty cells) | `make handoff-check`, top-signoff-8 |
| Sign-off | SIGNOFF PASS at both levels | lane PASS (lane-signoff-4, rebuilt in top-signoff-8); top PASS, nothing pending | top-signoff-8 |

Figures that involve the SRAMs rest on their typical-only views and are
estimates.

## Status

Change order 1 adds the register PLL_EVENTS (interface specification,
section 6.6), which counts each hold of the core domain by a loss of PLL
lock. Release 1.4 made it as an ECO on the routed top of release 1.3; it is
now merged into the RTL and the testbench, the sign-off bench runs
`lock_loss`, and `make signoff` builds and signs off the lane and the top
from RTL. The ECO's scripts, patches and sign-off configuration stay at
commit ba142e3 (release 1.4) and are no longer on main.

Each lane loads a sample table that fits its sample cache (255 ranks or
fewer) whole after each clear of its caches, by fills that no context waits
for (specification, section 3.4). Compulsory sample misses had cost the
cluster workload about seven issue slots each (run throughput-1), and every
seed of 1 to 40 now gives 0.95 steps a cycle or more at its lowest lane (run
throughput-2), which `make own-throughput` checks in `make signoff`. The
route stage of the top trims the hold buffers of the memory request outputs
by a scripted ECO before fill (`flow/smem_cluster/port_eco.tcl`, run
top-signoff-7).

The RTL was frozen at commit 3fd3414; eight changes followed, each with its
reason in the specification's change list (section 1): the power-on reset in
mid-traffic, the protection holder's request order and replay rule, the seed
record's reserved fields, the handover mark of every miss outside the
protection, the release of a core reset's fabric side after two core
clock edges, PLL_EVENTS, the sample preload, and the reset edges. The last
answers an AHB-Lite transfer whose address phase falls in the fabric domain's
reset with ERROR, where it had been completed with OKAY and no effect, and
holds the core side's power-on synchronizer until the reference side's has
released, so `mem_rsp_ready` rises once after a short `por_rst_n` pulse
(interface specification, sections 6.1 and 5.2; run top-signoff-8). Closed: the specification and interface, the reference model, the
protocol models, the RTL of both levels, both testbenches, both levels to GDS
on the 2:1 outline, the whole sign-off of both levels, flat timing across
both, the lane's budget table (`doc/lane_budgets.rst`), the hand-off views and
their check.

The pending list, `signoff/pending`, is empty. Until release 1.5 it held a
'tool:' row for the top's mutant draw over all modules: the sign-off proves
under a fixed limit of processor time (20 s, and 10 s for its second
engine), and its proof of mutant 20 (the result FIFO's write pointer reset to
1) ends in some runs and not in others, while the draw met its bar of 26
only with that proof. Release 1.6 adds port cases that catch mutants 8 and 5
(run top-mutants-2), so the draw reads 28 of 30 where that proof ends and 27
of 30 where it stops, and its verdict no longer rests on the tool's limit.
The row was removed. CI passed twice in turn on commit d89f972 on a machine
that ran nothing else, with mutant 20 proved equivalent by the sign-off in both. `make own-mutant-proofs`
(Own Sign-off Checks, section 6) still proves mutant 20 equivalent at the
FIFO's ports with each clock free.

Weaknesses, listed with the others in the design review table's sections 2,
10 and 11:

- The step rate misses 0.95 on a sample table of 16,000 ranks: 0.1005
  steps a cycle for a lane at the cluster's fill latency, and 0.0386 at the
  cluster's lowest lane (seed 1, a run that failed at its watchdog). Capacity
  and conflict misses of both caches and the memory port's one request a
  core cycle cause it; more contexts or a shorter fill latency would lift a
  lane only to about 0.2, and 0.95 needs another cache organisation (run
  throughput-3; design review, Y1). At 256 ranks, one past the preload, the
  lowest lane gives 0.9628; sizes between 257 and 15,999 ranks were not run.
- The top's setup margin is 24.9 ps, on `mem_req_ready` into the miss
  arbiter's request register, 4.9 ps over its bar. Its hold margin is
  17.8 ps, on a scan path of the counter snapshot's registers, and the
  lane's 11.0 ps; flat timing reads 13.2 ps inside lane 5 (run
  top-signoff-8).
- Four mutants of the top survive the bench with reasons and no rule of the
  sign-off that allows them: 12 and 17 of the draw over all modules and 93
  and 104 of the control draw. None has a legal port sequence that shows it
  (design review, section 10, V3 to V5). In the sequence that mutant 12
  needs, which the integration notes forbid, the design holds
  `mem_rsp_ready` low until lock (Y6). The hand-made mutant of the
  lock-loss term without the PLL's enable is kept with its reason (V6).
  Lane mutant 18 is redundant logic; lane mutants 11, 17 and 109 are proved
  equivalent by the own mutant proofs.
- Lane run `preload` bounds every step with the preload on, but its bound is
  about 90 times the longest step it measures, and hand-made copies of the
  RTL that break the preload's rules pass it (Y3). The protocol model's run
  `pipeline_preload_full` reaches a miss with every entry busy, but leaves
  out the holder's claim on a freed entry and the preload's wait for a kept
  entry (Y4).
- The Liberty view cannot time the memory port against `core_clk_out`, and
  lumps that port's input nets of up to 155 um into pin capacitances of up
  to 39.0 fF (run top-signoff-8): the chip takes that port from the
  constraints and the interface specification, section 5.4.
- At the reset edges, a data phase that ends at the first `fabric_clk`
  edge of a reset, whose write the reset overrides, is not run. The
  testbench watches `mem_rsp_ready` in run `por_reset` alone and the ERROR
  window outside test mode, and the rise bound of interface section 5.2
  only with PLL_CTRL at its reset value, where it holds by about 3 ns. The
  crossing of `por_rst_n` into `clock_seen`, through a consensus term that
  synthesis builds, rests on its reason (design review, Z3 to Z5).
- The flow's bound on `scan_en` rests on the tester's rule (integration
  notes, section 5.2), which the scan shift simulation asserts, and not on
  a sign-off mode. A capture that pulses both clocks leaves the fabric
  crossings untimed (specification, section 5.3, and W6).

## Release 1.6

Release 1.6 is tagged `v1.6` on commit d89f972. A clean checkout of it gave
SIGNOFF PASS for the lane and the top with the release bars, and every own
check, the seed sweep and the hand-off check passed (run release-9,
runs/release-9.rst; 49 minutes on 4 flow threads and 10 sign-off jobs). The
RTL is release 1.5's, no new test failed on it, and both levels rebuilt byte
for byte with every recorded figure equal.

- Tests where reasons stood (design review, section 10). Cluster cases
  `stalled_output` (in run `reseed`), `test_mode_resets` (in `core_reset`)
  and `fabric_clock_stop` (in `lock_loss`) catch top mutants 8 and 5 and the
  hand-made mutant of the lock-loss term without the fabric domain's reset.
  The top's draw over all modules reads 28 of 30, and 27 where the
  sign-off's proof of mutant 20 stops, so the 'tool:' row left the pending
  list (run top-mutants-2). The cluster bench keeps its twelve runs, which
  took 33.6 to 34.5 s on an idle machine.
- Own proofs: lane mutant 17 at the line tag hits, and three hand-made
  mutants of the lock-loss term at the PLL and reset control, are proved
  equivalent; `make own-mutant-proofs` passes 11 of 11 rows.
- Lane run `preload` tells the preload's requests from search requests and
  holds every step to the bound of the specification, section 3.5, whose
  issue wait now counts one preload beat (`5N + 28`); all eight miss entries
  were busy at once 67 times (run lane-mutants-1). The protocol model's run
  `pipeline_preload_full` reaches a miss that finds every entry busy with a
  preload fill in flight (Miss and Fill Protocol Models, section 1.5).
- The step rate was measured beyond the preload (run throughput-3): 256
  ranks meets 0.95, 16,000 ranks misses it (Status).
- The flat check charges each port group with its reference register's
  offset from the mean clock arrival; the scan group reads 2.2 ps less, and
  108 of 108 items pass.
- CI passed twice in turn on d89f972 on a machine that ran nothing else, in
  481 s and 467 s, and the sign-off proved mutant 20 equivalent in both.

Still open: the 16,000-rank miss of the step rate (Status); four top
survivors and one hand-made mutant kept with reasons that no rule of the
sign-off names; a loose step bound in lane run `preload`; the model's cut;
hold margins of +11.0 ps in the lane and +13.2 ps flat inside lane 6; and
the hand-off check's four open items of release 1.5.

## Release 1.5

Release 1.5 is tagged `v1.5` on commit c131251. A clean checkout of it gave
SIGNOFF PASS for the lane and the top with the release bars, every recorded
figure equal, and every own check, the seed sweep and the hand-off check
passing (run release-8, runs/release-8.rst; 52 minutes on 4 flow threads and
10 sign-off jobs). Both levels were laid out from RTL.

- Change order 1 is merged into the RTL and the testbench, and the sign-off
  bench runs `lock_loss`. The ECO of release 1.4 is no longer on main.
- The cluster workload lost its steps to compulsory sample misses at the
  cluster's fill latency, about seven issue slots each (run throughput-1).
  RTL change 7 preloads a sample table that fits the sample cache after
  each clear (specification, section 3.4; design review, section 8). Every
  seed of 1 to 40 gives 0.9849 steps a cycle or more at its lowest lane
  (mean 0.9878, against 0.9442 and 0.9622 before), the sign-off bench
  0.9878 and the lane workload 0.9938 (runs throughput-2 and release-8).
  `make own-throughput` holds every seed to 0.95 in `make signoff`, and
  fails on release 1.4's RTL.
- Lane: +32.0 ps setup, +11.0 ps hold, 25,905 cells, 28.08 mW. Top: +41.5 ps
  setup, +19.3 ps hold, 22,731 cells, 234.29 mW (0.03% over release 1.4's
  234.21 mW). Flat timing 108 of 108 with no credit of the script's own.
- The top's route stage trims the hold buffers of the memory request
  outputs by a scripted ECO before fill (run top-signoff-6 failed on them
  at -22.5 ps; top-signoff-7 passed).
- CI passed on c131251 in 659 s, run beside the release at a lower
  priority, and failed in a second run on an otherwise idle machine, where
  the sign-off's proof of mutant 20 stopped at its limit (25 of 30 against
  26). The draw is now held open by a 'tool:' row of the pending list (see
  Status), so a release run ends SIGNOFF FAIL whenever that proof stops.
  CI's times are in runs/README.rst, section 3.

Still open: the lane testbench's step tracking does not bound a step's wait
with the preload on (design review, X8); mutant 8 of the top survives since
the preload moved the lanes' timing, and its test waits for the testbench to
be unlocked (X9); the top's draw over all modules stands exactly at its bar
of 26 of 30; the listed survivors have reasons but no tests; the protocol
model does not reach the state with every entry busy; hold margins are
+11.0 ps in the lane and +13.2 ps flat inside lane 6. The hand-off check
has a fourth open item: the seeds' input hold at the fast corner has no
sign-off path to compare with (the view gives +76.2 ps, flat timing
+74.6 ps). `fabric_clk` now shows 13.9 to 14.3 fF at its pin, its tree's
root buffer 82 um away, against 2.3 fF in release 1.3.

## Release 1.4

Release 1.4 is tagged `v1.4` on commit ba142e3. A clean checkout of it gave
SIGNOFF PASS for the lane, the top and the ECO with the release bars, every
recorded figure equal, and every own check and hand-off check passing (run
release-7, runs/release-7.rst). It is release 1.3 with change order 1, the register PLL_EVENTS,
made as an ECO on release 1.3's routed top. `make signoff` rebuilds both
levels of release 1.3 byte for byte, then runs the ECO and signs it off with
its own configuration, whose frozen table holds the release's layout. The
review of the change and its findings C1 to C5 are in the design review
table, section 7, and the ECO's runs are eco1-1 to eco1-3.

- The change: a capture synchronizer on the fabric clock, cleared by the term
  that holds the core for lock, a two-flop synchronizer, and the register
  with its write-back rule (interface specification, section 6.6). Two
  holds less than 2.5 ns apart count once, and 12.5 ns or more apart twice.
- The ECO adds 94 cells (the estimate from the patched RTL's synthesis was
  94), removes, moves and resizes none, and routes 149 nets again. Slack is
  unchanged at +73.2 ps setup and +18.3 ps hold, and the new registers' paths
  have +342.2 ps and +20.7 ps.
- The cluster testbench's new run `lock_loss`, with assertions on the capture
  and its crossing, passes on the patched RTL and on the ECO's netlists, and
  fails on release 1.3.
- Chain 18 holds 1,306 flip-flops, and the capture's two flip-flops stay off
  the chains beside the reset synchronizers.

The first release run, release-6 on commit 62995db, passed every check but
the ECO's record, which lacked one row, and is not tagged.

Still open: the cluster workload gives 0.9574 steps a cycle against 0.95, the
survivors listed in the design review have reasons but no tests, the top's
hold margin is 18.3 ps, and five hand-made mutants of the new logic cannot
be caught at the ports (design review, section 7).

Since change order 1 was merged into the RTL and the testbench of main, the
testbench of later commits is locked with that change's testbench patch
applied. A sign-off of commit ba142e3 now fails its lock check on the six
merged testbench files (`tb/cluster_tb.sv`, `tb/cluster_tb.f`,
`tb/run.sh`, `tb/smem_tb_pkg.sv`, `tb/models/clk_pll_model.sv` and
`tb/assertions/smem_lock_loss_checks.sv`); its other results stand as run
release-7 recorded them. Its ECO scripts are in `eco/` and
`flow/smem_cluster/eco1/` of that commit, and its sign-off configuration is
`signoff/smem_cluster_eco1.toml` there.

## Release 1.3

Release 1.3 is tagged `v1.3` on commit c14e558. A clean checkout of it gave
SIGNOFF PASS at both levels with the release bars, every recorded figure
equal, and every own check and hand-off check passing (run release-5,
runs/release-5.rst). Commit 18b3841, with change 5 on the earlier layout,
was not released, since its hand-off check failed on one group (run
release-4). The changes over release 1.2 are listed below, with the review
behind them in the design review table, section 6.

- RTL change 5: the fabric side of a core reset is released only after two
  core clock edges have seen it, so a reset pulse of any width is taken
  (W9). The cluster run `bypass` resets the core for 1 ns in PLL bypass, and
  fails on the RTL of release 1.2.
- The 51 registers that take `mem_req_ready` are clocked through one more
  buffer, so they capture about 35 ps later, nearer `core_clk_out` at its pin.
  The top's setup rose from +7.7 ps (run top-signoff-4) to +73.2 ps.
- Every input outside the memory fabric port and the clocks has a buffer at
  its pin, and the scan inputs two more behind it. The views no longer lump a
  long net into those pins (22.0 fF at `seed_out_ready` before, 0.8 fF now),
  and the hand-off check passes every group.
- Each PLL input has one buffer after repair, since the wire estimate read
  their hold 27 ps better than the extraction. The top's hold rose from
  +7.7 ps to +18.3 ps.
- The own flat check takes back nothing of its own on the scan inputs, and
  meets every port path (run flat-5).
- The miter of the lane's stages S2 to S6 is kept as rows of `make
  own-mutant-proofs`, which prove lane mutants 11 and 108 equivalent and find
  92 different. The protocol models were run again with the message model's
  core reset split into its ordered steps (Miss and Fill Protocol Models,
  sections 3 and 4).

Still open: the cluster workload gives 0.9574 steps a cycle against 0.95, the
survivors listed in the design review have reasons but no tests, and the top's
hold margin is 18.3 ps.

## Release 1.2

Release 1.2 is tagged `v1.2` on commit 51612e9. A clean checkout of it gave
SIGNOFF PASS at both levels with the release bars, every recorded figure
equal, and every own check and hand-off check passing (run release-3,
runs/release-3.rst). Its changes over release 1.1 are listed below.

- The record checker fails a record from a lane that was disabled from
  before its read was taken, and the cluster run `basic` offers half of its
  reads after a narrower CTRL has been applied. This catches mutant 3, so
  the cluster's draw meets its bar without the sign-off's proof of
  mutant 19. The 'tool:' row is gone from the pending list.
- Every other survivor of both levels' draws is answered by a stated reason
  (design review, sections 4 and 5).
- A new cluster run, `bypass`, takes traffic with the PLL in bypass and
  resets the core domain for 20 ns, the minimum pulse that the interface
  specification, section 7.1, now requires. Shorter pulses in bypass let
  records leave twice (W9), and the RTL does not guard against them.
- The scan shift simulation asserts the tester's rule for `scan_en`, which
  is the reason for the flow's 5,000 ps bound. The integration notes give
  the tester's rules for `scan_en`, `test_mode` and the resets, and the
  specification lists the capture paths that neither sign-off mode times.
- The own flat timing judges the top's port paths flat, against the
  reference registers and clock arrivals that the top's sign-off used (run
  flat-4).

Still open at release 1.2: the minimum reset pulse rests on the specification and not on
the RTL, the top's setup margin is 14.4 ps, the cluster workload gives
0.9574 steps a cycle against 0.95, and the survivors listed in the design
review have reasons but no tests.

## Release 1.1

Release 1.1 is tagged `v1.1` on commit 527c8fe. A clean checkout of it gave
SIGNOFF PASS for the lane and SIGNOFF FAIL for the top with the release bars,
on the mutant draw alone (the 'tool:' row above); every recorded figure came
out equal, and the own checks, the own mutant proof among them, passed (run
release-2, runs/release-2.rst). The top of release 1.1 is therefore not signed
off by the sign-off command. Its changes over release 1.0 are listed below.

- Each PLL pin has a one-track corridor across the 6 um keep-out ring, and
  the rest of the ring's east side is closed: no foreign wire enters the
  ring.
- Every miss of a context outside the protection marks it for the handover,
  and a new holder's entry is requested first, so that every search step has
  a bound (the lane run `holder_order` passes).
- The hand-off views are written from the sign-off's extraction, with a
  clock latency table beside each Liberty view, and the chip's constraints
  apply the cluster's derates: the view check passes every port group.
- The lane's views for the top are written from the lane's sign-off
  extraction.
- The project's own mutant proof stands in where the sign-off's proof stops
  at its limit.

## Release 1.0

Release 1.0 is tagged `v1.0` on commit 2ba0906. A clean checkout of it gave
SIGNOFF PASS at both levels with the release bars (run release-1,
runs/release-1.rst). Its changes over the first signed-off layouts (runs
lane-signoff-1 and top-signoff-1) are listed below.

- The lane is 133.920 x 112.590 um, so that the cluster is a 2:1 outline of
  164,564 um2 with six plain channels of 11.232 um.
- The memory fabric port is timed against `core_clk_out` at its pin.
- `por_rst_n` alone in mid-traffic is safe: the outstanding count stops at
  zero and requests wait for 512 quiet cycles of the response port.
- The protection holder's fill entry is requested first, and the holder
  replays only for the fill it waits for.
- The seed record's reserved fields are formed at the top.
- Hand-off set with a manifest, a check of the views as the chip uses them,
  flat timing in both modes with recovery and removal, the lane's budget table,
  and run records of cells, exceptions and worst paths.

## Build and test

The project needs the installed `signoff` command (the sign-off), the EDA tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 kit in `$PDK_ROOT`. `build/` holds every product.

| Command | What it does |
| --- | --- |
| `make ci` | The test command (run by `.ci/run`): model self-test, function checks with coverage and mutants at both levels, the own mutant proofs, the record generators' self-test, the lane's flow through placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make sim` | Both testbenches on the RTL, every run |
| `make lane-ci` | Lane synthesis through global placement, checks, equivalence |
| `make lane-final`, `make lane-views` | Lane to GDS and its LEF and Liberty views |
| `make cluster-place`, `make cluster-final` | Top to placement or to GDS, on the lane's views |
| `make own` | The project's own checks: four-state, scan shift, targets, flat timing, mutant proofs, the seed sweep (`make own-throughput`) |
| `make throughput-diagnose` | Each lane's issue cycles by cause, misses and fill latency in the cluster workload's window, seeds 1 to 40 |
| `make throughput-index` | The workload's reads on generated sample tables of other sizes (`THROUGHPUT_INDEX_RANKS`), at the lane's and the cluster's fill latency, outside `make own` |
| `make cluster-views`, `make handoff` | The cluster's LEF and Liberty a corner; every hand-off view in `build/handoff` with `MANIFEST.csv` |
| `make handoff-check` | The hand-off views as the chip will use them: timing through the Liberty view, the abstract read back, and both checks on bad inputs |
| `make lane-budgets`, `make records` | The lane's budget table and the run records' tables, from a sign-off run |
| `make signoff` | Both levels to GDS, the whole sign-off of each, the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make model` | The protocol models, outside CI; needs the model checker of Debian's package `rumur` |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

## Documents

- `doc/specification.rst`: the design, the search algorithm, the lane and the
  top, clocks, resets and modes.
- `doc/interface.rst`: ports, formats, registers, resets and their outcomes.
- `doc/design_review.rst`: the findings of the plan's reviews and the test or
  run that covers each.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/README.rst`: the layout runs and their records.
- `formal/README.rst`: the protocol models and their results.
- `scripts/own/README.rst`: the project's own checks.
