===========
Release 1.5
===========

Release 1.5 (``evd_1100_lkg``) recovers the leakage of the 1.1 GHz grade.
On release 1.4's signed-off final database of the grade (after the clock
gate ECO), SLVT cells go back to their LVT twins wherever their paths keep
their margin. ASAP7's twins share their footprint and pins and differ only
in the threshold implant, so no cell moves and no wire or via changes; the
GDS changes only in which cell each instance references. Release 1.4 stays
as it is, signed off and buildable; its views moved to
``views/release-1.4``, and release 1.5's are ``views/evd_1100``.
``grade/evd_1100_lkg.mk`` holds the stage's make rules (run in the grade's
make, ``make grade-lkg-TARGET``), ``flow/leakage_recovery.tcl`` its timing
sessions, ``flow/leakage_swap.tcl`` the edit, ``eco/leakage_held.txt`` the
cells it keeps in SLVT and ``signoff/evd_1100_lkg.toml`` the sign-off
configuration with the locked limits ``signoff/evd_1100_lkg.limits.toml``.
This record gives the runs.

What ran
========

- Run ``frozen-flop-1``: a copy of release 1.4's final DEF of the grade
  with one SLVT flip-flop (``g_lane[0].u_lane.b_re[9]``, ``SDFHx1``) swapped
  to its LVT twin, judged by ``signoff run signoff/evd_1100_lkg.toml --only
  frozen`` with its own ``--out`` (row L5). See "Frozen".
- Run ``lkg-1``: the working checkout rebuilt from nothing at eight threads
  (releases 1.2, 1.3 and 1.4, then the first recovery, edit, GDS and views;
  ``make signoff-inputs``), and ``make grade-lkg-windows`` and
  ``make grade-lkg-own-checks`` on it (all 13 passed).
- Run ``confirm-1``: ``signoff run signoff/evd_1100_lkg.toml --only
  slack,electrical`` on run ``lkg-1``'s block, own ``--out``: both passed,
  but two ends read +14.951 and +14.959 ps at SS, under the guard of +15
  (see "Confirmation").
- Run ``lkg-2``: the stage again with the ten swaps of those two paths held
  in SLVT (``eco/leakage_held.txt``) and a 0.5 ps allowance on the stage's
  slack guards; its models written on sign-off's extraction (see "Views");
  its windows, views and own checks (all 13 passed).
- Run ``confirm-2``: the same confirmation on run ``lkg-2``'s block: slack
  and electrical passed, setup +15.48 ps at SS, no end under +15.
- Run ``record-7``, stopped: ``signoff run signoff/evd_1100_lkg.toml
  --record`` on run ``lkg-2``'s build failed ``lvs`` (776 cells whose masters
  differ between the GDS and the database): the make on release 1.5's
  results had kept run ``lkg-1``'s GDS. The GDS is now made from the
  recovered DEF in the stage's own make (commit 4cd8b07). Runs
  ``drc-seed11`` and ``drc-seed12``, started on that stale GDS, were stopped
  too and run again (below).
- Run ``lkg-3``: the stage with that fix (DEF, swap list and views equal to
  run ``lkg-2``'s, the GDS remade).
- Run ``record-8``: ``signoff run signoff/evd_1100_lkg.toml --record -j 10``
  on run ``lkg-3``'s build, which wrote ``evd_1100_lkg``'s rows of
  ``runs/signoff.csv`` (commit 9a21e3c): SIGNOFF PASS, 30 passed, faults and
  record not applicable.
- Runs ``drc-seed11`` and ``drc-seed12``: ``signoff run
  signoff/evd_1100_lkg.toml --only drc --seed N -j 2``, each with its own
  ``--out``, on run ``lkg-3``'s GDS, beside run ``record-8``.
- The nine planted faults of ``evd_1100_lkg`` and ``evd_1100`` were tried
  before the release, each in a fresh clone of 9a21e3c with its ``needs``
  copied in: each build step ran and each command failed with the message
  that the configuration names. Sign-off then planted them itself in run
  ``release-1.5``.
- Run ``release-1.5``: a clean clone of commit 9a21e3c built by ``make
  signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8
  SYNTH_THREADS=8`` with an empty home folder: releases 1.2, 1.3 and 1.4
  from their sources, release 1.5's stage from the sign-off extraction of
  release 1.4's final DEF to its views, the sign-off command on ``evd``,
  ``evd_eco``, ``evd_1100`` and ``evd_1100_lkg``, and every release check of
  our own on the builds of releases 1.3, 1.4 and 1.5.
- Run ``ci-14``: ``bash .ci/run`` in a fresh clone of 9a21e3c with an empty
  home folder, after run ``release-1.5`` on a quiet machine: passed in
  289 s. A first attempt beside the release run was stopped.
- Runs ``drc-seed13`` and ``drc-seed14``: ``signoff run
  signoff/evd_1100_lkg.toml --only drc --seed N -j 4``, each with its own
  ``--out``, on run ``release-1.5``'s GDS. Both ran to their end (14 and
  15 minutes), but the build folder that held their logs was lost before
  their verdicts were read: they give no figure.
- Run ``lkg-4``: ``make grade-lkg-gds THREADS=8 SYNTH_THREADS=8
  LKG_SIGNOFF_JOBS=8`` in the working checkout from an empty build folder
  (commit 44d2866, whose make fix it needed: the first try stopped at the
  start's extraction, which reads the grade's design file): release 1.4's
  final DEF of the grade came out 7a5dd770... and release 1.5's
  4ca8c21a..., both equal to run ``release-1.5``'s, and its swap list held
  15,046 swaps.
- Runs ``drc-seed15`` and ``drc-seed16``: ``signoff run
  signoff/evd_1100_lkg.toml --only drc --seed N -j 6``, each with its own
  ``--out``, on run ``lkg-4``'s GDS, side by side.
- Run ``ci-15``: ``bash .ci/run`` in a fresh clone of fe1b9f0 with an empty
  home folder: passed in 667 s (see the run table).

Where the SLVT came from
========================

SLVT cells of the grade's build by stage, counted in each stage's DEF
(fill, decap and tap cells and the memories left out) and in the
synthesized netlist; runs ``lkg-1`` and ``release-1.5`` gave the same files
as release 1.4's runs:

========================================== ======== ======== =========
stage                                      cells    SLVT     share
========================================== ======== ======== =========
synthesis at 909 ps                        81,258   2,921    3.6%
placement with its repair                  86,397   14,414   16.7%
clock tree and the repair after it         87,998   17,023   19.3%
hold repair                                88,256   17,021   19.3%
routing                                    88,288   17,020   19.3%
final, before the clock gate ECO           88,708   17,020   19.2%
release 1.4 (after the ECO)                88,712   17,032   19.2%
release 1.5                                88,712   1,986    2.2%
========================================== ======== ======== =========

Placement's setup repair took most of them; the repair after the clock tree
added about 2,600. The clock gate ECO added the eleven SLVT gates and swapped
the memory root to SLVT.

The recovery
============

``make grade-lkg-recover`` (``grade/evd_1100_lkg.mk``):

1. Start. The stage stops unless release 1.4's final DEF of the grade has
   the MD5 that release 1.4's record gives (7a5dd770...); it copies that
   database into its own folder. ``make grade-lkg-start-check`` with the
   grade's final DEF before the ECO in its place printed "LEAKAGE START
   FAIL: ... has MD5 12473280b9ec72b80f47d72f6e8d09b3, release 1.4's final
   DEF of the grade 7a5dd7708e9e117b9466e3c93bc63c47" and stopped (sign-off
   fault ``leakage_start_other_def`` plants the same).
2. Sign-off's extraction. ``signoff run signoff/evd_1100.toml --only
   parasitics`` with its own ``--out`` on that DEF gives the SPEF at SS, TT
   and FF (one extraction, the same file at each corner). The twins share
   their pins and the wires don't change, so it is the recovered block's
   extraction too.
3. Timing sessions (``flow/leakage_recovery.tcl``, in the layout tool). Each
   loads both thresholds' Liberty at SS, TT and FF, the start, sign-off's
   SPEF and one mode's bound SDC (``build/evd_1100/constraints/evd_func.sdc``
   or ``evd_shift.sdc``, the files that sign-off's modes list), in sign-off's
   order: the SDC after the parasitics, since its port budgets follow the
   propagated tree, then propagated clocks and on-chip variation. At the
   start it read setup +32.2 ps at SS and hold +21.0, +20.2 and +10.5 ps at
   SS, TT and FF in ``func``, as sign-off did in run release-1.4 (+32.2,
   +21.1, +19.5, +10.5; the last two are shift's and func's lower).
4. Candidates. 33,576 SLVT instances: 16,544 fill and decap cells with no
   timing view, 12 in the clock network (traced from each clock's source
   through buffers and through clock gates entered at their clock pin, to
   the flip-flops' and memories' clock pins: the eleven memory clock gates
   and the memory root; 1,225 cells in all), 10 held, and 17,010 candidates,
   each with an LVT twin.
5. The func session orders the candidates by the worst setup slack at SS
   through each, most first, and swaps them in batches of 500, then the
   ones taken back again in batches of 25, then one at a time. After each
   batch it times the block again and takes back each swap that breaks the
   guard: every swapped cell of the batch on the path to a failing end, or
   loading a net of it, or driving the failing pin; where a break names no
   such cell, the whole batch. The guard: setup at SS at least +15 ps
   (gating checks included), at least +25 ps on every path into a memory
   input, hold at least +6 ps at SS, TT and FF, a swapped cell's output slew
   at most 0.29 ns at SS, and no slew, capacitance or fanout violation; the
   slack guards are judged with an allowance of 0.5 ps (see
   "Confirmation"). Passes: 17,010 tried in batches of 500, 13,492 stood;
   3,518 again in 25, 13,925 stood; 3,085 one at a time, 15,046 stood; 1,964
   taken back.
6. The shift session judged the 15,046 swaps with the shift SDC (setup at
   least 0, hold +6 ps at every corner): it took none back. A last func
   session judged them alone and took none back; a swap that it took back
   would stop the stage (``make grade-lkg-check-swaps``, seen failing on a
   list with the 1,964 swaps that the guard took back, sign-off fault
   ``leakage_swap_taken_back``).
7. The edit (``flow/leakage_swap.tcl``): each listed cell takes its LVT
   twin in a copy of the start; the stage stops where a master is not the
   one listed. The DEF differs from the start's in 15,046 lines, each only
   in the master's threshold suffix.

Swaps by cell kind: other logic 7,624, inverters 5,052, full adders and
majority gates 1,534, buffers 825, flip-flops 11 (``scripts/leakage.py
summary``). No hold buffer was SLVT.

The 1,986 cells left in SLVT: the 12 of the clock network; the 10 held
after run ``confirm-1``; and 1,964 taken back for setup at SS, all by the
``+15 ps`` guard and none by the memory, hold, slew or electrical guards,
grouped by the module of the end that broke it (worst setup slack at SS
through the cell at the start):

========================= ======= ====================================== ==============
ends in                   cells   kinds                                  start slack
========================= ======= ====================================== ==============
``u_gs.u_qpass``          871     526 logic, 139 adders, 128 inverters,  39.3 to 92.9 ps
                                  77 buffers, 1 flip-flop
``u_gs.u_factor``         654     391 logic, 102 adders, 85 inverters,   32.2 to 155.2 ps
                                  33 buffers, 43 flip-flops
``u_gs.u_gram``           126     74 logic, 27 inverters, 14 adders,     40.1 to 108.0 ps
                                  8 flip-flops, 3 buffers
``g_lane[0..2].u_lane``   245     151 logic, 65 adders, 22 inverters,    33.8 to 124.4 ps
                                  5 flip-flops, 2 buffers
``u_sched``               63      45 logic, 8 inverters, 6 buffers,      63.9 to 110.6 ps
                                  3 adders, 1 flip-flop
``u_covstore``            5       4 logic, 1 buffer                      67.8 to 113.1 ps
========================= ======= ====================================== ==============

They lie on the Gram-Schmidt unit's complex multipliers, its inverse
square root and the lanes' multiply-accumulates, the paths that set the
grade's clock. Their worst paths now end at +15.5 ps at SS with about a
third to a half of their delay in SLVT (see "Sign-off").

Prediction
==========

Written by the stage before the edit (``build/evd_1100_lkg/recovery/
prediction.txt``, run ``lkg-3``; the release run's is the same file), against
sign-off in run ``release-1.5``:

====================================== ========================== ==========================
figure                                 prediction                 sign-off
====================================== ========================== ==========================
setup at SS, TT, FF (func)             +15.5, +182.5, +248.0 ps   +15.5, +182.0, +247.5 ps
hold at SS, TT, FF (func)              +21.0, +20.0, +10.5 ps     +21.1, +20.0, +10.5 ps
setup at SS, TT, FF (shift)            +508.2, +630.8, +698.3 ps  +508.7, +631.5, +698.5 ps
hold at SS, TT, FF (shift)             +21.0, +19.4, +10.5 ps     +21.1, +19.4, +10.5 ps
worst path into a memory input, SS     +147.1 ps (u_inbuf0 ce)    not reported by end kind
swapped cells' output slew, worst, SS  0.206 ns                   worst pin of all 0.297 ns
slew, capacitance, fanout violations   0                          0
leakage at TT in the cells             0.173 mW (start 0.354)     0.143 mW (start 0.285)
====================================== ========================== ==========================

The leakage prediction takes each cell's default leakage from the kit's TT
Liberty (``scripts/leakage.py predict``), which reads 0.354 mW for the start
where sign-off's power, with the workload's states, measured 0.285 mW: the
prediction's saving, 0.182 mW (12.1 nW a swap), is 1.27 times the measured
0.142 mW. By end, ``scripts/leakage.py compare`` puts sign-off's setup
slack at SS against the last func session's on run ``release-1.5``: 6,711
ends in both, sign-off between 0.797 ps below the stage
(``u_stager.beat_data[100]``, a port path with 146 ps of slack) and 13.9 ps
above it, 1.1 ps above on average; the worst end +15.507 ps in the stage
and +15.480 ps in sign-off, and no end under +15 ps in sign-off.

Confirmation
============

Run ``confirm-1`` (``--only slack,electrical`` on run ``lkg-1``'s block,
15,072 swaps, the guard judged at exactly +15 ps) passed both checks, but
two ends read under the guard:

::

    slack  max  setup  0.014951  u_gs.u_qpass.scale_high[0][34]$_DFF_P_/D  from u_gs.u_qpass.tick[0]
    slack  max  setup  0.014959  u_gs.u_qpass.scale_high[0][33]$_DFF_P_/D  from u_gs.u_qpass.tick[0]

The stage had timed them at +15.06 ps. ``scripts/leakage.py compare`` on
run ``confirm-1`` (it exits 1 with an end under the guard, and did) put
sign-off's setup slack at SS between 0.23 ps below and 13.9 ps above the
stage's at 6,714 ends; the sessions differ from sign-off's in details of
their set-up, mostly on port paths, whose budgets follow a reference
flip-flop that each session picks. So the ten swapped cells of those two
paths went to ``eco/leakage_held.txt``, and the stage judges each slack
guard with 0.5 ps on top. Run ``confirm-2`` on run ``lkg-2``'s block
(15,046 swaps) passed with setup +15.48 ps at SS and hold +10.47 ps, and
no end under +15 ps; its 420 ends under 20 ps read at most 0.06 ps lower in
sign-off than in the stage.

Frozen
======

Run ``frozen-flop-1`` (one SLVT flip-flop swapped in a copy of release
1.4's final DEF): ``frozen`` passed 26 of 26 items, ``clock_tree`` with 0
changes, and counted the swap as 1 cell resized and 0 added, removed or
moved, 0 nets rerouted. The check does not compare a sink's master, so
``evd_1100_lkg``'s ``[frozen]`` keeps logic, placement, clock tree, ports,
pins, pin order, outline and layers M1 to M9 and V0 to V9 with no except
list (row L5). In run ``release-1.5`` it counted 15,046 cells resized and 0
added, removed or moved, 0 nets rerouted, and every layer unchanged.

Views and windows
=================

``views/release-1.4`` now holds release 1.4's views, which release 1.4's
build, its ``[[rebuilt]]`` entries and its planted faults read;
``views/evd_1100`` holds release 1.5's. Every build's ``own-checks`` starts
with ``make check-views``, a byte compare of its committed views with those
it built, and stops on a difference: with release 1.4's views in place of
release 1.5's it printed "VIEWS FAIL: views/release-1.4/evd_SS.lib is not
build/evd_1100_lkg/views/work/evd_SS.lib" (also for TT and FF; LEF, pins and
both SDCs equal) and "OWN CHECKS STOPPED" (sign-off fault
``views_other_release`` plants the same).

Release 1.5's models are written on sign-off's extraction of the block, on
which the recovery was judged. Written on the layout tool's own extraction
(run ``lkg-1``), which reads the recovered block about 10 ps worse than
sign-off's on average (between 8.6 ps better and 31.1 ps worse by end), they
put ``core_clk``'s minimum period at SS at 910.9 ps, above the grade's 909;
on sign-off's it is 893.5 ps (release 1.4: 883.7). ``check-models``
compares the models with the block on the same extraction. Releases 1.2,
1.3 and 1.4 keep the layout's own extraction, and their views rebuilt byte
for byte. The LEF, pin order and bound SDCs equal release 1.4's byte for
byte.

``make grade-lkg-windows`` ran ``report-memory-paths`` on the recovered
block (the layout's own extraction, as every release's windows) and wrote
``scripts/memory_windows_1100_lkg.tcl`` (generated; it names its reports).
Windows in ps before the flip-flop mean, and the offsets:

============ ============ ========= ============ ========= ============ =========
memory       SS window    SS offset TT window    TT offset FF window    FF offset
============ ============ ========= ============ ========= ============ =========
u_covbank0   -25 to 194   166.2     5 to 188     115.2     23 to 185    86.0
u_covbank1   -25 to 192   161.8     4 to 187     111.5     22 to 184    82.7
u_covbank2   -49 to 187   147.3     -15 to 183   99.1      5 to 181     71.7
u_covbank3   -52 to 240   152.3     -15 to 220   103.7     8 to 210     75.9
u_covbank4   -53 to 198   139.8     -16 to 193   92.6      7 to 190     65.7
u_eigbank0   6 to 166     132.1     25 to 167    85.8      37 to 166    59.5
u_eigbank1   18 to 167    116.3     33 to 168    71.8      42 to 168    46.4
u_inbuf0     -14 to 177   163.5     12 to 179    113.0     28 to 176    84.1
u_inbuf1     -11 to 182   166.6     15 to 180    115.7     30 to 177    86.6
u_scratch    15 to 145    113.8     38 to 153    75.8      51 to 155    52.7
============ ============ ========= ============ ========= ============ =========

The memory path reports of the recovered block equal those of release 1.4's
final database to 0.1 ps: no swapped cell lies on a memory's write or read
path there. The windows differ from release 1.4's because those came from
the grade's database before the clock gate ECO. The scratch is the tightest:
52.7 ps at FF against its floor of 51 (its write inputs' hold at FF without
hold cells is 12.7 ps, as in release 1.4's final database), then
``u_eigbank1`` at 46.4 ps against 42.

Sign-off
========

Run ``release-1.5`` (commit 9a21e3c, started 06:38 UTC, ``make`` exited 0
at about 09:20) ended in SIGNOFF PASS with the release bars for all four
configurations, and every release check of our own passed on the builds of
releases 1.3, 1.4 and 1.5. Excerpt of the log:

::

    signoff run signoff/evd.toml -j 10 --release
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels
    signoff run signoff/evd_eco.toml -j 10 --release
    SIGNOFF PASS evd_eco: 32 passed; not applicable: antenna, levels
    signoff run signoff/evd_1100.toml -j 10 --release
    SIGNOFF PASS evd_1100: 32 passed; not applicable: antenna, levels
    signoff run signoff/evd_1100_lkg.toml -j 10 --release
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        45 of 45 items passed, 204 s
    PASS  frozen       26 of 26 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 318 s
    PASS  sdc          23 of 23 items passed, 693 s
    PASS  power        4 of 4 items passed, 881 s
    PASS  rtl          7 of 7 items passed, 992 s
          note: not a full proof: 2358 of 42648 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1071 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 118815 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1086 s
    PASS  faults       6 of 6 items passed, 32 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd_1100_lkg: 32 passed; not applicable: antenna, levels
    signoff signoff/evd.toml: pass, 1651 s
    signoff signoff/evd_eco.toml: pass, 1514 s
    signoff signoff/evd_1100.toml: pass, 1178 s
    signoff signoff/evd_1100_lkg.toml: pass, 1128 s

The other checks of ``evd_1100_lkg`` passed as well: placement, size,
structure, grid, design, crossings, macros, parasitics, corners, coverage,
bench, constrained, exceptions, clocks, routing, gatesim and goals. equiv
compared the recovered netlist with the patched RTL synthesized at 909 ps
(with ``scan_en`` at 0, as for every configuration). ``frozen`` against
release 1.4's final DEF of the grade counted 15,046 cells resized, 0 added,
removed or moved and 0 nets rerouted, with every metal and via layer
unchanged. ``record`` found all figures equal to run ``record-8``'s, and
``evd``'s, ``evd_eco``'s and ``evd_1100``'s equal to their records.
electrical's closest pins: slew 0.297 ns at the input of ``u_eigbank1``'s
enable buffer against 0.32 ns (the same pin and slew as release 1.4; not a
swapped cell's output), capacitance 13.99 fF on ``input228/Y`` against
23.04 fF.

Worst setup paths at SS (sign-off's report read by
``scripts/worst_paths.py``):

::

   +15.5 ps  core_clk   u_gs.u_qpass.tick[0]$_DFFE_PP_ -> u_gs.u_qpass.scale_high[1][23]$_DFF_P_/D
            data path 823 ps, most in logic (703 ps)
            threshold mix: LVT 14 cells 490 ps, SLVT 11 cells 334 ps
   +15.6 ps  core_clk   u_gs.u_qpass.tick[0]$_DFFE_PP_ -> u_gs.u_qpass.g_product[1].u_multiplier.ri_low[27]$_DFF_P_/D
            data path 814 ps, most in logic (700 ps)
            threshold mix: LVT 17 cells 589 ps, SLVT 9 cells 225 ps
   +15.6 ps  core_clk   u_gs.u_qpass.tick[0]$_DFFE_PP_ -> u_gs.u_qpass.g_product[1].u_multiplier.ri_low[18]$_DFF_P_/D
            data path 813 ps, most in logic (650 ps)
            threshold mix: LVT 13 cells 467 ps, SLVT 13 cells 347 ps

Own checks and faults
=====================

Each build's own checks started with ``make check-views``: every committed
view (LEF, Liberty at SS, TT and FF, pin order, both bound SDCs) equal byte
for byte to the one built, ``views/`` for release 1.3, ``views/release-1.4``
for release 1.4 and ``views/evd_1100`` for release 1.5. Then, on release
1.5's build, each with its time: check-scan (2 s), check-reset-x (0 s),
check-clocks (6 s), check-layout (9 s), check-throughput (2 s), count-hold
(3 s), check-range (9 s), check-models (45 s), check-array (11 s),
check-interface (0 s), check-pin-access (1 s), report-memory-paths (5 s) and
check-gated-clocks (7 s); all passed, as they did on the builds of releases
1.3 and 1.4. On release 1.5's: check-layout counted 88,712 cells, 1,986 of
them SLVT (2.2%), utilization 51.4%; count-hold 1,946 hold cells in 1,410
chains, none on a memory input; check-models found the models within 0.99
ps (SS), 0.76 ps (TT) and 0.62 ps (FF) of the block; check-array passed at
909 ps on ``views/evd_1100`` with 207.0 ps (SS) and 115.3 ps (FF) of
inter-copy skew taken; check-pin-access routed 383 of 383 pins;
check-gated-clocks found the eleven memory clock pins toggling only with
their enables over 86,022 cycles; check-clocks found every memory clock pin
inside ``scripts/memory_windows_1100_lkg.tcl``'s windows, insertion 325.5,
246.8 and 202.7 ps, flip-flop skew 23.5, 22.3 and 22.1 ps, port registers
within 9.1 ps, north and south within 6.3 ps (SS, TT, FF), each equal to
release 1.4's.

The planted faults of ``evd_1100_lkg``, run by sign-off in copies of the
project (faults 6 of 6), each failing the check named:

- ``leakage_start_other_def``: the grade's final DEF before the clock gate
  ECO copied over release 1.4's; ``make grade-lkg-start-check`` failed with
  "LEAKAGE START FAIL".
- ``leakage_swap_taken_back``: the swaps that the guard took back added to
  the swap list (``tests/faults/leakage_taken_back.py``); ``make
  grade-lkg-check-swaps`` failed with "LEAKAGE CHECK FAIL".
- ``views_other_release``: release 1.4's views copied over release 1.5's;
  ``make grade-lkg-do-check-views`` failed with "VIEWS FAIL:
  views/evd_1100/evd_SS.lib is not ...".
- ``gated_clock_enable_high``: the enable of ``u_eigbank1``'s gate tied high
  in release 1.5's routed netlist; ``make grade-lkg-do-check-gated-clocks``
  failed with "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in
  low".
- ``array_other_grade_views``: release 1.3's views in place of release
  1.5's; ``make grade-lkg-do-check-array`` failed with "the views are of the
  1000 ps grade".
- ``clocks_other_grade_windows``: the 1.0 GHz grade's windows in place of
  release 1.5's; ``make grade-lkg-do-check-clocks`` failed with "the memory
  windows are of the 1000 ps grade".

``evd_1100``'s three faults (faults 3 of 3) now read release 1.4's views in
``views/release-1.4``.

Targets
=======

Release 1.4 (run ``release-1.4``) against release 1.5 (run
``release-1.5``):

========================================= ========================== ==========================
figure                                    release 1.4                release 1.5
========================================= ========================== ==========================
leakage at TT, cells                      0.285 mW                   0.143 mW (target <= 0.20)
of it in LVT, SLVT                        0.100, 0.185 mW            0.116, 0.027 mW
memories; with the cells                  1.289; 1.574 mW            1.289; 1.432 mW
SLVT share                                19.2% (17,032)             2.2% (1,986)
swaps; of them flip-flops                                            15,046; 11
setup at SS, TT, FF (func)                +32.2, +190.3, +247.5 ps   +15.5, +182.0, +247.5 ps
setup at SS into memory inputs            (not reported)             +147.1 ps (the stage)
scan shift setup at SS, TT, FF            +508.7, +631.5, +698.5 ps  +508.7, +631.5, +698.5 ps
hold at SS, TT, FF (func)                 +21.1, +20.2, +10.5 ps     +21.1, +20.0, +10.5 ps
hold at SS, TT, FF (shift)                +21.1, +19.5, +10.5 ps     +21.1, +19.4, +10.5 ps
worst slew (limit 0.32 ns)                0.297 ns                   0.297 ns, same pin
swapped cells' output slew at SS                                     at most 0.206 ns (the stage)
cells added, removed, moved; rerouted                                0, 0, 0; 0 (15,046 resized)
metal and via shapes                                                 unchanged, M1 to M9, V0 to V9
insertion at SS, TT, FF                   325.5, 246.8, 202.7 ps     325.5, 246.8, 202.7 ps
flip-flop skew at SS, TT, FF              23.5, 22.3, 22.1 ps        23.5, 22.3, 22.1 ps
port registers; north and south           9.1; 6.3 ps                9.1; 6.3 ps
memory clock pins before the flop mean    in the grade's windows     in release 1.5's own windows
hold cells (none on memory inputs)        1,946                      1,946
placed standard cells; utilization        88,712; 51.4%              88,712; 51.4%
static IR drop                            0.30%                      0.30%
power at TT, the bench's workload         39.12 mW                   38.88 mW
of it in the cells                        16.82 mW                   16.57 mW
clock network                             3.33 mW                    3.33 mW
sequential, combinational                 6.67, 6.82 mW              6.67, 6.57 mW
of it in the memories                     22.31 mW                   22.31 mW
memory clock pins gated                   11 of 11                   11 of 11
models against the block                  within 1.02 ps             within 0.99 ps
core_clk minimum period in the SS model   883.7 ps                   893.5 ps
four-copy column, inter-copy skew         217.8 ps SS, 116.5 ps FF   207.0 ps SS, 115.3 ps FF
LEF, pin order, bound SDCs                                           byte-equal to release 1.4's
pin access from a top                     383 of 383                 383 of 383
DRC, judged markers                       0                          0
coverage, lines and branches              98.8%, 97.2%               98.8%, 97.2%
mutants, all and control                  100%, 95%                  100%, 95%
bench cycles (iteration, report, lone)    345, 31,866, 471           345, 31,866, 471
========================================= ========================== ==========================

Release 1.4's figures are those of ``evd_1100`` in run ``release-1.5``,
equal to run ``release-1.4``'s (sign-off ``record``). Power's cells figure is the sum of
clock network, sequential and combinational. The column's skew figures
are what each hop takes at SS and FF.

Leakage split
=============

``scripts/leakage.py split`` on sign-off power's instance table of each
configuration in run ``release-1.5`` (instances by master's threshold; fill
and decap cells with the cells):

================ ============== ============== ============== ==============
configuration    LVT            SLVT           cells          with memories
================ ============== ============== ============== ==============
``evd_eco``      0.1108 mW      0.0413 mW      0.1521 mW      1.4411 mW
``evd_1100``     0.1001 mW      0.1852 mW      0.2853 mW      1.5743 mW
``evd_1100_lkg`` 0.1157 mW      0.0270 mW      0.1427 mW      1.4317 mW
================ ============== ============== ============== ==============

The memories read 1.2890 mW in each. The recovery saved 0.1426 mW in the
cells, 9.5 nW a swap; the cells' leakage is now below release 1.3's at 1.0
GHz (0.152 mW), whose SLVT share is 4.3%. Of the 18,530 SLVT instances in
the table, 16,544 are fill and decap cells, which the stage leaves alone;
they hold most of the 0.027 mW.

Byte-equal rebuild
==================

MD5 sums of run ``release-1.5``'s build; each equals the run named, and the
earlier releases' equal their release records:

=========================================== ================================ ==============================
file                                        MD5                              also in
=========================================== ================================ ==============================
release 1.2's synthesized netlist           7b0fc9f2ebeb38789504cbe563aaf2b6 release-1.2 to release-1.4
release 1.2's final DEF                     58dc20815236758c3fd26de6ee23b721 release-1.2 to release-1.4
release 1.3's final DEF                     58a68bcd1b9cfd167c0e9001aaa0ad33 release-1.3, release-1.4
release 1.3's patched RTL's netlist         a735fd737af85204f81f100d2ccd7072 release-1.3, release-1.4
release 1.4's synthesized netlist           b62c2055b5a1ecedc91d42618f48010f release-1.4
release 1.4's final DEF before the ECO      12473280b9ec72b80f47d72f6e8d09b3 release-1.4
release 1.4's final DEF                     7a5dd7708e9e117b9466e3c93bc63c47 release-1.4
release 1.4's patched RTL's netlist         ec8b6d0fe9fb66185bc72a3f03afe1f7 release-1.4
release 1.5's swap list                     1497aa5daa928ca6328b623cbe599897 lkg-3
release 1.5's final DEF                     4ca8c21a760c738aec1f474ba755bf54 lkg-3
release 1.5's final netlist                 eb3326a1257199d6c2ff4c126be718e0 lkg-3
release 1.5's Liberty, SS                   9e200127bf5e8a72bb57e0a33ed6e11c lkg-3, committed
release 1.5's Liberty, TT                   4f9bc639e65eb4ac255557ed966d240f lkg-3, committed
release 1.5's Liberty, FF                   5a2d076877784872c998c97dceb020dd lkg-3, committed
=========================================== ================================ ==============================

Every committed view of releases 1.2 (``views/release-1.2``), 1.3
(``views/``), 1.4 (``views/release-1.4``) and 1.5 (``views/evd_1100``) came
out byte-equal (sign-off ``rebuilt`` of each configuration, 7 of 7, and
each build's check-views). Release 1.5's LEF, pin order and bound SDCs are
byte-equal to release 1.4's. The GDS files of run ``release-1.5`` have
other MD5 sums than the working build's (the merge writes dates); release
1.5's is 59324097... . The locked files are unchanged (sign-off ``lock`` 3
of 3 in each configuration).

DRC in other windows
====================

Runs ``drc-seed11`` and ``drc-seed12`` (``--only drc --seed N -j 2``, own
``--out``) judged run ``lkg-3``'s GDS, made from the same final DEF as run
``release-1.5``'s (MD5 4ca8c21a...): 0 judged markers in each draw of 107
windows (1,697 s and 1,744 s; 119,163 and 120,048 markers in rules that
stock blocks break too, not judged). That GDS was not kept, so it was not
compared with the release run's beyond the DEF it was merged from. Runs
``drc-seed13`` and ``drc-seed14`` on run ``release-1.5``'s own GDS left
no verdict that was read (see "What ran"). Runs ``drc-seed15`` and
``drc-seed16`` judged run ``lkg-4``'s GDS, merged from a final DEF equal
to the release run's (4ca8c21a...), in two more draws of 107 windows:

.. code-block:: text

   drc-seed15:
   PASS  drc          3 of 3 items passed, 1118 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 117856 markers lie in 16 rules that stock blocks break too, and are not judged
   drc-seed16:
   PASS  drc          3 of 3 items passed, 1175 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 118181 markers lie in 12 rules that stock blocks break too, and are not judged

Each run ended in SIGNOFF PARTIAL, as a run of one check does.
Which windows the draws share, and whether they hold the swapped cells'
densest areas, was not counted.

Not run
=======

- No second or third recovery attempt for the leakage target: the first
  stage's result met it (0.143 mW against 0.20 mW). Runs ``lkg-2`` and
  ``lkg-3`` only held ten cells and fixed the GDS.
- No cell other than an SLVT cell's LVT twin was tried (no downsizing, no
  swap to a slower family); no fill or decap cell was swapped.
- No flat timing of four copies at the top with release 1.5's netlist; the
  four-copy column check judges release 1.5's Liberty models only.
- The stage's guard on paths into memory inputs (+25 ps) is judged in the
  stage's timing only; sign-off's slack check does not report it by end
  kind. The memory path report (own ``report-memory-paths``) read the input
  buffers' write setup at SS as 140.2 ps, as in release 1.4.
- No separate ``make equiv`` on release 1.5; equivalence ran inside
  sign-off's ``equiv``.
