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

The routed cluster (run top-route-1): two rows of four lanes, the spine
between them with the PLL at its west end, and the memory fabric channel
between lanes 1 and 2 reaching the north edge.

## Targets and results

The targets of the requirements are listed below against the latest measured
figures, each with the run that made it (runs/README.rst). The design is **not
signed off**. The lane's last whole sign-off passes every check but the mutant
bar (25 of 30, open) and the record, which was renewed; the top has had no
whole sign-off run, and its DRC deck was run on a part of the die only.

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Core clock, lane | 850 MHz at SS, 0.63 V, 100 C | +52.0 ps setup, +10.1 ps hold, sign-off, both modes | lane-route-3 |
| Core clock, top | 850 MHz at SS | +51.7 ps setup, +10.5 ps hold, sign-off, both modes, lanes by their views | top-route-2 |
| Flat timing across levels | met | register paths met, worst hold +8 ps at FF, on the flow's netlists (trial) | `make own-flat` |
| Throughput | at least 0.95 steps a cycle, lowest lane | 0.9559 (cluster), 0.988 (lane) | `make sim`, commit 3fd3414 |
| Search step latency | at most 6 cycles | 5 cycles, held by an assertion in every run | `make sim` |
| Lane cells as placed | 25,000 | 25,630 with 12 contexts (24,386 with 11 in a trial) | lane-route-2, lane-cts-11 |
| Top cells as placed | 15,000 | 24,427, open: a third are scan flip-flops and their inverters, half repeaters on the broadcast buses | top-route-2 |
| Lane utilization | 54% | 54.7% | lane-route-2 |
| SLVT share | at most 28% of cells | 1.3% lane, 7.1% top | lane-route-2, top-route-2 |
| Plain channels | at most 12 um | 9.94 um | `make own-targets` |
| PLL keep-out and supply | no cells or foreign signal wires in the ring; VDD_PLL apart | met on the layout of top-decks-1 | `make own-targets` |
| Static IR drop, lane | at most 0.5% a rail | 0.242% VSS, 0.222% VDD | lane-route-2 |
| Static IR drop, top and sum | 1.5% top, 2% in all | about 0.95% in all from a partial top run (estimate); no whole top run | `make own-targets` |
| Port budgets | 765 / 530 / 1,250 ps | met in the top's sign-off timing groups | top-route-2 |
| Mutants | 26 of 30 and 14 of 20 | lane 25 of 30 (open), top 26 of 30 and 18 of 20 | `make ci` |
| Coverage | 90% lines and branches | 100% lines, 99.6% and 99.8% branches | `make ci` |
| Sign-off | SIGNOFF PASS at both levels | lane open (mutants); top not run whole | signoff/pending |

Figures that involve the SRAMs rest on their typical-only views and are
estimates.

## Status

Closed: the specification and interface, the reference model and its cases,
the protocol models, the RTL of both levels, both testbenches, the lane's
flow to GDS and views, the top's flow to GDS with the lanes merged, and the
project's own checks. Open items stand in `signoff/pending` with their
figures: the lane's mutant bar, the top's cell count, the IR sum and the flat
timing, which need a whole top sign-off run. RTL freeze is not declared yet.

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
