===========
Release 1.4
===========

Release 1.4 adds a second speed grade of release 1.3's block, ``evd_1100``,
closed with ``core_clk`` at 909 ps at SS (1.1 GHz) in release 1.3's outline,
pins, pin order, supply pins and M7 reservation. Release 1.3 stays as it is,
signed off at 1.0 GHz. The grade is built as release 1.3 is: release 1.2's
RTL synthesized at the grade's period, the locked layout stages run in the
grade's own build folder (``build/evd_1100``), then the clock gate ECO with
its prediction on the grade's final database. ``grade/evd_1100.mk`` holds
the make rules, ``signoff/evd_1100.toml`` the sign-off configuration, and
``views/evd_1100`` the hand-off views. This record gives the runs.

Since release 1.5 (``release-1.5.rst``), release 1.4's views are
``views/release-1.4``, byte for byte the files named ``views/evd_1100``
below, and ``views/evd_1100`` holds release 1.5's.

What ran
========

- Run ``base-1.3``: a clean clone of commit 34e66be (release 1.3's record,
  before any change of this release) built by ``make gds views eco-layout
  eco-gds eco-views`` and ``make eco-synth`` at eight threads, as the
  reference for the byte-equal comparison below. Its views equal the
  committed ``views/`` and ``views/release-1.2/``.
- Run ``rebuild-1.4``: the working build of the constraint change (each
  mode's SDC takes the core period from the grade's file, and make binds
  the two; commit 034e412's files) through the same targets, compared with
  run ``base-1.3``.
- Run ``gate-1``: the grade's first synthesis at 909 ps and its placement,
  with release 1.2's settings and hooks, read by ``make
  grade-placement-gate`` (see "Placement gate").
- Runs ``grade-1`` and ``grade-2``: the grade's build from placement to its
  final database, the memory windows (``make grade-windows``), the ECO's
  prediction, the ECO, its GDS and views, first at six threads (``grade-1``)
  and then again from nothing at eight (``grade-2``), with byte-equal
  netlists and DEFs at every stage. ``make grade-eco-own-checks`` passed on
  the build of ``grade-1``.
- Run ``record-6``: ``signoff run signoff/evd_1100.toml --record -j 10`` on
  the working build of commit 93cf85a (the build of ``grade-2``), which
  wrote ``evd_1100``'s rows of ``runs/signoff.csv`` (commit 0f74a20):
  SIGNOFF PASS, 30 passed, faults and record not applicable.
- Runs ``drc-seed9`` and ``drc-seed10``: ``signoff run signoff/evd_1100.toml
  --only drc --seed N -j 2``, each with its own ``--out``, on the working
  build's GDS of the grade, beside run ``record-6``.
- Run ``release-1.4``: a clean clone of commit 1e2aa37 built by ``make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8 SYNTH_THREADS=8`` with an
  empty home folder: release 1.2's synthesis and flow to GDS, the patched
  RTL's synthesis, release 1.3's ECO and views, the grade's synthesis,
  layout, ECO and views, the sign-off command on ``evd``, ``evd_eco`` and
  ``evd_1100``, and every release check of our own on release 1.3's build
  and on the grade's.
- Run ``ci-12``: ``bash .ci/run`` in a fresh clone of 1e2aa37 with an empty home
  folder, beside run ``release-1.4``: passed in 475 s, with the grade's
  lock, design and bench at 909 ps and the early sign-off of its patched
  RTL's netlist (each SIGNOFF PARTIAL, as asked, with nothing failed).
- Run ``ci-13``: ``bash .ci/run`` in a fresh clone of 6aebaa1 (the commit of this
  record, after b19eddf's shared frozen lists) with an empty home
  folder, alone on the machine: passed in 376 s.

Constraints and the byte-equal rebuild
======================================

Both mode SDCs now take ``core_clk``'s period from ``core_period``, which a
grade's file sets (``constraints/evd_grade_1000.sdc``: 1000;
``constraints/evd_grade_1100.sdc``: 909). The bounds of one core period
follow it: the register port crossing in both modes and the raw resets in
``func``. Each mode's SDC stops with an error where ``core_period`` is
unset. make writes one bound SDC per grade and mode
(``build/constraints/evd_func.sdc`` is the grade's file, then the mode's
SDC), and synthesis, the layout stages, the views' Liberty writer,
``check-models``, ``check-clocks``, ``report-memory-paths``, the ECO's
prediction and the four-copy column read the bound file. The sign-off modes
list the grade's file before the mode's SDC (``signoff/evd_grade_1000.toml``,
``signoff/evd_grade_1100.toml``). The bound SDCs are now committed with each
grade's views.

MD5 sums of the builds; each file came out the same in every run named:

=========================================== ================================ ==============================
file                                        MD5                              runs
=========================================== ================================ ==============================
release 1.2's synthesized netlist           7b0fc9f2ebeb38789504cbe563aaf2b6 base-1.3, rebuild-1.4,
                                                                             release-1.4
release 1.2's final DEF                     58dc20815236758c3fd26de6ee23b721 base-1.3, rebuild-1.4,
                                                                             release-1.4
release 1.3's final DEF                     58a68bcd1b9cfd167c0e9001aaa0ad33 base-1.3, rebuild-1.4,
                                                                             release-1.4
release 1.3's patched RTL's netlist         a735fd737af85204f81f100d2ccd7072 base-1.3, rebuild-1.4,
                                                                             release-1.4
the grade's synthesized netlist             b62c2055b5a1ecedc91d42618f48010f grade-1, grade-2, release-1.4
the grade's final DEF before the ECO        12473280b9ec72b80f47d72f6e8d09b3 grade-1, grade-2, release-1.4
the grade's final DEF                       7a5dd7708e9e117b9466e3c93bc63c47 grade-1, grade-2, release-1.4
the grade's patched RTL's netlist           ec8b6d0fe9fb66185bc72a3f03afe1f7 grade-1, grade-2, release-1.4
=========================================== ================================ ==============================

Run ``base-1.3`` is commit 34e66be, before the change. Runs ``grade-1``
(synthesis and layout at six threads, the patched RTL's synthesis at four)
and ``grade-2`` (all at eight) gave the same files.

The committed views of release 1.2 (``views/release-1.2``: LEF, Liberty at
SS, TT and FF, pin order) and of release 1.3 (``views/``) came out
byte-equal in runs ``base-1.3``, ``rebuild-1.4`` and ``release-1.4``
(sign-off ``rebuilt`` of ``evd`` and ``evd_eco`` in the last). The GDS files
differ only in the library and structure dates that the merge writes. The
sign-off records of ``evd`` and ``evd_eco`` in ``runs/signoff.csv`` did not
move.

Placement gate
==============

The grade went on to the clock tree only once its placed timing at SS was
within 5% of the period (worst slack at least -45.45 ps) at a utilization
of at most 52.5%, the layout check's bound. ``make grade-placement-gate``
times the placed database as the placement stage does (its libraries, the
layout's bound SDC with 30 ps setup uncertainty and 5% OCV derates,
placement parasitics, ideal clocks, scan flops and clock gates in) at the
slow corner.

Attempt 1 (run ``gate-1``): release 1.2's RTL synthesized at 909 ps with
release 1.2's synthesis settings (SLVT price 0.5), 81,258 cells of which
3.6% SLVT, and placed with release 1.2's settings and hooks:

::

    core_clk 909 ps at the slow corner, placement parasitics, ideal clocks
    worst slack +44.20 ps (bound -45.45 ps); utilization 51.0% (bound 52.5%), design area 26245 um2
    cells 86397, SLVT 14414 (16.7%)

       slack cells  SLVT   LVT  SLVT ps  LVT ps  endpoint
      +44.20    27    14    13    390.8   414.6  u_gs.u_qpass.g_product[2].u_multiplier.ri_low[18]$_DFF_P_
      +49.87    26    14    12    390.8   409.2  u_gs.u_qpass.g_product[2].u_multiplier.ri_low[22]$_DFF_P_
      +50.06    26    14    12    390.8   408.9  u_gs.u_qpass.g_product[2].u_multiplier.ri_low[21]$_DFF_P_
      +50.10    26    14    12    390.8   408.9  u_gs.u_qpass.g_product[2].u_multiplier.ri_low[20]$_DFF_P_
      +54.00    25    12    13    358.4   437.5  u_gs.u_qpass.g_product[2].u_multiplier.ri_high[22]$_DFF_P_
      +54.04    36    34     2    775.3    20.8  u_gs.u_factor.u_isqrt.s7[27]$_DFF_P_
      +54.04    27    13    14    405.0   390.0  u_gs.u_qpass.g_product[1].u_multiplier.rr_high[22]$_DFF_P_
      +54.07    26    15    11    417.0   384.8  u_gs.u_qpass.g_product[0].u_multiplier.rr_high[18]$_DFF_P_
      +55.03    27    16    11    438.9   355.9  u_gs.u_qpass.g_product[0].u_multiplier.rr_high[22]$_DFF_P_
      +55.03    26    12    14    338.7   453.7  u_gs.u_gram.u_multiplier.ri_high[17]$_DFF_P_
    GATE PASS: placed timing within 5% of the period, utilization within 52.5%

The gate passed at the first attempt, so no second or third attempt was
made and the fallback pipeline register was not needed; the grade's RTL is
release 1.3's. The worst placed paths are the complex multipliers of the Q
pass and of the Gram unit, as the plan expected, and they are already about
half SLVT (SLVT and LVT delay in the table include each path's launch). The
inverse square root's worst path is almost all SLVT (34 of 36 cells). The
placement repair had raised the SLVT share from synthesis's 3.6% to 16.7%.
The check was seen to fail on a bad input: the same log with the worst slack
set to -52.10 ps gave "GATE FAIL: placed timing outside 5% of the period",
and one without its design area line "FAIL no design area".

The grade's layout
==================

Every layout setting and hook is release 1.2's; the grade differs only in
its period, through the bound SDC, and in its design file and windows. The
flow's own estimate on the final database before the ECO was +25.2 ps of
setup and +12.4 ps of hold, 0 router violations.

Memory windows. ``make grade-windows`` ran ``report-memory-paths`` on the
grade's final database before the ECO and ``scripts/memory_windows.py
--period 909`` on its three reports, which wrote
``scripts/memory_windows_1100.tcl`` (generated; it names its reports).
Windows in ps before the flip-flop mean, and the offsets of that database:

============ ============ ========= ============ ========= ============ =========
memory       SS window    SS offset TT window    TT offset FF window    FF offset
============ ============ ========= ============ ========= ============ =========
u_covbank0   -28 to 196   166.6     2 to 190     116.6     20 to 187    88.7
u_covbank1   -28 to 194   162.5     2 to 189     113.7     20 to 186    86.5
u_covbank2   -42 to 189   148.5     -5 to 185    101.2     16 to 183    75.1
u_covbank3   -25 to 243   151.8     3 to 223     104.3     20 to 212    77.7
u_covbank4   -55 to 200   138.5     -16 to 195   92.6      6 to 192     67.0
u_eigbank0   4 to 169     135.5     23 to 169    89.9      35 to 168    64.7
u_eigbank1   16 to 170    118.1     31 to 170    74.1      40 to 170    49.7
u_inbuf0     -16 to 179   163.9     9 to 181     114.5     25 to 178    86.9
u_inbuf1     -13 to 184   167.2     13 to 182    117.3     28 to 179    89.4
u_scratch    12 to 149    109.1     34 to 157    77.8      47 to 160    60.5
============ ============ ========= ============ ========= ============ =========

The windows file carries its period (``set memory_windows_period 909``),
and ``check-clocks`` and the ECO's prediction fail on a windows file made at
another period. Release 1.2's windows file (now
``scripts/memory_windows_1000.tcl``) got the line ``set
memory_windows_period 1000`` by hand in this release; its windows are
unchanged.

The ECO. ``make grade-eco-predict`` stated 11 gates and 3 enable buffers to
add (the two eigenvector banks' and ``u_covbank4``'s, whose drivers are more
than 120 um from their gates), 10 buffers to remove, the memory root to swap
to SLVT, and 28 nets to route again; every memory clock pin was foretold
inside the grade's window at SS, TT and FF. Sign-off ``frozen`` measured 14
cells added, 10 removed, 1 resized and 0 moved, 46 nets rerouted, with the
same 32 except names as release 1.3. The ECO routed with 0 router
violations; the flow's estimate after it was +23.5 ps of setup on
``core_clk``.

Sign-off
========

Run ``release-1.4`` ended in SIGNOFF PASS with the release bars for all
three configurations, and ``make signoff`` exited 0 after every release
check of our own had passed on release 1.3's build and on the grade's.
Excerpt of the log:

::

    signoff run signoff/evd.toml -j 10 --release
    PASS  faults       13 of 13 items passed, 129 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels
    signoff run signoff/evd_eco.toml -j 10 --release
    PASS  faults       1 of 1 items passed, 23 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd_eco: 32 passed; not applicable: antenna, levels
    signoff run signoff/evd_1100.toml -j 10 --release
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 265 s
    PASS  slack        45 of 45 items passed, 273 s
    PASS  frozen       7 of 7 items passed, 287 s
    PASS  bench        16 of 16 items passed, 367 s
    PASS  sdc          23 of 23 items passed, 997 s
    PASS  rtl          7 of 7 items passed, 1231 s
          note: not a full proof: 2358 of 42648 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1287 s
    PASS  power        4 of 4 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1465 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  faults       3 of 3 items passed, 31 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd_1100: 32 passed; not applicable: antenna, levels
    signoff signoff/evd.toml: pass, 1814 s
    signoff signoff/evd_eco.toml: pass, 1497 s
    signoff signoff/evd_1100.toml: pass, 1605 s

The other checks of ``evd_1100`` passed as well: lock, placement, size,
structure, grid, design, parasitics, corners, crossings, macros, coverage,
lvs, exceptions, constrained, clocks, routing and goals. ``sdc`` and
``constrained`` passed in both modes with ``max_delay_ns`` 0.909 (row K1).
equiv proves all 13,722 registers, 109 outputs and 1,395 macro inputs of the
grade's final netlist equal to the patched RTL synthesized at 909 ps. The
power workload ran ``core_clk`` at the grade's period ("the workload
test=workload runs core_clk at 0.91 ns, and the mode func signs it off at
0.909 ns"). All 102 figures of ``evd_1100`` equal run ``record-6``'s but the
RTL simulation's run time, and ``evd``'s and ``evd_eco``'s equal their
records (record 18 of 18 each). The closest pin to an electrical limit is
the input of ``u_eigbank1``'s enable buffer, 0.297 ns of slew at SS against
0.32 ns.

Own checks and faults
=====================

The release checks on release 1.3's build and on the grade's, each with its
time in the grade's run: check-scan (3 s), check-reset-x (1 s) and
check-throughput (3 s) on the patched RTL at 909 ps, check-clocks (6 s),
check-layout (13 s), count-hold (4 s), check-range (12 s), check-models
(73 s), check-array (19 s), check-interface (1 s), check-pin-access (1 s),
report-memory-paths (8 s) and check-gated-clocks (10 s). All passed on both
builds. On the grade's, check-models found the models within 1.02 ps (SS),
0.76 ps (TT) and 0.61 ps (FF) of the block; check-array timed the column at
909 ps on ``views/evd_1100``; check-interface held ``views/evd_1100`` to
release 1.0's interface; count-hold found 1,946 hold cells in 1,410
chains, none on a memory input; and check-gated-clocks found each of the
eleven memory clock pins toggling twice in every cycle with its enable high
and never otherwise, over 86,022 cycles at 909 ps (duties 2.68% to 13.93%).

Each of the grade's own checks judges the grade's inputs. The planted
faults of ``evd_1100``, run by sign-off in a copy of the project:
``gated_clock_enable_high`` (the enable of ``u_eigbank1``'s gate tied high
in the grade's routed netlist) failed ``make grade-check-gated-clocks`` with
"GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low";
``array_other_grade_views`` (release 1.3's views in place of the grade's)
failed ``make grade-check-array`` with "the views are of the 1000 ps grade";
``clocks_other_grade_windows`` (the 1.0 GHz grade's windows in place of the
grade's) failed ``make grade-check-clocks`` with "the memory windows are of
the 1000 ps grade". With release 1.2's windows, the grade's ``u_eigbank1``
at FF (46.4 ps) also falls outside their floor of 47 ps.

Targets
=======

Release 1.3 (run release-1.3) against the grade (run release-1.4):

========================================= ========================== ==========================
figure                                    release 1.3                evd_1100
========================================= ========================== ==========================
core clock at SS                          1,000 ps                   909 ps
placed timing at SS before the tree                                  +44.2 ps (run gate-1)
setup at SS, TT, FF (func)                +31.5, +270.9, +337.5 ps   +32.2, +190.3, +247.5 ps
hold at SS, TT, FF (func and shift)       +18.1, +15.8, +9.7 ps      +21.1, +19.5, +10.5 ps
scan shift setup at SS                    +551.0 ps                  +508.7 ps
memory clock pins before the flop mean    in release 1.2's windows   in the grade's windows
insertion at SS, TT, FF                   319.2, 242.4, 200.5 ps     325.5, 246.8, 202.7 ps
flip-flop skew at SS, TT, FF              25.8, 23.4, 22.6 ps        23.5, 22.3, 22.1 ps
port registers (farthest, any corner)     5.6 ps                     9.1 ps
north and south port registers            10.3 ps                    6.3 ps
hold cells (none on memory inputs)        1,096                      1,946
placed standard cells                     85,107                     88,712
utilization                               50.8%                      51.4%
SLVT share                                4.3%                       19.2%
leakage at TT, cells (with memories)      0.152 mW (1.441 mW)        0.285 mW (1.574 mW)
static IR drop                            0.30%                      0.30%
power at TT, the bench's workload         37.11 mW                   39.12 mW
of it in the cells                        15.02 mW                   16.82 mW
clock network                             3.00 mW                    3.33 mW
sequential, combinational                 6.05, 5.97 mW              6.67, 6.82 mW
of it in the memories                     22.09 mW                   22.31 mW
memory clock pins gated                   11 of 11                   11 of 11
models against the block                  within 0.99 ps             within 1.02 ps
four-copy column, inter-copy skew         255.2 ps SS, 127.8 ps FF   217.8 ps SS, 116.5 ps FF
LEF and pin order                                                    byte-equal to release 1.3's
pin access from a top                     383 of 383                 383 of 383
coverage, lines and branches              98.8%, 97.2%               98.8%, 97.2%
mutants, all and control                  100%, 95%                  100%, 95%
bench cycles (iteration, report, lone)    345, 31,866, 471           345, 31,866, 471
========================================= ========================== ==========================

Leakage at TT is summed from sign-off power's instance table of each
configuration in run ``release-1.4`` (``evd_eco`` for release 1.3), split
into the standard cells and the memories' typical view (1.289 mW in both).
Of the grade's 0.285 mW in the cells, 0.185 mW is in SLVT cells (release
1.3: 0.041 mW); fill and decap cells are counted with the cells.

Worst setup paths at SS of the grade (sign-off's report read by
``scripts/worst_paths.py``), with their threshold mix:

::

   +32.2 ps  core_clk   u_gs.u_factor.sum_negate$_DFF_P_ -> u_gs.u_factor.acc_re[49]$_DFF_P_/D
            data path 790 ps, most in logic (666 ps)
            threshold mix: LVT 12 cells 459 ps, SLVT 13 cells 331 ps
   +33.9 ps  core_clk   g_lane[2].u_lane.conj_2$_DFF_P_ -> g_lane[2].u_lane.product_re[31]$_DFF_P_/D
            data path 797 ps, most in logic (695 ps)
            threshold mix: LVT 17 cells 523 ps, SLVT 13 cells 274 ps
   +35.6 ps  core_clk   g_lane[0].u_lane.a_im[0]$_DFF_P_ -> g_lane[0].u_lane.ii_low[23]$_DFF_P_/D
            data path 804 ps, most in logic (634 ps)
            threshold mix: LVT 16 cells 601 ps, SLVT 6 cells 203 ps

The memory clock pins, measured on the grade's final database by ``make
check-clocks`` (the prediction's in brackets where it differs by more than
1 ps): SS 113.8 to 166.6 ps, TT 71.8 to 115.7 ps, FF 46.4 to 86.6 ps, all
inside the grade's windows. ``u_eigbank1`` is the tightest, 46.4 ps at FF
against its floor of 40 (foretold 47.1); the scratch's pins are at 53.2 and
52.7 ps against 47 (foretold 53.8 and 53.9). The gates' enables have at
least 54.6 ps of setup at SS (``u_inbuf0``; release 1.3: 164.6 ps) and the
input buffers' write setup at SS is 140.2 ps (release 1.3: 242.4).

DRC in other windows
====================

Runs ``drc-seed9`` and ``drc-seed10`` (``signoff run signoff/evd_1100.toml
--only drc --seed N -j 2`` on the working build's GDS of the grade, which
run ``release-1.4`` reproduced) each passed with 0 judged markers in
another 107 windows (1,845 s and 1,901 s; 117,312 and 118,853 markers in
rules that stock blocks break too, not judged). Which windows the three
draws share, and whether they hold the grade's clock gates, was not
counted.

Not run
=======

- No second or third placement attempt and no fallback pipeline register,
  since the first attempt passed the gate.
- Nothing was tried to take SLVT cells back to LVT on paths with slack to
  spare; the grade's leakage at TT is reported, not reduced.
- No flat timing of four copies at the top with the grade's netlist; the
  four-copy column check judges the grade's Liberty models only.
- Equivalence of the grade's final netlist against the patched RTL
  synthesized at 909 ps ran inside sign-off's ``equiv``; no separate
  ``make equiv`` was run on the grade.
