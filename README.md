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

The routed cluster (run top-signoff-1): two rows of four lanes, the spine
between them with the PLL at its west end, and the memory fabric channel
between lanes 1 and 2 reaching the north edge.

## Targets and results

The targets of the requirements are listed below against the latest measured
figures, each with the run that made it (runs/README.rst). Both levels are
signed off: the lane (SIGNOFF PASS, run lane-signoff-1, commit f3ca266) and the
top (SIGNOFF PASS, run top-signoff-1, commit 343dbbe), whose level check read
the lane's run. One own target is missed: the top's cells as placed against
the plan (open in `signoff/pending`).

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Core clock, lane | 850 MHz at SS, 0.63 V, 100 C | +52.0 ps setup, +10.1 ps hold, sign-off, both modes | lane-signoff-1 |
| Core clock, top | 850 MHz at SS | +26.3 ps setup, +13.5 ps hold, sign-off, both modes, lanes by their views | top-signoff-1 |
| Flat timing across levels | met | register paths met in both modes: setup +51 ps, hold +12 ps at FF (view-based +26 and +14 ps) | `make own-flat`, top-signoff-1 |
| Throughput | at least 0.95 steps a cycle, lowest lane | 0.9559 (cluster), 0.988 (lane) | `make sim`, commit 3fd3414 |
| Search step latency | at most 6 cycles | 5 cycles, held by an assertion in every run | `make sim` |
| Lane cells as placed | 25,000 | 25,779 with 12 contexts (24,386 with 11 in a trial) | `make own-targets`, lane-signoff-1, lane-cts-11 |
| Top cells as placed | 15,000 | 24,301, open: a third are scan flip-flops and their inverters, half repeaters on the broadcast buses | top-signoff-1 |
| Lane utilization | 54% | 54.7% | lane-signoff-1 |
| SLVT share | at most 28% of cells | 3.6% lane, 8.6% top | `make own-targets`, lane-signoff-1, top-signoff-1 |
| Plain channels | at most 12 um | 9.94 um | `make own-targets` |
| PLL keep-out and supply | no cells or foreign signal wires in the ring; VDD_PLL apart | met: no cell and no foreign net below M7 in the ring, VDD_PLL on the PLL only | `make own-targets` |
| Static IR drop, lane | at most 0.5% a rail | 0.219% VSS, 0.222% VDD | lane-signoff-1 |
| Static IR drop, top | at most 1.5% a rail | 0.940% VDD, 0.928% VSS, 0.294% VDD_PLL | top-signoff-1 |
| Static IR drop, both levels | at most 2% a rail | 1.162% VDD, 1.147% VSS, 0.294% VDD_PLL | `make own-targets` |
| Port budgets | 765 / 530 / 1,250 ps | met in the top's sign-off timing groups | top-signoff-1 |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 19 of 20, top 26 of 30 and 18 of 20 | lane-signoff-1, top-signoff-1 |
| Coverage | 90% lines and branches | 100% lines, 99.6% and 99.8% branches | `make ci` |
| Sign-off | SIGNOFF PASS at both levels | lane PASS, top PASS | lane-signoff-1, top-signoff-1 |

Figures that involve the SRAMs rest on their typical-only views and are
estimates.

## Status

The RTL is frozen at commit 3fd3414 (the design specification, section 1).
Closed: the specification and interface, the reference model and its cases,
the protocol models, the RTL of both levels, both testbenches, both levels to
GDS with the lane's views and the lanes merged into the top, the whole
sign-off of both levels and the project's own checks. Open items stand in
`signoff/pending` with their figures: the top's cell count against the plan's
15,000. Weaknesses found after freeze, none shown by a failing run, are listed
in the design review table's section 2.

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
| `make cluster-views`, `make handoff` | The cluster's LEF and Liberty a corner; every hand-off view in `build/handoff` |
| `make signoff` | Both levels to GDS, the whole sign-off of each, then the own checks (42 minutes from a clean checkout with `SIGNOFF_JOBS=10`, commit 40e7a0f) |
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
