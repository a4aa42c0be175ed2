# Oyapock-EVD

Oyapock-EVD is the subband covariance and eigenvector engine of a 5G handset
modem, hardened as an arrayable ASAP7 macro at 1.0 GHz. For every CSI report
it builds the 16-port channel covariance of up to 18 subbands and finds its
dominant eigenvectors by block power iteration with Gram-Schmidt
orthonormalization. The modem arrays four copies in a north-south column, one
per component carrier, chained by a report port that enters north and leaves
south. The block is flat (`evd`), with three multiply-accumulate lanes and ten
SRAM macros. It comes in two speed grades in the same outline and pins: the
1.0 GHz block of release 1.3, and `evd_1100`, the same block closed at 1.1
GHz (release 1.4), which a chip drops into the same slot with a faster
Liberty. Release 1.7 is both grades' hand-off. At 1.0 GHz (`evd_stager`) it
is release 1.6's block, release 1.3's with 92 groups of spare cells on fill,
with the stager's wait for `ce_first` corrected in metal alone on two
spares. At 1.1 GHz (`evd_1100_lkg_stager`) it is release 1.5's block,
release 1.4's with most SLVT cells swapped to LVT, with the same correction
in one new cell.

![Routed layout of evd](doc/evd_routed.png)

The picture is the routed block of release 1.3 (run `release-1.3`), 278.64 x
185.76 um, with the nine 256x128 memories along the north edge and the 64x64
scratch on the south edge. `doc/evd_1100_routed.png` is the 1.1 GHz grade's
(the build that run `release-1.4` signed off); release 1.5 has the same
shapes, since its swaps move no cell and change no wire.

![Release 1.6 with its spare groups](doc/evd_spare_routed.png)

Release 1.6's routed block (run `spare-2`, whose final DEF run
`release-1.6` rebuilt byte for byte), drawn by `make spare-picture`: cells
in tan, memories in blue, signal wires in grey, and each of the 92 spare
groups as a red box 3 um larger than the group. Release 1.7's blocks differ
from releases 1.6 and 1.5 by 71 and 17 um of wire (and one cell at 1.1 GHz),
near x 20 to 30, y 85 to 95 um, too little to show at this scale.

## Releases

| release | commit | what it is |
|---|---|---|
| 1.7 | 86d0b4a | the stager enters its wait for `ce_first` at the edge that judges a report's last beat with the enable clear, so a beat without `ce_first` after a write that cleared the enable on that beat is dropped: `evd_stager` (1.0 GHz), release 1.6 changed in metal alone on two spares, and `evd_1100_lkg_stager` (1.1 GHz), release 1.5 with one new cell on fill; same LEF, pins and SDCs; the test in the bench's protocol run; `runs/release-1.7.rst` |
| 1.6 | e3a5efa | `evd_spare`, the 1.0 GHz grade's spare cells: release 1.3's database with 92 spare cell groups (1,196 cells) on fill, inputs tied, only the tie nets new; same LEF, pins and SDC as release 1.3; a metal-only ECO rehearsed on it; `runs/release-1.6.rst` |
| 1.5 | 9a21e3c | `evd_1100_lkg`, the 1.1 GHz grade's leakage recovery: release 1.4's database with SLVT cells swapped in place to their LVT twins where their paths keep their margin; same LEF, pins and SDC as release 1.4; `runs/release-1.5.rst` |
| 1.4 | 1e2aa37 | a second speed grade, `evd_1100`: release 1.3's block closed at 909 ps, same outline, pins and LEF; `runs/release-1.4.rst` |
| 1.3 | 7e8fdf8 | an ECO on release 1.2's routed database: each memory clock pin gated by its own access enable; `runs/release-1.3.rst` |
| 1.2 | fd8c400 | the block laid out again as a drop-in replacement for 1.1: the memories clocked ahead of the flip-flops on branches of their own, chains in the clock tree's order, hold repaired with the kit's hold cells; `runs/release-1.2.rst` |
| 1.1 | 132ac7c | accurate pivots and a rank floor in the Gram-Schmidt unit; the block laid out again as a drop-in replacement for 1.0; `runs/release-1.1.rst` |
| 1.0 | d862e15 | the first signed-off block; `runs/release-1.0.rst` |

Each release builds from its own commit. Releases 1.1 to 1.3 keep release
1.0's outline, pins, pin order, supply pins and M7 reservation (`make
check-interface` holds the committed views to release 1.0's), and
`doc/integration.rst` lists what changed for the chip lead. Release 1.2 keeps
release 1.1's RTL, bench, cases and synthesized netlist. Release 1.3 keeps
release 1.2's RTL, constraints, layout scripts and synthesis script, which
are locked, so `make gds` still rebuilds release 1.2's final database byte for
byte. The ECO starts from it, with its RTL change as a patch in `eco/`.
Release 1.4 adds the 1.1 GHz grade beside release 1.3, which stays as it
is: release 1.2's RTL synthesized and laid out at 909 ps in the grade's own
build folder by the same locked scripts and settings, then release 1.3's
clock gate ECO on that final database. Since release 1.4 both mode SDCs take
the core period from a grade's file (`constraints/evd_grade_1000.sdc`,
`constraints/evd_grade_1100.sdc`), and release 1.2's netlist and final DEF,
release 1.3's final DEF and both releases' views still rebuild byte for byte.
Releases 1.5, 1.6 and 1.7 are ECOs on the signed-off database before them,
each with its stage in `eco/` or `grade/` and its own sign-off
configuration, so every earlier release still rebuilds.

## Speed grades

| grade | core clock | release | sign-off configuration | hand-off views | status |
|---|---|---|---|---|---|
| 1.0 GHz, `evd_stager` | 1,000 ps | 1.7 (the stager on 1.6's spares), the grade's hand-off | `signoff/evd_stager.toml` | `views/`, with the spares left in `views/evd_spares.txt` | SIGNOFF PASS (run `release-1.7`) |
| 1.0 GHz, `evd_spare` | 1,000 ps | 1.6 (spare cells on 1.3) | `signoff/evd_spare.toml` | `views/release-1.6/` | SIGNOFF PASS (run `release-1.6`) |
| 1.0 GHz | 1,000 ps | 1.3 (ECO on 1.2) | `signoff/evd_eco.toml` (release 1.2: `signoff/evd.toml`) | `views/release-1.3/` (release 1.2: `views/release-1.2/`) | SIGNOFF PASS |
| 1.1 GHz, `evd_1100_lkg_stager` | 909 ps | 1.7 (the stager on 1.5), the grade's hand-off | `signoff/evd_1100_lkg_stager.toml` | `views/evd_1100/` | SIGNOFF PASS (run `release-1.7`) |
| 1.1 GHz, `evd_1100_lkg` | 909 ps | 1.5 (leakage recovery on 1.4) | `signoff/evd_1100_lkg.toml` | `views/release-1.5/` | SIGNOFF PASS |
| 1.1 GHz, `evd_1100` | 909 ps | 1.4 | `signoff/evd_1100.toml` | `views/release-1.4/` | SIGNOFF PASS |

Each grade's views hold its LEF, Liberty at SS, TT and FF, pin order and its
two mode SDCs bound to its period (`evd_func.sdc`, `evd_shift.sdc`). The
grades' LEF and pin order are equal byte for byte. Release 1.5's and 1.7's
bound SDCs at 1.1 GHz are release 1.4's, and release 1.6's and 1.7's LEF,
pin order and bound SDCs at 1.0 GHz are release 1.3's.

## Targets and results

### The stager's wait in both grades (release 1.7)

Figures come from runs `record-10` (`signoff run signoff/evd_stager.toml
--record` on the working build) and `record-11` (the same for
`signoff/evd_1100_lkg_stager.toml`), run on the work tree just before commit
86d0b4a, which adds one fault and the distance check's flag, both **SIGNOFF PASS**
with 31 checks passed, and from each build's own checks, recorded in
`runs/release-1.7.rst`. Run `release-1.7` (a clean clone of commit 86d0b4a,
one `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` with an empty
home folder) rebuilt releases 1.2 to 1.7, every final DEF equal to the
working builds', and ended in **SIGNOFF PASS** with the release bars for all
seven configurations: `evd` (31 passed), `evd_eco`, `evd_1100`,
`evd_1100_lkg`, `evd_spare`, `evd_stager` and `evd_1100_lkg_stager` (32
each; the two new ones with faults 5 of 5 and record 18 of 18 against runs
`record-10` and `record-11`). Every release check of our own passed on the
builds of releases 1.3 to 1.7, each after its byte compare of the committed
views, release 1.4's too, on which run `release-1.6` had stopped. Both grades
of release 1.7 are signed off, and `signoff/pending` is empty. Later commits
change documents, but for commit 90362db, which shares the edit's repeated
steps in one piece of code each; both grades' edited and final DEFs and the
metal trial's came out byte-equal after it, on the working builds (not in a
release run). The CI (`bash .ci/run` in a fresh clone with an empty
home folder) passed in 277 s on commit a53c929 (run `ci-16`), with release
1.7's lock, design and bench at 1.0 GHz and its lock and design at 1.1 GHz.

| target | limit | 1.0 GHz, `evd_stager` | 1.1 GHz, `evd_1100_lkg_stager` | judged by |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,000 ps (the 1.1 GHz grade 909 ps), 30 ps setup and 10 ps hold uncertainty, 5% OCV | 1,000 ps | 909 ps | sign-off sdc, slack |
| setup at SS, `func`; TT, FF | >= 0 (the 1.1 GHz grade's recovery kept +15 ps) | +31.5 ps; +270.5, +337.1 | +15.5 ps; +182.0, +247.5 | sign-off slack |
| scan shift setup at SS | >= 0 | +551.0 ps | +508.7 ps | sign-off slack |
| hold at SS, TT, FF | >= 0 | +18.1, +15.8, +9.7 ps | +21.1, +19.4, +10.5 ps | sign-off slack |
| insertion, skew, north and south port registers | <= 350, 80, 40 ps at every corner | 319.2, 25.8, 10.3 ps | 325.5, 23.5, 6.3 ps | own check-clocks |
| utilization; SLVT share | 52%; <= 25% | 51.1%; 4.3% | 51.4%; 2.2% | own check-layout |
| static IR drop | <= 2% per rail | 0.30% | 0.30% | sign-off ir |
| power at TT, the bench's workload | reported | 37.11 mW (leakage 1.442 mW with the memories' view) | 38.88 mW (1.432 mW) | sign-off power |
| models against the routed block | within 10 ps | 0.99 ps | 0.99 ps | own check-models |
| four-copy column, M7 tracks for the top, twin pins | closes; one in three free; offsets equal | closes at 1,000 ps with 255.2 ps (SS) and 127.8 ps (FF) of skew between copies allowed; 1,451 of 1,451 open | at 909 ps with 207.0 and 115.3 ps; 1,451 of 1,451 | own check-array, check-layout |
| pin access from a top | every signal pin | 383 of 383 | 383 of 383 | own check-pin-access |
| iteration, report at four lanes | 400, 80,000 cycles | 259, 23,624 (lone iteration 384) | 259, 23,624 (384) | own check-throughput |
| cells | about 50,000 (estimate) | 86,303 placed, 1,196 of them spares (2 in use); 78,295 synthesized | 88,713 placed; 81,340 synthesized | own check-layout, sign-off size |
| the ECO against its start | 1.0 GHz metal only | 0 cells added, removed, resized or moved; 6 nets rerouted, 71 um of wire | 1 cell added, 0 removed, resized or moved; 4 nets rerouted, 17 um | sign-off frozen, the router's log |
| equivalence with the mended RTL | proved | passes | passes | sign-off equiv |
| DRC, LVS | 0 judged markers; clean | 0 in 107 windows and on seeds 20 and 22, which hold every changed window; passes | 0 in 107 windows and on seed 22; passes | sign-off drc, lvs |
| bench, coverage, mutants | every run; 90% lines and branches; 26 of 30, 14 of 20 | 12 runs on RTL, 24 gate-level; 98.8% and 97.2%; 100% and 95% | the same at 909 ps | sign-off bench, gatesim, coverage, mutants |
| the new test | fails without the correction | the bench fails on the RTL without it (fault `stager_wait_unmended`) | the same | sign-off faults |

Release 1.7 corrects the stager's wait for `ce_first`
(`eco/stager_wait.patch`). The stager entered the wait only at the edge
after it judged a report's last beat, so a write of `CTRL` that cleared the
enable on the edge that took that beat let a beat without `ce_first` at the
next edge start a report, with `FIRST_MISS` set and the next report framed
one beat off. The bench's protocol run gains trials that clear the enable on
and after a report's last beat (`eco/stager_wait_bench.patch`); on the RTL
without the correction they fail at W = B. At 1.0 GHz the change is a
metal-only ECO on release 1.6's spares (an `AOI22x1` and an `INVx1` of group
058, `eco/stager_wait_edit.txt`), at 1.1 GHz one `AO21x1` placed on fill in
release 1.5's block (`eco/stager_wait_edit_1100.txt`). Only the changed nets
were routed, with every other net held, so every timing, clock and power
figure equals its start's. The Liberty models' port arcs moved by at most
0.8 ps. The mode SDCs' comments name `scan_en` for the clock gates and
`scan_mode` for the reset synchronizers, and every committed bound SDC was
made again from them (commit 79e9215).

### Earlier releases

#### Spare cells in the 1.0 GHz grade `evd_spare` (release 1.6)

Figures come from run `record-9` (`signoff run signoff/evd_spare.toml
--record` on the working build of run `spare-2`, commit 0d4fa88) and from
release 1.6's own checks on that build, recorded in `runs/release-1.6.rst`.
Run `release-1.6` (a clean clone of commit e3a5efa, one `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` with an empty home folder) rebuilt
releases 1.2 to 1.6 byte for byte (`runs/release-1.6.rst`) and ended in
**SIGNOFF PASS** with the release bars for all five configurations: `evd`
(31 passed), `evd_eco` (32), `evd_1100` (32), `evd_1100_lkg` (32) and
`evd_spare` (32 passed; faults 5 of 5, record 18 of 18 against run
`record-9`). Its release checks of our own are a miss: on release 1.4's build they
stopped at check-views, which compared that build with
`views/release-1.3` (the ECO make's committed views were fixed to release
1.3's for every grade; commit c2e4223 makes them follow the grade again),
and releases 1.5's and 1.6's were still running when this was written. On
the working builds that the run rebuilt byte for byte, every release check
passed for releases 1.3 and 1.6. A release run of c2e4223 is still to
run.

Release 1.6 is the 1.0 GHz grade's hand-off. Its spare stage
(`eco/spare.mk`) placed 92 groups of 13 LVT cells on fill in release 1.3's
signed-off final database: one group per 20 um tile with rows, at the legal
empty site nearest the tile's centre and off existing M2 wiring, and two
more where the planned list left a cell over 25 um from a kind. Only fill
and decap gave way, no cell of release 1.3 moved, and the 92 tie nets were
routed alone with every other net held as special wiring, so sign-off
`frozen` finds every layer unchanged but for them, and every timing, clock
and power figure is release 1.3's. A metal-only trial ECO on the spares
(the ID register's low byte 0x31 to 0x32 on one XOR2 spare and three moved
pins, `make metal-trial`) passed frozen with base layers kept, routing,
equiv, lvs, drc, slack and electrical. Rows M1 to M4 of
`doc/design_review.rst` name the run or check that covers each finding of
the plan's review of release 1.6.

Run `release-1.5` (a clean clone of commit 9a21e3c, one `make signoff
SIGNOFF_FLAGS=--release` with an empty home folder) ended in **SIGNOFF
PASS** for all four configurations with the release bars: `evd` (release
1.2's build, 31 passed), `evd_eco` (release 1.3's, 32), `evd_1100`
(release 1.4's, 32) and `evd_1100_lkg` (release 1.5's, 32, faults 6 of 6
and record 18 of 18 against run `record-8`). Every release check of our own
passed on the builds of releases 1.3, 1.4 and 1.5, each after its byte
compare of the committed views. Releases 1.2, 1.3 and 1.4 rebuilt byte for
byte (`runs/release-1.5.rst`), and the locked files are unchanged.

Release 1.5 is the 1.1 GHz grade's hand-off. Its recovery stage swapped
15,046 SLVT cells of release 1.4's signed-off final database, 11 of them
flip-flops, to their LVT twins in place, so the SLVT share fell from 19.2%
to 2.2% and the cells' leakage at TT from 0.285 to 0.143 mW, under the
target of 0.20 mW. Setup at SS is +15.5 ps, just above the recovery's guard
of +15 ps, and nothing moved or was routed again (sign-off `frozen`: 15,046
resized, 0 added, removed or moved, every metal and via layer unchanged).
Rows L1 to L5 of `doc/design_review.rst` name the run or check that covers
each finding of the plan's review of release 1.5.

After release 1.5's commit 9a21e3c, commit 44d2866 makes the grade's
design file a prerequisite of the recovery stage's start extraction, which
`make grade-lkg-gds` from an empty build folder needed (run `lkg-4`: final
DEF equal to the release run's); the other later commits change documents
only. The CI passed in a fresh clone in 289 s on commit 9a21e3c (run
`ci-14`) and in 667 s on commit fe1b9f0 (run `ci-15`).

Run `release-1.4` ended in **SIGNOFF PASS** for all three configurations
with the release bars: `evd` (release 1.2's build), `evd_eco` (release
1.3's) and `evd_1100` (the 1.1 GHz grade), and every release check of our
own passed on release 1.3's build and on the grade's.
All three ended with faults and record passing: `evd_1100`'s figures equal
run `record-6`'s, and release 1.2's and 1.3's builds, netlists and views
came out byte-equal to those of commit 34e66be (`runs/release-1.4.rst`).

The 1.1 GHz grade passed its placement gate at the first attempt: placed at
909 ps with scan flops, clock gates, OCV and uncertainty in, its worst slack
at SS was +44.2 ps at 51.0% utilization (run `gate-1`, `make
grade-placement-gate`), against a bound of -45.45 ps and 52.5%. Its worst
placed paths, in the Q pass's complex multipliers, are about half SLVT
already (14 of 27 cells, 391 of 805 ps). So the grade is built with release
1.2's RTL, settings and hooks unchanged, at the grade's period, and no
pipeline register was added. The placement repair and the routed repair
raised the SLVT share from 3.6% in synthesis to 16.7% placed and 19.2%
routed, under the cap of 25%; the cells' leakage at TT rose from 0.152 to 0.285 mW (run `release-1.4`). The
grade's memory windows come from its own routed memory path reports
(`make grade-windows`), and `u_eigbank1` is 6.4 ps above its floor at FF.
Rows K1 to K5 of `doc/design_review.rst` name the run or check that covers
each finding of the plan's review.

At 1.0 GHz, run `release-1.3` ended in **SIGNOFF PASS** for both
configurations with the release bars: `evd` (release 1.2's build, rebuilt byte for byte) and
`evd_eco` (the ECO's build). Every release check of our own passed on the
ECO's build: scan, four-state reset and four-lane throughput on the patched
RTL, clocks with the eleven memory clock windows, layout, hold-cell count,
range, models, column, interface, pin access, the memory path report and the
gated memory clock check. The block is signed off at release 1.3, and every
target of the release is met. `signoff/pending` is empty.

Release 1.3 is an ECO on release 1.2's routed database. Each SRAM wrapper
puts a clock gate in front of each macro clock pin, enabled by that pin's own
enable (`eco/memory_clock_gates.patch`). On the layout, nine gates take the
place of the nine single-port memories' tap buffers and two take the place of
the scratch's foot buffer, placed on fill next to the cells that they
replace, so no start cell moved. The memory root is swapped in place to its
SLVT twin, because the gates' clock pins load it 4.1 fF more each than the
buffers did, and the two eigenvector banks' enables reach their gates through
a buffer each. `make eco-predict` states the netlist difference and times the
gates on release 1.2's extracted wires before the ECO runs, and the measured
offsets came within 2.5 ps of it at the nine taps. The saving in the memories
is mostly their typical-only view's flat clock energy, which a production
memory does not spend on an edge without an access, so it is an estimate.
The cells save 0.28 mW, all in the memories' clock branches. Rows H1 to H5
and J1 to J4 of `doc/design_review.rst` name the run or check that covers
each finding of the plan's reviews.

After release 1.3's commit, commit b1565fc moved the flip-flop mean of the
memory path report and of the ECO's prediction into the corner loader that
both read; run `release-1.4` printed the same figures for release 1.3.

After release 1.4's commit 1e2aa37, commit 008d100 changed a comment in
`.ci/run` and commit b19eddf moved the clock gate ECO's frozen lists into
one file that `evd_eco` and `evd_1100` include (sign-off `frozen` passed on
both builds with it); commit 2a31e78 made check-clocks and the ECO's
prediction share one memory windows period check and the placement gate use
`scripts/worst_paths.py`'s threshold reader (gate report and both
predictions byte-equal, every own check passing on both builds); the other
later commits change documents only.

Open, and known weaknesses, found by the model, by probes and by reasoning:

- Release 1.7's DRC windows with changed wires (4 at 1.0 GHz, 2 at
  1.1 GHz) were judged by extra seeds chosen for them (runs `drc-seed20`,
  `drc-seed22`, 0 markers), not by the record runs' draws; the window of a
  drawn file is an inference of `scripts/drc_windows.py`.
- Release 1.7 at 1.0 GHz: with group 058's AOI22 in use, six standard cells
  lie 25.0 to 25.54 um from the nearest free AOI22, over release 1.6's
  25 um. `make stager-check-distance` prints the distances and judges only
  the list, places and ties.
- The bench's new trials place the report by the write's latency, learned by
  the request's phase against `core_clk`. At 909 ps some trials land off the
  planned edge and are not judged (each case is tried up to six times, and
  the run fails if one is never judged); at 1,000 ps every trial lands as
  planned.
- `free_spot` in `flow/netlist_edit.tcl` repeats the search of the locked
  `flow/clock_gate_edit.tcl`, which runs release 1.3's edit when sourced, so
  it cannot be called from there.
- The frozen exceptions of release 1.7 name the changed nets by hand in each
  configuration, from the edit's list of nets to route; a change of the edit
  needs them changed too.

- `scripts/drc_windows.py`'s walk over a DEF's NETS section repeats the one
  in `scripts/spares.py` (`spare_pins`, `Def.m2_shapes`); left as is.

- Release 1.6's rehearsal left one window with changed wires unjudged by
  DRC after six draws (window 1, 9, 9.95 to 19.90 by 87.99 to 97.77 um,
  which holds part of `_070009_` and of the used group's tie net). The
  rehearsal used no spare flip-flop, so the integration notes' rule for one
  is untried. Its gate-level bench is not a release check.
- In release 1.6, 43 of the 92 groups lie more than 5 um from their tile's
  centre (28.3 um at most), because spans under existing M2 wiring are
  refused; the distance target holds (24.81 um farthest). The DRC window of
  a drawn file is placed on sign-off's grid by the centre of its shapes
  (`scripts/drc_windows.py`), an inference from the files, not a figure
  that sign-off prints.
- Release 1.6 keeps release 1.3's open items below: its timing, clocks,
  memory windows and hold are release 1.3's.

- Release 1.5 spends the 1.1 GHz grade's setup margin on leakage: setup at
  SS is +15.5 ps (release 1.4: +32.2), the guard the recovery kept, and
  hundreds of ends lie within a few ps of it. Its stage times on sign-off's
  extraction but not in sign-off's own session; the two differ by up to
  0.8 ps by end (0.06 ps under 20 ps of slack), which the stage's 0.5 ps
  allowance and the held list cover (runs `confirm-1`, `confirm-2`).
- Release 1.5's models are written on sign-off's extraction, release 1.4's
  and every earlier release's on the layout tool's own, which reads the
  recovered block's setup about 10 ps worse on average; on that one the
  models' minimum period of `core_clk` at SS was 910.9 ps, above the
  period. Its clock and memory path checks keep the layout's own
  extraction, so their figures compare with release 1.4's.
- The leakage prediction from the kit's Liberty reads the start 24% above
  sign-off's power (0.354 against 0.285 mW), since it takes each cell's
  default leakage and not the workload's states; its saving came out 1.27
  times the measured one.
- In release 1.5's own windows, the scratch's offset at FF is 1.7 ps above
  its floor (write hold without hold cells 12.7 ps at FF, the same in
  release 1.4's final database, whose windows came from the database
  before the clock gate ECO) and `u_eigbank1`'s 4.4 ps.
- In a working build, `make eco-views` and `make grade-eco-views` do not
  make the views again after the ECO's final database changes, since the
  make on the ECO's results takes its final files as never changing; a
  clean build, as every release run, is not affected. Release 1.5's make
  remakes its GDS and views itself.
- Release 1.4's gate enables have less setup in hand than release 1.3's: 54.6
  ps at SS on `u_inbuf0` (release 1.3: 164.6 ps), and the input buffers'
  write setup at SS is 140.2 ps (release 1.3: 242.4), the same in release
  1.5.
- The 1.1 GHz grade's hold cells rose to 1,946 (release 1.3: 1,096), within the
  2,500 bound.
- In the 1.1 GHz grade, the input slew of `u_eigbank1`'s gate enable buffer is
  0.297 ns at SS against the limit of 0.32 ns (sign-off electrical), the
  closest pin to its limit, in release 1.5 too.
- Each grade's memory windows rest on its own memory path reports and the
  memories' typical-only views, as release 1.2's did.

- Release 1.3: `u_eigbank1`'s offset at FF (51.0 ps) is 4.0 ps above its window's floor,
  the narrowest of the eleven pins (release 1.2: 6.6 ps). The windows come
  from release 1.2's own paths and the memories' typical-only views.
- Twelve rows of the range study miss their target and are listed in
  `make check-range`, which fails if any gets worse: column 3 of the rank-3
  control at an iteration limit of 1 from a cold start is flagged in 41 of
  50 draws (release 1.0: 48); columns 2 and 3 of the rank-2 control in 46 and
  49 (release 1.0: 50 and 49); and the rank-2 control's mean iteration count
  at p = 4 is 3.20 cold and 2.08 warm (release 1.0: 3.02 and 2.00). In the
  rank-2 draws that lose column 1, a restarted unit column's pivot is about
  (1/300)^2 of Mn times its start vector's share along the weak
  eigenvector, near 2^-20.5 of Mn and under the floor of Mn / 2^19, so a
  restart seldom recovers it. The specification gives the causes and the
  four attempts made. The last, a restart from V0 with rows rotated by the
  iteration, flags 47 and 49 but takes 3.22 iterations cold
  (`python3 model/restart_attempt.py`, `runs/restart-attempt.rst`).
- The inverse square root departs from the requirements, which give a table
  and one Newton step. Since release 1.1 the Gram-Schmidt unit takes one
  third-order step, because the rank floor of Mn / 2^19 needs y1 to 20 bits.
  Release 1.0's table and Newton step gave a 17-bit y1 up to 3.6e-4 low, and
  one Newton step from release 1.1's table would still be up to 2.3e-5 low
  (`python3 model/evd_model.py isqrt --newton`).
- The inverse square root is within 0.5007 LSB of exact, not correctly
  rounded: 456 of its 6,291,456 inputs are not the nearest value
  (`python3 model/evd_model.py isqrt`).
- One mutant of 50 survives: it holds off the reset of a select in the Gram
  unit that every accepted row sets before it is read, and changes no output.
  The mutant run drew none in the new gates' enables.
- Hold at FF is +9.7 ps in release 1.3, on a scan hop in the scheduler, and
  +10.5 ps in the 1.1 GHz grade. Flat timing at the
  top can read a few ps worse than the block alone.
- The sign-off DRC checks 107 of the die's 532 windows a run. Release 1.2's
  runs checked 241. On the ECO's GDS the release run and runs `drc-seed7`
  and `drc-seed8` judged three draws of 107 windows, which hold the gates at
  the memory root and the enable buffers but not the scratch's two gates.
  On the 1.1 GHz grade's GDS the release run and runs `drc-seed9` and
  `drc-seed10` judged three draws of 107 windows, and on release 1.5's the
  release run and runs `drc-seed11`, `drc-seed12`, `drc-seed15` and
  `drc-seed16` (on the GDS of runs `lkg-3` and `lkg-4`, each merged from a
  final DEF equal to the release run's; runs `drc-seed13` and `drc-seed14`
  on the release run's own GDS left no verdict that was read); which windows they
  share, and whether they hold the grade's clock gates, was not counted.
- The cell count (78,770 synthesized and 85,107 placed at 1.0 GHz; 81,258
  and 88,712 at 1.1 GHz, in releases 1.4 and 1.5) is far above the estimate
  of 50,000, mostly in the Gram-Schmidt unit.
- The SRAM macros have typical views only, so every figure that involves them
  (memory paths and windows, power, IR drop) is an estimate.
- Sign-off's rtl check rests 2,341 of about 42,640 compare points on random
  cycles.
- The planted reset fault of the open-packet flag is judged by the message
  the four-state reset check prints; a change of that message makes the
  fault test fail, not pass.
- The abstract closes M8 and M9 over the whole block as well as M1 to M6, so
  a top can cross the block on M7 only, on its reserved tracks.
- The pin access check routes each pin straight from a port in line with
  it; approaches from an angle are not tried.
- The bench's list of test names is written twice in `tb/evd_tb.sv`, which is
  locked; a mismatch fails loudly (an unknown test, or the watchdog).

## Building

The required tools are the sign-off command `signoff`, OpenROAD, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: `make ci` in the checkout |
| `make ci` | lock, design, bench, mutants and coverage beside synthesis, layout through placement with its checks, equivalence, early sign-off, the floorplan check, the range study and the interface check, beside the ECO's patch, its configuration's lock, design and bench, and the early sign-off of its synthesized netlist, and beside the same for the 1.1 GHz grade at 909 ps with the lock and design of releases 1.5 and 1.7, and release 1.6's lock and design and release 1.7's lock, design and bench at 1.0 GHz |
| `make gds` | release 1.2: synthesis, floorplan, power grid, placement with scan, clock tree, hold, routing, the hold ECO stage, final database, GDS |
| `make eco-rtl`, `make eco-synth` | release 1.3's RTL: the patch applied to a copy under `build/eco`, and its synthesis |
| `make eco-predict` | the ECO's edit on release 1.2's final database, with each gate timed on its extracted wires at SS, TT and FF and the netlist difference stated; stops on a memory clock pin foretold outside its window |
| `make eco-layout`, `make eco-gds`, `make eco-views` | the clock gate ECO on release 1.2's final database, its GDS and its views |
| `make signoff` | the seven builds and their views, then the whole sign-off run on `evd`, `evd_eco`, `evd_1100`, `evd_1100_lkg`, `evd_spare`, `evd_stager` and `evd_1100_lkg_stager` (`SIGNOFF_FLAGS=--release` for a release) and every release check of our own on the builds of releases 1.3 to 1.7; fails if any fails |
| `make spare-plan`, `make spare-layout`, `make spare-gds`, `make spare-views` | release 1.6 in `build/evd_spare`: the start checked against release 1.3's final DEF (`make spare-start-check`), the planned groups with the distance check on them, the placed and tied spares, the tie nets routed in a held-wiring session, the final database, GDS, views and spare list |
| `make spare-own-checks`, `make spare-check-distance`, `make spare-do-TARGET` | release 1.6's own checks: the spare list's byte compare, the distance and tie check on the final block, then every release check of release 1.3; any other target on release 1.6's results |
| `make spare-views-commit`, `make spare-except`, `make spare-picture` | release 1.6's views and spare list into `views/`; the frozen exceptions generated from the spare list; the layout picture with the groups marked |
| `make stager-views`, `make stager-own-checks`, `make stager-do-TARGET` | release 1.7 at 1.0 GHz in `build/evd_stager`: the mended RTL and bench (`make stager-rtl`), its synthesis (`make stager-synth`), the edit on release 1.6's spares, the held-wiring route, GDS, views and the spares left; then its own checks (the spare list's byte compare, every release check of release 1.3, the spares left) |
| `make grade-stager-views`, `make grade-stager-own-checks`, `make grade-stager-do-TARGET` | release 1.7 at 1.1 GHz in `build/evd_1100_lkg_stager`: the same on release 1.5's final database with one new cell, sign-off's extraction of the result for its models, and its own checks |
| `make stager-views-commit`, `make grade-stager-views-commit` | release 1.7's views into `views/` (with the spare list) and `views/evd_1100` |
| `make metal-trial` | the metal-only trial ECO on release 1.6's final database in `build/metal_trial`, judged by `signoff/evd_metal_trial.toml` with `--only frozen,routing,equiv,lvs,drc,slack,electrical`; not a release |
| `make grade-TARGET` | TARGET in the 1.1 GHz grade's build folder `build/evd_1100`, with its period file, design file, memory windows and views: `grade-synth`, `grade-gds`, `grade-eco-predict`, `grade-eco-views`, `grade-eco-views-commit`, `grade-eco-own-checks`, `grade-check-array` and the rest |
| `make grade-placement-gate` | the grade's placed database at SS: worst slack against 5% of the period, utilization against 52.5%, the worst paths with their threshold mix |
| `make grade-windows` | the grade's memory path reports on its final database before the ECO, and its memory windows written to `scripts/memory_windows_1100.tcl` |
| `make grade-lkg-recover` | release 1.5's recovery in `build/evd_1100_lkg`: the start checked against release 1.4's final DEF (`make grade-lkg-start-check`), sign-off's extraction of it, the func and shift timing sessions, the swap list and the prediction |
| `make grade-lkg-layout`, `make grade-lkg-views`, `make grade-lkg-windows`, `make grade-lkg-own-checks` | release 1.5's edit, its GDS and views, its memory windows (`scripts/memory_windows_1100_lkg.tcl`) and its own checks; `make grade-lkg-check-swaps` judges a swap list alone in func; `make grade-lkg-do-TARGET` runs any other target on release 1.5's results |
| `make own-checks` | every release check of our own on a build, after a byte compare of its committed views with the views it built (`make check-views`), which stops them on a difference: scan shift, four-state reset, clocks with the memory clock windows, layout, four-lane throughput, hold-cell count, range, models, column, interface, pin access, the memory path report and the gated memory clock check |
| `make eco-own-checks` | the same on the ECO's build and the patched RTL |
| `make check-gated-clocks` | the bench's workload on the final netlist, each memory clock pin's toggles against its enable |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order under `build/views` |
| `make views-commit COMMITTED_VIEWS=views/release-1.2`, `make eco-views-commit`, `make grade-eco-views-commit`, `make grade-lkg-views-commit` | copies the LEF, Liberty, pin order and bound SDCs of release 1.2's build, of the ECO's, of the grade's or of release 1.5's into `views/release-1.2`, `views/release-1.3`, `views/release-1.4` or `views/evd_1100` |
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
| `constraints/` | SDC by mode (func, shift), the layout's additions, and each speed grade's period file |
| `flow/`, `scripts/` | layout scripts by stage, view scripts, and the project's own checks |
| `views/` | LEF abstract, Liberty models, pin order, bound SDCs and spare list of release 1.7 at 1.0 GHz, and the 1.1 GHz grade's of release 1.7 under `views/evd_1100`; earlier releases' under `views/release-1.2` to `views/release-1.6`; release 1.0's interface under `views/reference` |
| `eco/` | release 1.3's RTL patch and its make rules; release 1.5's list of cells kept in SLVT; release 1.6's spare group, make rules and metal-only trial; release 1.7's RTL and bench patches, edits and make rules |
| `grade/` | the make rules of the 1.1 GHz grade's build and of its leakage recovery (release 1.5) |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations of release 1.2 (`evd`), of its ECO (`evd_eco`), of the 1.1 GHz grade (`evd_1100`) and of its leakage recovery (`evd_1100_lkg`), of the spare cells (`evd_spare`, with its generated frozen exceptions) of release 1.7 in each grade (`evd_stager`, `evd_1100_lkg_stager`) and of the metal-only trial (`evd_metal_trial`), their shared parts, each grade's modes, the locked limits, the pending list |
| `runs/` | run table and records |
