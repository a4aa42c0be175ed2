===========
Release 1.1
===========

Release 1.1 changes the Gram-Schmidt unit (inverse square root accurate to
the pivot's resolution, one absolute rank floor against the subband's largest
normalized Gram diagonal, 19-bit scalings) and lays the block out again as a
drop-in replacement for release 1.0 (commit d862e15). The specification's
"Inverse square root", "Cholesky factor", "Factor step program" and "Usable
eigenvalue range" give the arithmetic; this record gives the runs.

What ran
========

Five runs, the first three each in a fresh clone with an empty home folder:

- Run ``record-2``: a clean clone of commit f0dbd06 built by ``make signoff
  SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=8 SYNTH_THREADS=8``:
  synthesis, the flow to GDS and the views (about ten minutes), the sign-off
  command with ``--record`` (3,767 s), then every release check of our own.
  It wrote ``runs/signoff.csv``, committed as 132ac7c, which changes no other
  file.
- Run ``ci-6``: ``bash .ci/run`` in a fresh clone of commit 132ac7c with an
  empty home folder, with nothing else on the machine.
- Run ``release-1.1``: a clean clone of commit 132ac7c built by ``make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8 SYNTH_THREADS=8``, from
  synthesis to the release checks. While its sign-off command ran, two more
  DRC runs judged the same GDS with other window seeds (runs ``drc-seed2``
  and ``drc-seed3``, ``signoff run signoff/evd.toml --only drc --seed N -j 2``,
  each with its own ``--out``).

The flow is deterministic at a pinned thread count. The final DEF, the LEF,
the Liberty models, the pin order and the views' SDC of ``record-2`` and
``release-1.1`` are byte-equal, their GDS files differ only in the dates of
the library and structure records, and the rebuilt LEF, Liberty and pin
order are byte-equal to the committed ``views/``.

Sign-off
========

Run ``release-1.1`` ended in SIGNOFF PASS with the release bars, and ``make
signoff`` exited 0 after every release check of our own had passed. The
sign-off command took 4,950 s on ten jobs, with the two DRC runs beside it.
Run ``record-2`` had ended in SIGNOFF PASS too (29 passed, with faults and
record not applicable, 3,767 s), and the figures of both are equal.
Excerpt of the release run's log:

::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        45 of 45 items passed, 503 s
    PASS  rtl          7 of 7 items passed, 1253 s
          note: not a full proof: 2333 of 42637 compare points rest on 20000 random cycles (g_lane[0].u_lane.ii_high[10], ...)
    PASS  bench        16 of 16 items passed, 2719 s
    PASS  coverage     3 of 3 items passed, 2748 s
    PASS  drc          3 of 3 items passed, 3983 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 118289 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4043 s
          note: survivor 97 (control): rtl/evd_gs_gram.sv:80: ... in the logic of u_gs.u_gram.pair
    PASS  ir           2 of 2 items passed, 4654 s
          note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 49 pin shapes on M9
    PASS  goals        4 of 4 items passed, 0 s
          note: bench_lone_iteration_cycles = 471, with no bound
    PASS  faults       10 of 10 items passed, 278 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels

The other checks passed as well: lock, placement, size, structure, grid,
design, equiv, parasitics, electrical, corners, lvs, crossings, exceptions,
constrained, clocks, sdc, macros, gatesim, routing and power. The ten planted
faults each failed their own check with the expected message, among them the
three new ones: ``reset_x_open_out`` ("south_valid is unknown"),
``interface_pin_moved`` ("pin south_data[0] moved") and
``range_relative_floor`` ("RANGE FAIL"). The record's 18 items compare the
release figures with ``runs/signoff.csv`` of run ``record-2``.

DRC in other windows
--------------------

Sign-off's drc judges 107 of the die's 532 windows a run. Two more runs
judged the release build's GDS with other seeds, each with its own
``--out``:

============ ====== ======================================== ===============
run          seed   result                                   stock markers
============ ====== ======================================== ===============
release-1.1  1      pass: 0 judged markers in 107 windows    118,289 (15 rules)
drc-seed2    2      pass: 0 judged markers in 107 windows    120,102 (12 rules)
drc-seed3    3      pass: 0 judged markers in 107 windows    121,233 (14 rules)
============ ====== ======================================== ===============

The three runs covered 225 different windows of the 532 (42%): 38, 34 and 40
windows were drawn by two of them and 16 by all three, counted by the centre
of each window's GDS clip in the runs' ``drc`` folders. The other 307
windows were not checked by the sign-off deck.

Release 1.0 against release 1.1
===============================

Release 1.0's figures come from run ``release-1.0`` (``runs/release-1.0.rst``),
release 1.1's from run ``release-1.1``, whose figures equal ``record-2``'s.

==================================== ============================ ============================
target (limit)                       release 1.0                  release 1.1
==================================== ============================ ============================
func setup at SS (>= 0)              +47.3 ps                     +28.4 ps
func setup at TT, FF                 +293.6, +338.2 ps            +266.8, +342.0 ps
func hold at SS, TT, FF (>= 0)       +20.2, +11.5, +4.5 ps        +32.4, +19.0, +7.9 ps
shift hold at SS, TT, FF             as func                      +29.7, +18.0, +7.9 ps
shift setup at SS, 100 MHz           +596.0 ps                    +553.1 ps
core insertion SS, TT, FF (<= 350)   333.9, 256.7, 214.2 ps       328.2, 254.5, 214.4 ps
flip-flop skew SS, TT, FF (<= 80)    24.8, 25.0, 25.9 ps          23.9, 22.5, 23.1 ps
port registers to mean (<= 20)       +10.8, +11.6, +12.1 ps       -7.2, -5.9, -5.7 ps
north and south within (40 ps)       9.3, 7.1, 6.8 ps             11.1, 8.5, 7.1 ps
utilization (52%)                    50.5%                        52.0%
SLVT share (<= 25% of cells)         3.9% of 85,077               5.8% of 91,168
static IR drop (<= 2% per rail)      0.53% (3.73 mV)              0.53% (3.73 mV)
power (TT, workload)                 64.6 mW                      64.7 mW
sustained iteration, 3 / 4 lanes     345 / 258 cycles             345 / 259 cycles
report after last beat, 3 / 4 lanes  31,860 / 23,618 cycles       31,866 / 23,624 cycles
lone iteration, 4 lanes (<= 400)     378 cycles (465 at three)    384 cycles (471 at three)
synthesized cells                    73,402                       78,770
placed standard cells                85,077                       91,168
standard-cell area                   13,072 um2                   13,835.5 um2
wire length                          620,316 um                   652,590 um
router violations, DRC markers       0, 0 in 107 windows          0, 0 in 107 windows
RTL coverage (90%)                   99.4% lines, 98.2% branches  98.8% lines, 97.2% branches
mutants (85% of 30, 70% in control)  96.7%, 95%                   100%, 95%
models against the block (10 ps)     within 1.01 ps               within 0.95 ps
column check, inter-copy skew        235.5 (SS), 119.3 ps (FF)    230.8 (SS), 118.2 ps (FF)
==================================== ============================ ============================

Setup at SS fell by 18.9 ps: the worst paths now lie in a lane's multiplier
(below), where release 1.0's lay on a buffer chain in the covariance store.
The lone iteration is six cycles longer, as the step program says, and the
report after the last beat is six cycles longer with it.

Power splits into 49.6 mW in the memories (at their Liberty power and the
configured extra), 38.6 mW internal, 6.1 mW switching and 1.5 mW leakage in
the cells, of which 3.0 mW is the clock. The drop is 3.73 mV on VDD and on
VSS, fed over the 49 M9 pin shapes of each rail.

Cells by kind
=============

``python3 scripts/cell_kinds.py build/synth/evd.v build/layout/evd_final.def``
on the release build, against release 1.0's build:

============================= =========== =========== =================================
kind                          release 1.0 release 1.1 most used in release 1.1
============================= =========== =========== =================================
synthesized (with macros)     73,412      78,780
removed by the layout         -2,013      -1,795      buffers that timing repair took out
hold buffers                  +6,840      +7,449      BUFx4 4,210, BUFx2 3,238
timing repair                 +5,332      +5,182      INVx1 1,318, BUFx2 514, INVx2 358
taps and end caps             +3,897      +3,897
clock buffers                 +930        +936        BUFx12f 375, BUFx6f 241, BUFx16f 134
port buffers                  +380        +380        BUFx2 331, BUFx4 45
electrical repair             +138        +169        BUFx4 93, BUFx3 27, BUFx2 24
tie cells                     +68         +77         TIEHIx1 67, TIELOx1 10
placed                        88,984      95,075      91,168 without taps
============================= =========== =========== =================================

Synthesis grew by 5,368 cells (7.3%), in the inverse square root's seed table
and third-order step and the wider scalings of the factor and the Q pass.
19,797 of the kept cells changed size or threshold (17,246 in release 1.0).

Memory clock pins: the baseline
===============================

This release keeps release 1.0's clock structure, in which the memories'
clock pins hang on the tree about when the registers are clocked, so that
their 50 ps input hold falls to hold buffers. The figures, for the later job
that hangs them earlier:

- Hold buffers in the routed block: 7,449 (6,840 in release 1.0), of which
  1,861 end their chains directly on memory inputs (1,845), 1,781 on register
  data pins, 1,072 on scan inputs and 2,836 on logic that the script does not
  follow further.
- The hold repairs after the clock tree (``build/layout/logs/cts.log``) began
  at -97.8 ps on ``u_eigbank1.u_macro/wd_in[2]`` and inserted 404, 30, 2,637
  and 2,981 buffers in four rounds, 6,052 in all. The third round stopped at
  its buffer limit with misses left, and the fourth found 1,346 endpoints
  below the margin and ended at +10.0 ps. Release 1.0's last round found
  1,450 endpoints, the worst at -105.6 ps, and inserted 5,454.
- Memory clock pins arrive from 273.9 to 328.2 ps at SS, against 260.6 to
  284.6 ps at the flip-flops (``make check-clocks``); the memory pins set the
  insertion delay.
- The worst hold paths at FF end on memory write-data pins (below).

Worst paths
===========

``python3 scripts/worst_paths.py`` on the sign-off timing reports.

Setup at SS in ``func``:

::

   +28.4 ps  core_clk   g_lane[0].u_lane.ir_low[8]$_DFF_P_ -> g_lane[0].u_lane.product_im[32]$_DFF_P_/D
            data path 899 ps, most in logic (826 ps)
   +32.0 ps  core_clk   g_lane[1].u_lane.b_im[3]$_DFF_P_ -> g_lane[1].u_lane.ii_low[24]$_DFF_P_/D
            data path 900 ps, most in logic (784 ps)
   +32.0 ps  core_clk   g_lane[1].u_lane.b_im[3]$_DFF_P_ -> g_lane[1].u_lane.ii_low[23]$_DFF_P_/D
            data path 900 ps, most in logic (784 ps)

Hold at FF in ``func`` (``shift`` gives the same two first paths):

::

    +7.9 ps  core_clk   u_covstore.bank_wdata[126]$_DFF_P_ -> u_covbank1.u_macro/wd_in[126]
            data path 128 ps, most in memory (54 ps)
    +8.6 ps  core_clk   u_covstore.bank_wdata[126]$_DFF_P_ -> u_covbank0.u_macro/wd_in[126]
            data path 124 ps, most in memory (51 ps)
   +10.0 ps  core_clk   ce_data[89] -> u_stager.beat_data[89]$_DFF_P_/D
            data path 56 ps, most in hold buffers (42 ps)

The worst setup paths are the partial products of the lanes' multipliers,
logic all the way. The new inverse square root and factor paths have more
slack than these. Hold at FF is +7.9 ps, at a memory write-data pin; flat
timing at the top can read a few ps worse than the block alone.

Flow stages
===========

The flow's own reports, setup at SS and hold at FF (ps):

=================== ======= ===== ======= ======================================
stage               setup   TNS   hold    note
=================== ======= ===== ======= ======================================
placed              +59.6   0     -16.4   hold before the tree
clock tree          +20.5   0     +10.0
hold                        0     +10.0
global route        +15.6   0     +3.8
routed              +18.3   0     +10.1   0 router violations
routed, extracted   +23.7   0     -3.2    read before the ECO stage
ECO, final          +23.7   0     +9.3
=================== ======= ===== ======= ======================================

Own checks
==========

``make signoff`` runs every release check of our own after the sign-off
command, on the same build (``build/checks/summary.txt``):

================ =========================================================
check            result
================ =========================================================
check-scan       pass: 8 chains (1,946 flops in chains 0 to 6, 85 in chain
                 7), 512 bits compared at each output, 0 wrong
check-reset-x    pass: no unknown output after both resets, the chain's
                 open-packet flag included
check-clocks     pass: insertion 328.2 ps (SS), 254.5 (TT), 214.4 (FF), at a
                 memory clock pin; flip-flop skew 23.9, 22.5, 23.1 ps; port
                 registers within -7.2, -5.9, -5.7 ps of the mean; north
                 and south port registers within 11.1, 8.5, 7.1 ps
check-layout     pass: 75 twin pins exact, no east pin, no wire or via on
                 the 1,451 reserved M7 tracks, utilization 52.0%, SLVT 5.8%
                 (5,260 of 91,168)
check-throughput pass: 259, 23,624 and 384 cycles at four lanes
check-range      pass: every target met but 12 listed rows, none below its
                 listed figure
check-models     pass: every table entry compared (84,114 at SS, 85,771 at
                 TT, 86,604 at FF), largest differences +0.95 ps (SS),
                 +0.45 (TT), +0.56 (FF)
check-array      pass: 75 twins at each of three hops, 1,451 reserved
                 tracks open over the column; inter-copy skew taken 230.8 ps
                 (SS) and 118.2 ps (FF); 1,451 bus nets routed straight with
                 0 violations
check-interface  pass: the committed LEF and pin order equal release 1.0's:
                 278.64 x 185.76 um, 385 pins with 98 supply shapes, 1,451
                 open M7 tracks, 383 rows of pin order
================ =========================================================

Usable eigenvalue range
=======================

``make check-range`` (``python3 model/eig_range.py``) ran in the release
build; the specification's "Usable eigenvalue range" holds the whole table,
which this run reproduced. The targets, release 1.0 against release 1.1:

===================================================== ============ ============
row                                                   release 1.0  release 1.1
===================================================== ============ ============
weakest at 1/100 found, cold / warm (target 48)       16 / 16      50 / 50
weakest at 1/300 found, cold / warm (target 45)       3 / 3        49 / 49
weakest at 1/10, cold / warm (not below 1.0)          38 / 50      38 / 50
weakest at 1/30, cold / warm (not below 1.0)          47 / 47      50 / 50
rank 3, limit 1, column 3 flagged, cold / warm        48 / 49      41 / 50
rank 3, limits 2 and 4, flagged (every draw)          49 to 50     50
rank 2 (1, 1/300), columns 2 and 3 flagged            50, 49       46, 49
rank 1, K = 2 and K = 4, flagged                      50           50
mean iterations at p = 4, rank 2, cold / warm         3.02 / 2.00  3.20 / 2.08
===================================================== ============ ============

The check passes with twelve rows listed as misses (each at its best figure,
which the check holds): rank-3 column 3 at limit 1 from a cold start (41 of
50, p = 0 and 4), rank-2 columns 2 and 3 (46 and 49 of 50, p = 0 and 4, cold
and warm) and the rank-2 mean iteration counts. The specification gives
their causes and the three attempts that did not remove them.

CI
==

Run ``ci-6``: ``bash .ci/run`` passed in a fresh clone of commit 132ac7c with
an empty home folder in 955 s, with nothing else on the machine. It runs the
sources' checks on twelve jobs beside the layout half on six threads. The
sources' checks took the whole time (bench 759 s, coverage 820 s, mutants
952 s into their sign-off run, which gives each simulator build four jobs so
that the bench's, the coverage's and the mutants' builds run together); the
layout half (synthesis, placement with its checks, equivalence, early
sign-off, the floorplan check, the range study and the interface check) ended
after about twelve minutes. Release 1.0's CI had taken 1,553 s with another
flow on the machine (run ``ci-3``). With six jobs for the sources' checks it
took 1,676 s on a quiet machine (run ``ci-4``, commit a023aeb), because the
mutants' build waited for a job; twelve jobs let it start at once, and no
check was dropped.

After the release, run ``ci-7`` (commit 7503d4a, documents only since 132ac7c)
passed in 1,236 s, over the 20-minute aim: nothing else of ours ran, but every
step took about 30% longer than in ``ci-6``. The slowest step was the bench's
simulator build. The one initial block that started every test held all of
them, with their tasks inlined, in one process of about 117,000 generated
lines: 242 s to translate and about 12 minutes to compile on one core, while
the runs themselves took under a minute. Commit 49bcbb8 starts each test in an
initial block of its own; the same build then took 23 s and 3 minutes on four
jobs, the twelve bench runs printed the same lines as before, and an unknown
test still failed the bench. Run ``ci-8`` on 49bcbb8 passed in 840 s: the
sources' checks ended at 532 s with the same bench figures, coverage (98.8%
lines, 97.2% branches) and mutants (100% and 95%, the same survivor), and the
layout half, at about 14 minutes, is now the longer. Run ``gatesim-2`` ran
sign-off's gate-level simulation of the release build with that bench (SIGNOFF
PARTIAL, gatesim 24 of 24 items passed in 966 s, each item's text equal to the
release run's). The release was signed off with the bench of 132ac7c; the
bench of 49bcbb8 checks the same things.

Not run
=======

- The sign-off deck checked 225 of the die's 532 windows over the three DRC
  runs; 307 were not checked.
- Sign-off's rtl check is not a full proof: 2,333 of its 42,637 compare
  points, in the lanes' multipliers, rest on 20,000 random cycles. Its equiv
  check (the routed netlist) compares with ``scan_en`` at 0 and leaves the
  scan outputs out.
- ``check-array`` times the chain at SS and FF only, not at TT or on the
  ``cfg_clk`` paths.
- The memories have typical views only, so every figure that involves them
  (memory paths, power, IR drop) is an estimate.
- No gate-level simulation of the range study: the study runs on the
  bit-exact model, and the bench's cases tie the RTL to that model.
