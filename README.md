# Oyapock-EVD

Oyapock-EVD is the subband covariance and eigenvector engine of a 5G handset
modem, hardened as an arrayable ASAP7 macro at 1.0 GHz. For every CSI report
it builds the 16-port channel covariance of up to 18 subbands and finds its
dominant eigenvectors by block power iteration with Gram-Schmidt
orthonormalization. The modem arrays four copies in a north-south column, one
per component carrier, chained by a report port that enters north and leaves
south. The block is flat (`evd`), with three multiply-accumulate lanes and ten
SRAM macros.

![Routed layout of evd](doc/evd_routed.png)

The picture is the routed block of run `release1` (commit 7e886af), 278.64 x
185.76 um, with the nine 256x128 memories along the north edge and the 64x64
scratch on the south edge.

## Targets and results

Figures come from run `release1`: a clean checkout of commit 7e886af built by
`make signoff` (synthesis to GDS, then the sign-off command), then
`make own-checks`, `make views` and `make check-models` on the same build.
The run is recorded in `runs/release1.rst`.

| target | limit | measured (release1) | judged by |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +32.8 ps (func, SS) | sign-off slack |
| hold, every corner, 10 ps uncertainty | >= 0 | +27.0 (SS), +18.3 (TT), +9.1 ps (FF) | sign-off slack |
| scan shift, 100 MHz | >= 0 | met in shift at SS, TT and FF | sign-off slack |
| core insertion delay | <= 350 ps | 333.7 ps (SS, memory clock pin), 216.7 (FF) | own check-clocks |
| core skew (flip-flops) | <= 80 ps | 25.3 ps (SS), 22.2 (FF) | own check-clocks |
| port registers to mean arrival | <= 20 ps | +10.7 ps (SS) | own check-clocks, sign-off clocks |
| north and south port registers | within 40 ps | 8.3 ps (SS) | own check-clocks |
| utilization (cells, taps, macros) | 52% | 51.8% | own check-layout |
| outline | 3:2, long edges N and S | 278.64 x 185.76 um | own check-layout |
| SLVT share | <= 25% of cells | 2.0% | own check-layout |
| signal layers, M7 one track in three free | M1 to M7 | no wire or via on 1,451 reserved tracks | own check-layout |
| twin pins | exact offset, layer, width | 75 of 75 | own check-layout |
| static IR drop | <= 2% per rail | 0.53% on VDD and on VSS, at 64.8 mW | sign-off ir, power |
| sustained iteration (18 subbands, N 64, K 4) | <= 400 cycles | 345 | bench, goals |
| full report after last beat | <= 80,000 cycles | 31,860 | bench, goals |
| lone subband iteration | <= 400 cycles | 465 at three lanes, 378 at four | bench, goals (open) |
| model arcs against the routed block | within 10 ps | all but core_clk pulse width (up to 29.9 ps) | own check-models (open) |
| DRC | no rule beyond a stock block's | 27 markers of V7.M7.EN.1 at the south edge | sign-off drc (open) |
| RTL coverage | 90% lines and branches | 99.4% lines, 98.1% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95%; 96.7%, 95% with the tests of commit 3c15294 (run mutants-2) | sign-off mutants |
| placed standard cells | about 50,000 (estimate) | 73,402 synthesized, 93,571 placed | synthesis, own check-layout |

## Status

The RTL is frozen at commit 747f31d, with three lanes and a die of
278.64 x 185.76 um (51,760 um2). Closed: the full-size RTL, its reference
model and testbench, synthesis, floorplan, power grid, scan, clock tree,
routing, ECO stage, GDS and the hand-off views. `make signoff` runs from a
clean checkout to the sign-off verdict. In run `release1` every sign-off check
passed but `drc`, `goals` and `record`, and every own check but
`check-models`.

Open, each listed in `signoff/pending` with its figure:

- `evd:goals:bench_lone_iteration_cycles`: 465 cycles against 400. The
  block has three lanes, the accepted value nearest the planned cell count,
  and the requirement states the 400-cycle iteration for four lanes; at four
  lanes the same RTL gives 378. The limit holds the three-lane block to the
  four-lane figure.
- `evd:drc:rule/V7.M7.EN.1`: 27 markers of V7 enclosure on the supply grid's
  first row at the south edge. Commit 02ae158 runs the M7 straps the full height,
  which cleared the markers in a KLayout check of the south-edge strip; the
  whole sign-off DRC has not been rerun.
- `evd:record`: `runs/signoff.csv` holds only the bench figures so far.
- `check-models`: the Liberty models' `core_clk` minimum pulse width is up to
  29.9 ps above the routed block's own at SS, because the model writer leaves
  out the clock reconvergence pessimism correction. Every other arc lies
  within 2.7 ps.

Known weaknesses, found by the model's accuracy check and by reasoning: a
column whose eigenvalue is below about 1% of the dominant one can fall under
the degenerate floor and then restarts from its start vector every iteration,
so it is never found; a write of K while a report runs is not tested; two
mutants survive (a rounding shift that a zero mantissa hides, and a reset of a
Gram accumulator select that every row overwrites before use).

The block is not signed off.

## Building

The required tools are the sign-off command `signoff`, OpenROAD, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: `make ci` in the checkout |
| `make ci` | sources, bench, mutants and coverage, synthesis, layout through placement with its checks, equivalence, early sign-off, floorplan check |
| `make gds` | synthesis, floorplan, power grid, placement with scan, clock tree, hold, routing, ECO, final database, GDS |
| `make signoff` | `make gds`, then the whole sign-off run |
| `make own-checks` | scan shift, four-state reset, clock and layout checks of our own |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order under `build/views` |
| `make check-models` | each Liberty model against the routed block's own timing |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is a scratch folder; nothing in it is committed.

## Contents

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL, one module per file; simulation models of the two SRAM macros |
| `model/`, `tests/` | bit-exact reference model, case generator and cases; own test benches |
| `tb/` | top-level testbench and four-copy chain bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/`, `scripts/` | layout scripts by stage and the project's own checks |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
