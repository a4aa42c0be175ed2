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

The picture is the routed block of release 1.2 (run `release-1.2`), 278.64 x
185.76 um, with the nine 256x128 memories along the north edge and the 64x64
scratch on the south edge.

## Releases

| release | commit | what it is |
|---|---|---|
| 1.2 | fd8c400 | the block laid out again as a drop-in replacement for 1.1: the memories clocked ahead of the flip-flops on branches of their own, chains in the clock tree's order, hold repaired with the kit's hold cells; `runs/release-1.2.rst` |
| 1.1 | 132ac7c | accurate pivots and a rank floor in the Gram-Schmidt unit; the block laid out again as a drop-in replacement for 1.0; `runs/release-1.1.rst` |
| 1.0 | d862e15 | the first signed-off block; `runs/release-1.0.rst` |

Each release builds from its own commit. Releases 1.1 and 1.2 keep release
1.0's outline, pins, pin order, supply pins and M7 reservation (`make
check-interface` holds the committed views to release 1.0's), and
`doc/integration.rst` lists what changed for the chip lead. Release 1.2 keeps
release 1.1's RTL, bench, cases and synthesized netlist.

## Targets and results

Figures come from run `release-1.2` of commit fd8c400, recorded in
`runs/release-1.2.rst`: a clean clone built by one `make signoff
SIGNOFF_FLAGS=--release` with an empty home folder (synthesis, the flow to
GDS, the views, the sign-off command with its release bars and then every
release check of our own on the same build). Run `record-3` (the working
build of commit 23cc12e, run `rc-1`) wrote the record that the release run
compares with, and its figures are equal.

| target | limit | measured (release-1.2) | judged by |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup >= +20 ps at SS | setup slack +31.5 ps (func, SS), +270.9 (TT), +337.0 (FF) | sign-off slack |
| hold, every corner, beyond the 10 ps uncertainty | >= +6 ps | func and shift +22.3 (SS), +15.8 (TT), +9.7 ps (FF) | sign-off slack |
| scan shift, 100 MHz | >= 0 | setup +551.2 ps (SS) | sign-off slack |
| hold cells in the routed block | <= 2,500 | 1,096 (release 1.1: 7,449) | own count-hold |
| hold cells ending on memory inputs | 0, or each justified | 0 (release 1.1: 4,615) | own count-hold |
| placed standard cells, without taps | <= 88,000 | 85,104 (release 1.1: 91,168) | sign-off placement, own check-layout |
| power at TT, the bench's workload | lower than 64.70 mW | **missed**: 64.85 mW, of which 15.30 mW in the cells and 49.55 in the memories (below) | sign-off power |
| memory clock pins before the flip-flop mean | each within its window at SS, TT and FF | 101.7 to 158.0 ps (SS), 73.8 to 111.1 (TT), 53.6 to 85.1 (FF), all eleven within | own check-clocks |
| core insertion delay | <= 350 ps | 319.0 ps (SS), 242.2 (TT), 200.3 (FF), at a flip-flop | own check-clocks |
| core skew (flip-flops) | <= 80 ps | 25.9 ps (SS), 23.4 (TT), 22.6 (FF) | own check-clocks |
| port registers to mean arrival | <= 20 ps | +5.5 ps (SS), +4.9 (TT), +5.6 (FF) | own check-clocks, sign-off clocks |
| north and south port registers | within 40 ps | 10.3 ps (SS), 6.9 (TT), 8.8 (FF) | own check-clocks |
| utilization (cells, taps, macros) | as measured, same outline | 50.8% (release 1.1: 52.0%) | own check-layout |
| outline, fixed at RTL freeze | 3:2, long edges N and S; 51,750 to 51,770 um2 | 278.64 x 185.76 um, 51,760 um2 | sign-off goals, own check-layout |
| SLVT share | <= 25% of cells | 4.3% | own check-layout |
| signal layers, M7 one track in three free | M1 to M7 | no wire or via on 1,451 reserved tracks | own check-layout |
| twin pins | exact offset, layer, width | 75 of 75 | own check-layout, check-array |
| drop-in for release 1.0 | same LEF size, pins, supply pins, M7 tracks, pin order | equal | own check-interface |
| pin access from a top | every signal pin reached on its own layer, 0 router violations | 383 of 383, 0 violations | own check-pin-access |
| static IR drop | <= 2% per rail | 0.53% (3.73 mV) on VDD and on VSS | sign-off ir, power |
| sustained iteration (18 subbands, N 64, K 4) | <= 400 cycles | 345 at three lanes, 259 at four | bench, own check-throughput |
| full report after last beat | <= 80,000 cycles | 31,866 at three lanes, 23,624 at four | bench, own check-throughput |
| lone subband iteration, four lanes | <= 400 cycles | 384 (471 at three lanes, recorded without a bound) | own check-throughput |
| weakest of four eigenvalues found, 50 draws | 48 at 1/100, 45 at 1/300, cold and warm | 50 and 49, cold and warm | own check-range |
| rank-deficient columns flagged | every draw of every control | met but in 12 listed rows (below) | own check-range |
| model arcs and checks against the routed block | within 10 ps | within 0.98 ps at SS, 0.80 at TT, 0.63 at FF | own check-models |
| four copies from the views alone | twins meet, chain meets timing with no skew, bus routes clean | pass; 127.8 ps of inter-copy skew taken (FF) | own check-array |
| DRC | no rule beyond a stock block's | 0 judged markers in 107 of 532 windows; 241 windows over four seeds (runs `drc-seed4` to `drc-seed6`), 0 judged markers | sign-off drc |
| RTL coverage | 90% lines and branches | 98.8% lines, 97.2% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 100% of 30, 95% of 20 | sign-off mutants |
| synthesized cells | about 50,000 (estimate) | 78,770 synthesized, 85,104 placed | synthesis, sign-off placement |
| CI | 20 minutes | 713 s in a fresh clone of fd8c400 with an empty home (run `ci-9`) | `bash .ci/run` |

## Status

Run `release-1.2` ended in **SIGNOFF PASS** with the release bars (31 checks
passed; frozen, antenna and levels not applicable), including the thirteen
planted faults of our own checks and the comparison with the record, and
every release check of our own passed on the same build: scan, four-state
reset, clocks with the eleven memory clock windows, layout, throughput,
hold-cell count, range, models, column, interface, pin access and the memory
path report. The block is signed off at release 1.2. Every target of the
release is met but power, which is listed below with its best figure.
`signoff/pending` is empty.

After the release commit, five commits shared code that the release had
written twice (the hold-chain count in `scripts/cell_kinds.py`, the router
log reading of the array and pin access reports, the corner loading of the
clock check and memory path report, a pin lookup of two fault scripts, and
the clock buffers of the tree stage). None changes a result: the reports and
fault messages are unchanged, `make own-checks` passed on the release build,
and the tree stage, rerun from the release's placed database at eight
threads, gave a byte-equal final DEF. `scripts/cell_kinds.py` now prints the
one hold-cell count by end kind instead of release 1.1's older count.

Release 1.2 changed the layout only: the memories' eleven clock pins hang on
branches of their own from a memory root that takes the clock port directly,
while the register tree starts two buffers later, so each memory is clocked
53.6 to 85.1 ps before the flip-flops at FF (specification, "Memory clocks",
which derives each memory's window). The scan chains follow the clock tree's
order, the repairs after the tree work on global routes with estimates that
follow the kit's extraction rules, hold repair alone may use the kit's hold
cells, and the ECO stage takes out hold cells ahead of memory inputs that the
extracted routes show to be needless. Rows G1 to G4 of
`doc/design_review.rst` name the run or check that covers each finding of the
plan's review. The RTL is release 1.1's; LANES stays at three, the count
nearest 50,000 cells (`runs/synth_lanes.rst`).

Open, and known weaknesses, found by the model, by probes and by reasoning:

- Power at TT for the bench's workload is 64.85 mW, 0.15 mW above release
  1.1's 64.70, so the target of lower power is missed. The cells take 15.30
  mW (15.15): the memories' branches add 0.26 mW to the clock network, which
  switches every cycle, while the 6,353 hold cells taken out saved only 0.13
  mW on data paths. Three forms of the branches were compared
  (`runs/release-1.2.rst`, "Power"); each pays for about 950 um of branch
  wire from the root.
- `u_eigbank1`'s offset at FF (53.6 ps) is 6.6 ps above its window's floor,
  the narrowest of the eleven pins; the windows come from this layout's own
  paths and the memories' typical-only views.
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
- Hold at FF is +9.7 ps, on a scan hop in the scheduler. Flat timing at the
  top can read a few ps worse than the block alone.
- The sign-off DRC checks 107 of the die's 532 windows a run; the four runs
  of release 1.2 checked 241, and 291 were not checked.
- The cell count (78,770 synthesized, 85,104 placed) is far above the
  estimate of 50,000, mostly in the Gram-Schmidt unit.
- The SRAM macros have typical views only, so every figure that involves them
  (memory paths and windows, power, IR drop) is an estimate.
- Sign-off's rtl check rests 2,341 of 42,637 compare points on random cycles.
- The planted reset fault of the open-packet flag is judged by the message
  the four-state reset check prints; a change of that message makes the
  fault test fail, not pass.
- The abstract closes M8 and M9 over the whole block as well as M1 to M6, so
  a top can cross the block on M7 only, on its reserved tracks.
- The pin access check routes each pin straight from a port in line with
  it; approaches from an angle are not tried.
- The bench's list of test names is written twice in `tb/evd_tb.sv`, which is
  now locked; a mismatch fails loudly (an unknown test, or the watchdog).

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
| `make own-checks` | every release check of our own: scan shift, four-state reset, clocks with the memory clock windows, layout, four-lane throughput, hold-cell count, range, models, column, interface, pin access and the memory path report |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order under `build/views` |
| `make views-commit` | copies the LEF, Liberty and pin order of a build into `views/` |
| `make check-models` | each Liberty model against the routed block's own timing |
| `make check-throughput` | the bench's workload and lone runs with the block at four lanes |
| `make check-array` | four copies in a column from the committed views alone: twin pins, chain timing, carrier bus route |
| `make check-range` | the model's usable eigenvalue range against the targets, release 1.1 against release 1.0 |
| `make check-interface` | the committed LEF and pin order against release 1.0's interface |
| `make check-pin-access` | one copy of the committed abstract in a top, every signal pin routed from outside on its own layer |
| `make count-hold` | the final layout's hold cells, each chain counted once by the kind of pin it ends on |
| `make report-memory-paths` | each memory's write and read slack and clock offset at SS, TT and FF; `python3 scripts/memory_windows.py` derives the windows from the three reports |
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
