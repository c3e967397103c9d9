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

The routed cluster (run top-signoff-2): two rows of four lanes on a 2:1
outline of 573.696 x 286.848 um, six plain channels of 11.232 um between
them, the spine between the rows with the PLL at its west end, and the memory
fabric wires crossing lane 1 on M7 from the north edge to their port
registers at the top of the spine.

## Targets and results

The targets of the requirements are listed below against the latest measured
figures, each with the run that made it (runs/README.rst). Both levels are
signed off: the lane (SIGNOFF PASS, run lane-signoff-2) and the top (SIGNOFF
PASS, run top-signoff-2, layouts of commit da4afe9), whose level check read
the lane's run. Three own items are open in `signoff/pending`: one foreign net
in a PLL pin slot of the ring, the lane run `holder_order`, and the Liberty
view's port timing against the sign-off.

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Core clock, lane | 850 MHz at SS, 0.63 V, 100 C | +28.7 ps setup, +11.5 ps hold, sign-off, both modes | lane-signoff-2 |
| Core clock, top | 850 MHz at SS | +25.3 ps setup, +3.2 ps hold, sign-off, both modes, lanes by their views | top-signoff-2 |
| Flat timing across levels | met | register paths met in both modes and corners: setup +49.0 ps, hold +3.2 ps; recovery and removal met | `make own-flat`, flat-2 |
| Memory fabric port | 765 ps against `core_clk_out` at its pin | input setup +25.3 ps, output hold +35.9 ps | top-signoff-2 |
| Throughput | at least 0.95 steps a cycle, lowest lane | 0.9589 (cluster), 0.9872 (lane) | `make sim` |
| Search step latency | at most 6 cycles | 5 cycles, held by an assertion in every run | `make sim` |
| Lane cells as placed | 25,000 | 25,999 | `make own-targets`, lane-signoff-2 |
| Top cells as placed | 15,000 (requirements), 23,000 (plan from the breakdown) | 22,631 | `make own-targets`, top-signoff-2 |
| Lane die area | at most 15,250 um2 | 15,078 um2 | lane-signoff-2 |
| Top die area | at most 168,000 um2 | 164,564 um2 | top-signoff-2 |
| Lane utilization | 54% | 54.7% | lane-signoff-2 |
| SLVT share | at most 28% of cells | 3.9% lane, 8.9% top | `make own-targets` |
| Plain channels | at most 12 um | 11.232 um, all six | `make own-targets`, `make cluster-check` |
| PLL keep-out and supply | no cells or foreign signal wires in the ring; VDD_PLL apart | no cells, VDD_PLL apart; open: one foreign net 0.23 um into a pin slot | `make own-targets`, top-signoff-2 |
| Static IR drop, lane | at most 0.5% a rail | 0.220% VDD, 0.217% VSS | lane-signoff-2 |
| Static IR drop, top | at most 1.5% a rail | 1.075% VDD, 1.084% VSS, 0.215% VDD_PLL | top-signoff-2 |
| Static IR drop, both levels | at most 2% a rail | 1.295% VDD, 1.301% VSS, 0.215% VDD_PLL | `make own-targets` |
| Port budgets | 765 / 530 / 1,250 ps | met in the top's sign-off timing groups | top-signoff-2 |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 19 of 20, top 26 of 30 and 17 of 20 | lane-signoff-2, top-signoff-2 |
| Hand-off views | match the sign-off | abstract 15 of 15; timing view 8 groups more than 10 ps off (open) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | lane PASS, top PASS | lane-signoff-2, top-signoff-2 |

Figures that involve the SRAMs rest on their typical-only views and are
estimates.

## Status

The RTL was frozen at commit 3fd3414; three changes followed, each with its
reason in the specification's change list (section 1): the power-on reset in
mid-traffic, the protection holder's request order and replay rule, and the
seed record's reserved fields. Closed: the specification and interface, the
reference model, the protocol models, the RTL of both levels, both
testbenches, both levels to GDS on the 2:1 outline, the whole sign-off of both
levels, flat timing across both, the lane's budget table
(`doc/lane_budgets.rst`) and the hand-off views. Open, in `signoff/pending`
with their figures: a foreign net in a PLL pin slot, the lane run
`holder_order` (a context outside the protection waits longer than the
specification's bound), and the Liberty view's port timing against the
sign-off. Weaknesses are listed in the design review table's section 2.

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
| `make ci` | The test command (run by `.ci/run`): model self-test, function checks with coverage and mutants at both levels, the lane's flow through placement with its checks and equivalence proof, and the early constraint checks of both levels |
| `make sim` | Both testbenches on the RTL, every run |
| `make lane-ci` | Lane synthesis through global placement, checks, equivalence |
| `make lane-final`, `make lane-views` | Lane to GDS and its LEF and Liberty views |
| `make cluster-place`, `make cluster-final` | Top to placement or to GDS, on the lane's views |
| `make own` | The project's own checks: four-state, scan shift, targets, flat timing |
| `make cluster-views`, `make handoff` | The cluster's LEF and Liberty a corner; every hand-off view in `build/handoff` with `MANIFEST.csv` |
| `make handoff-check` | The hand-off views as the chip will use them: timing through the Liberty view, the abstract read back, and both checks on bad inputs |
| `make lane-budgets`, `make records` | The lane's budget table and the run records' tables, from a sign-off run |
| `make signoff` | Both levels to GDS, the whole sign-off of each, then the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make model` | The protocol models, outside CI |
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
