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

The picture is the routed block of release 1.0 (run `release-1.0`), 278.64 x
185.76 um, with the nine 256x128 memories along the north edge and the 64x64
scratch on the south edge.

## Targets and results

Figures come from run `release-1.0` of release commit d862e15, recorded in
`runs/release-1.0.rst`. A clean clone was built by `make signoff` (synthesis,
the flow to GDS and the views) at commit 1246070, and run `record-1` wrote
`runs/signoff.csv` from it with SIGNOFF PASS. The clone then moved to commit
d862e15, which changes no build input, and `make signoff
SIGNOFF_FLAGS=--release` ran the sign-off command with its release bars on
the same build. `make own-checks` (with the throughput check),
`make check-models`, `make views` and `make check-array` then passed on that
build.

| target | limit | measured (release-1.0) | judged by |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +47.3 ps (func, SS), +293.6 (TT), +338.2 (FF) | sign-off slack |
| hold, every corner, 10 ps uncertainty | >= 0 | +20.2 (SS), +11.5 (TT), +4.5 ps (FF), func and shift | sign-off slack |
| scan shift, 100 MHz | >= 0 | setup +596.0 ps (SS), hold as above | sign-off slack |
| core insertion delay | <= 350 ps | 333.9 ps (SS, at a memory clock pin), 214.2 (FF) | own check-clocks |
| core skew (flip-flops) | <= 80 ps | 24.8 ps (SS), 25.9 (FF) | own check-clocks |
| port registers to mean arrival | <= 20 ps | +10.8 ps (SS), +12.1 (FF) | own check-clocks, sign-off clocks |
| north and south port registers | within 40 ps | 9.3 ps (SS) | own check-clocks |
| utilization (cells, taps, macros) | 52% | 50.5% | own check-layout |
| outline, fixed at RTL freeze | 3:2, long edges N and S; 51,750 to 51,770 um2 | 278.64 x 185.76 um, 51,760 um2 | sign-off goals, own check-layout |
| SLVT share | <= 25% of cells | 3.9% | own check-layout |
| signal layers, M7 one track in three free | M1 to M7 | no wire or via on 1,451 reserved tracks | own check-layout |
| twin pins | exact offset, layer, width | 75 of 75 | own check-layout, check-array |
| static IR drop | <= 2% per rail | 0.53% (3.73 mV) on VDD and on VSS, at 64.6 mW | sign-off ir, power |
| sustained iteration (18 subbands, N 64, K 4) | <= 400 cycles | 345 at three lanes, 258 at four | bench, own check-throughput |
| full report after last beat | <= 80,000 cycles | 31,860 at three lanes, 23,618 at four | bench, own check-throughput |
| lone subband iteration, four lanes | <= 400 cycles | 378 (465 at three lanes, recorded without a bound) | own check-throughput |
| model arcs and checks against the routed block | within 10 ps | within 1.01 ps at SS, TT and FF | own check-models |
| four copies from the views alone | twins meet, chain meets timing with no skew, bus routes clean | pass; 119 ps of inter-copy skew taken (FF) | own check-array |
| DRC | no rule beyond a stock block's | 0 judged markers in 107 of 532 windows | sign-off drc |
| RTL coverage | 90% lines and branches | 99.4% lines, 98.2% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7% of 30, 95% of 20 | sign-off mutants |
| placed standard cells | about 50,000 (estimate) | 73,402 synthesized, 85,077 placed | synthesis, sign-off placement |

## Status

The RTL is frozen at commit 747f31d, with three lanes and a die of
278.64 x 185.76 um (51,760 um2). Closed: the full-size RTL, its reference
model and testbench, synthesis, floorplan, power grid, scan, clock tree,
routing, ECO stage, GDS, the hand-off views (committed under `views/` and
rebuilt by every sign-off run) and the four-copy column check. Run `release-1.0`
ended in **SIGNOFF PASS** with the release bars (31 checks passed, including
the seven planted faults of our own checks and the comparison with the
record), and every own check passed on the same build. The block is signed
off at release 1.0.

`signoff/pending` is empty. What was open after run `release1` was closed at
its cause:

- DRC: the 27 markers of `V7.M7.EN.1` came from M7 supply straps that ended on
  an M8 strap's V7 cuts with 4 nm of M7 past them. The straps now run the full
  height (run `grid-2`, `runs/grid-2.rst`).
- Liberty models: the `core_clk` minimum pulse width lay up to 29.9 ps above
  the block's own, because the model writer leaves out the clock
  reconvergence pessimism correction. The view scripts now write those
  entries from the block's own checks, and every entry lies within 1.01 ps.
- Lone-subband iteration: the specification's limit lost its bound at RTL
  freeze, and `make check-throughput` holds the four-lane block to the
  requirement's 400 cycles (378).
- The record: `runs/signoff.csv` holds the figures of run `record-1`.

Known weaknesses, found by the model, by probes and by reasoning:

- A column whose eigenvalue is below about 5% of the dominant one can fall
  under the degenerate floor and is then never found (1% of the dominant: 16
  draws in 50). The specification's "Usable eigenvalue range" gives the
  table, from `python3 model/eig_range.py`.
- The four-state reset check does not see a missing reset on the chain's
  open-packet flag, because the check's north packet clears it before the
  block's own report needs it.
- Two mutants survive of 50, changing no output: a bit of the inverse square
  root's shift that only a degenerate column's zero mantissa uses, and the
  reset of a Gram unit select that every accepted row sets before use.
- Hold at FF is +4.5 ps, at a memory write-data input. Flat timing at the top
  can read a few ps worse than the block alone.
- The worst setup paths (+47.3 ps) run through a chain of about 30 buffers that
  timing repair grew on one select of the covariance store.
- The sign-off DRC checks 107 of the die's 532 windows, as every run does.
- The cell count (73,402 synthesized, 85,077 placed) is far above the
  estimate of 50,000, mostly in the Gram-Schmidt unit.
- The SRAM macros have typical views only, so every figure that involves them
  (memory paths, power, IR drop) is an estimate.
- CI (`bash .ci/run`) passed in 1,553 s in a fresh clone while another flow
  shared the machine (run `ci-3`), over the 20-minute aim.

## Building

The required tools are the sign-off command `signoff`, OpenROAD, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: `make ci` in the checkout |
| `make ci` | lock, design, bench, mutants and coverage beside synthesis, layout through placement with its checks, equivalence, early sign-off and the floorplan check |
| `make gds` | synthesis, floorplan, power grid, placement with scan, clock tree, hold, routing, ECO, final database, GDS |
| `make signoff` | `make gds` and the committed views' rebuild, then the whole sign-off run (`SIGNOFF_FLAGS=--release` for a release) |
| `make own-checks` | scan shift, four-state reset, clock, layout and four-lane throughput checks of our own |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order under `build/views` |
| `make views-commit` | copies the LEF, Liberty and pin order of a build into `views/` |
| `make check-models` | each Liberty model against the routed block's own timing |
| `make check-throughput` | the bench's workload and lone runs with the block at four lanes |
| `make check-array` | four copies in a column from the committed views alone: twin pins, chain timing, carrier bus route |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |
| `python3 model/eig_range.py` | the usable eigenvalue range table of the specification |

`build/` is a scratch folder; nothing in it is committed. The committed
hand-off views are under `views/`.

## Contents

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL, one module per file; simulation models of the two SRAM macros |
| `model/`, `tests/` | bit-exact reference model, case generator and cases; own benches; planted faults for the own checks |
| `tb/` | top-level testbench, its four-lane configuration and the four-copy chain bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/`, `scripts/` | layout scripts by stage, view scripts, and the project's own checks |
| `views/` | LEF abstract, Liberty models and pin order of the release build |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
