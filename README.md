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

The picture is the routed block of release 1.1 (run `release-1.1`), 278.64 x
185.76 um, with the nine 256x128 memories along the north edge and the 64x64
scratch on the south edge.

## Releases

| release | commit | what it is |
|---|---|---|
| 1.1 | 132ac7c | accurate pivots and a rank floor in the Gram-Schmidt unit; the block laid out again as a drop-in replacement for 1.0; `runs/release-1.1.rst` |
| 1.0 | d862e15 | the first signed-off block; `runs/release-1.0.rst` |

Each release builds from its own commit. Release 1.1 keeps release 1.0's
outline, pins, pin order, supply pins and M7 reservation (`make
check-interface` holds the committed views to release 1.0's), and
`doc/integration.rst` lists what changed for the chip lead.

## Targets and results

Figures come from run `release-1.1` of commit 132ac7c, recorded in
`runs/release-1.1.rst`: a clean clone built by one `make signoff
SIGNOFF_FLAGS=--release` with an empty home folder (synthesis, the flow to
GDS, the views, the sign-off command with its release bars and then every
release check of our own on the same build). Run `record-2` (commit f0dbd06,
which differs only in `runs/signoff.csv`) wrote the record that the release
run compares with, and its figures are equal.

| target | limit | measured (release-1.1) | judged by |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +28.4 ps (func, SS), +266.8 (TT), +342.0 (FF) | sign-off slack |
| hold, every corner, 10 ps uncertainty | >= 0 | func +32.4 (SS), +19.0 (TT), +7.9 ps (FF); shift +29.7, +18.0, +7.9 | sign-off slack |
| scan shift, 100 MHz | >= 0 | setup +553.1 ps (SS) | sign-off slack |
| core insertion delay | <= 350 ps | 328.2 ps (SS, at a memory clock pin), 214.4 (FF) | own check-clocks |
| core skew (flip-flops) | <= 80 ps | 23.9 ps (SS), 22.5 (TT), 23.1 (FF) | own check-clocks |
| port registers to mean arrival | <= 20 ps | -7.2 ps (SS), -5.7 (FF) | own check-clocks, sign-off clocks |
| north and south port registers | within 40 ps | 11.1 ps (SS) | own check-clocks |
| utilization (cells, taps, macros) | 52% | 52.0% | own check-layout |
| outline, fixed at RTL freeze | 3:2, long edges N and S; 51,750 to 51,770 um2 | 278.64 x 185.76 um, 51,760 um2 | sign-off goals, own check-layout |
| SLVT share | <= 25% of cells | 5.8% | own check-layout |
| signal layers, M7 one track in three free | M1 to M7 | no wire or via on 1,451 reserved tracks | own check-layout |
| twin pins | exact offset, layer, width | 75 of 75 | own check-layout, check-array |
| drop-in for release 1.0 | same LEF size, pins, supply pins, M7 tracks, pin order | equal | own check-interface |
| static IR drop | <= 2% per rail | 0.53% (3.73 mV) on VDD and on VSS, at 64.7 mW | sign-off ir, power |
| sustained iteration (18 subbands, N 64, K 4) | <= 400 cycles | 345 at three lanes, 259 at four | bench, own check-throughput |
| full report after last beat | <= 80,000 cycles | 31,866 at three lanes, 23,624 at four | bench, own check-throughput |
| lone subband iteration, four lanes | <= 400 cycles | 384 (471 at three lanes, recorded without a bound) | own check-throughput |
| weakest of four eigenvalues found, 50 draws | 48 at 1/100, 45 at 1/300, cold and warm | 50 and 49, cold and warm (release 1.0: 16 and 3) | own check-range |
| rank-deficient columns flagged | every draw of every control | met but in 12 listed rows (below) | own check-range |
| model arcs and checks against the routed block | within 10 ps | within 0.95 ps at SS, 0.45 at TT, 0.56 at FF | own check-models |
| four copies from the views alone | twins meet, chain meets timing with no skew, bus routes clean | pass; 118.2 ps of inter-copy skew taken (FF) | own check-array |
| DRC | no rule beyond a stock block's | 0 judged markers in 107 of 532 windows; 225 windows over three seeds (runs `drc-seed2`, `drc-seed3`), 0 judged markers | sign-off drc |
| RTL coverage | 90% lines and branches | 98.8% lines, 97.2% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 100% of 30, 95% of 20 | sign-off mutants |
| placed standard cells | about 50,000 (estimate) | 78,770 synthesized, 91,168 placed | synthesis, sign-off placement |
| CI | 20 minutes | 840 s in a fresh clone with an empty home (run `ci-8`, commit 49bcbb8); 955 s and 1,236 s before the bench's change (runs `ci-6`, `ci-7`) | `bash .ci/run` |

## Status

Run `release-1.1` ended in **SIGNOFF PASS** with the release bars (31 checks
passed; frozen, antenna and levels not applicable), including the ten planted
faults of our own checks and the comparison with the record, and every
release check of our own passed on the same build: scan, four-state reset, clocks, layout, throughput, range, models,
column and interface. The block is signed off at release 1.1. `signoff/pending`
is empty.

After the release, commit 49bcbb8 starts each bench test in an initial block
of its own, which cut the bench's simulator build from about 16 minutes to
under 4 and CI to 840 s (run `ci-8`). The bench runs print the same lines as
before; the bench, coverage and mutant figures of run `ci-8` and the
gate-level runs of run `gatesim-2` on the release build equal the release
run's: gatesim 24 of 24 items passed, with the same texts. Nothing else
changed since 132ac7c but documents.

The RTL changed after release 1.0's freeze only in the Gram-Schmidt unit
(inverse square root, factor, Q pass and step program), for the
specification's "Usable eigenvalue range" table and rows E1 to E6 of
`doc/design_review.rst`. LANES stays at three, the count nearest 50,000
cells (`runs/synth_lanes.rst`).

Open, and known weaknesses, found by the model, by probes and by reasoning:

- Twelve rows of the range study miss their target and are listed in
  `make check-range`, which fails if any gets worse: column 3 of the rank-3
  control at an iteration limit of 1 from a cold start is flagged in 41 of
  50 draws (release 1.0: 48); columns 2 and 3 of the rank-2 control in 46 and
  49 (release 1.0: 50 and 49); and the rank-2 control's mean iteration count
  at p = 4 is 3.20 cold and 2.08 warm (release 1.0: 3.02 and 2.00). The
  specification gives the causes and the three attempts made.
- The inverse square root is within 0.5007 LSB of exact, not correctly
  rounded: 456 of its 6,291,456 inputs are not the nearest value
  (`python3 model/evd_model.py isqrt`).
- One mutant of 50 survives: it holds off the reset of a select in the Gram
  unit that every accepted row sets before it is read, and changes no output.
- Hold at FF is +7.9 ps, at a memory write-data input. Flat timing at the
  top can read a few ps worse than the block alone.
- 7,449 hold buffers: the memories' clock pins hang on the tree about when
  the registers are clocked, so their 50 ps input hold falls to buffers.
  `runs/release-1.1.rst` records the baseline for recovering that area.
- The sign-off DRC checks 107 of the die's 532 windows a run; runs
  `drc-seed2` and `drc-seed3` checked two other draws.
- The cell count (78,770 synthesized, 91,168 placed) is far above the
  estimate of 50,000, mostly in the Gram-Schmidt unit.
- The SRAM macros have typical views only, so every figure that involves them
  (memory paths, power, IR drop) is an estimate.
- The new abstract's pin access from a top was tried once, in a scratch run
  of one copy on release 1.0's layout (all 383 signal pins reached from
  outside with 0 router violations); no committed check repeats it.
- The planted reset fault of the open-packet flag is judged by the message
  the four-state reset check prints; a change of that message makes the
  fault test fail, not pass.
- The abstract closes M8 and M9 over the whole block as well as M1 to M6, so
  a top can cross the block on M7 only, on its reserved tracks.

## Building

The required tools are the sign-off command `signoff`, OpenROAD, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: `make ci` in the checkout |
| `make ci` | lock, design, bench, mutants and coverage beside synthesis, layout through placement with its checks, equivalence, early sign-off, the floorplan check, the range study and the interface check |
| `make gds` | synthesis, floorplan, power grid, placement with scan, clock tree, hold, routing, ECO, final database, GDS |
| `make signoff` | `make gds` and the committed views' rebuild, then the whole sign-off run (`SIGNOFF_FLAGS=--release` for a release) and every release check of our own; fails if any fails |
| `make own-checks` | every release check of our own: scan shift, four-state reset, clocks, layout, four-lane throughput, range, models, column and interface |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order under `build/views` |
| `make views-commit` | copies the LEF, Liberty and pin order of a build into `views/` |
| `make check-models` | each Liberty model against the routed block's own timing |
| `make check-throughput` | the bench's workload and lone runs with the block at four lanes |
| `make check-array` | four copies in a column from the committed views alone: twin pins, chain timing, carrier bus route |
| `make check-range` | the model's usable eigenvalue range against the targets, release 1.1 against release 1.0 |
| `make check-interface` | the committed LEF and pin order against release 1.0's interface |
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
| `views/` | LEF abstract, Liberty models and pin order of the release build; release 1.0's interface under `views/reference` |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
