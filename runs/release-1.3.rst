===========
Release 1.3
===========

Release 1.3 gates each memory clock pin with its own access enable, as an
ECO on release 1.2's routed database (commit fd8c400). Release 1.2's RTL,
constraints, layout scripts and synthesis script are unchanged and
``make gds`` still rebuilds its final database, which is the ECO's start.
The RTL change is the patch ``eco/memory_clock_gates.patch``, the ECO is
``flow/clock_gate_eco.tcl`` with its edit in ``flow/clock_gate_edit.tcl``, and
``signoff/evd_eco.toml`` signs the result off beside release 1.2's own
configuration. The specification's "Memory clock gates" describes the
design. This record gives the runs.

What ran
========

- Run ``eco-1``: the first ECO on the working build (release 1.2's build,
  byte-equal to run release-1.2), with LVT gates and the memory root
  unchanged. It routed with 0 router violations, but ``u_eigbank1`` came out
  45.9 ps before the flip-flop mean at FF, under its window's floor of 47
  (see "Attempts").
- Runs ``e1`` to ``e3``: the same ECO with SLVT gates, with an SLVT memory
  root, and with both, each judged by ``make check-clocks`` at SS and FF.
- Run ``eco-2``: the sign-off command without the release bars on the build
  of ``e3``. It was stopped after 1,348 s, once electrical had failed on
  the two eigenvector banks' gate enables (0.514 ns of slew at SS against
  0.32). Lock, rebuilt, placement, design, size, structure, grid,
  crossings, coverage, equiv, frozen, macros, bench, lvs, parasitics, slack
  and corners had passed.
- Run ``record-4``: ``signoff run signoff/evd_eco.toml --record -j 10`` on the
  working build of commit a610414 with the enable buffers, which wrote
  ``evd_eco``'s rows of ``runs/signoff.csv`` (commit fd777ed). ``make
  eco-own-checks`` ran on the same build beside it.
- Runs ``drc-seed7`` and ``drc-seed8``: ``signoff run signoff/evd_eco.toml
  --only drc --seed N -j 2``, each with its own ``--out``, on the working
  build's GDS, the first while run ``release-1.3`` ran.
- Run ``record-5``: ``signoff run signoff/evd.toml --record -j 12`` on the
  working build of release 1.2 after the release run (SIGNOFF PASS, 29
  passed, with faults and record not applicable). It wrote ``evd``'s rows of
  ``runs/signoff.csv`` again, unchanged from run ``record-3``'s.
- Runs ``ci-10`` and ``ci-11``: ``bash .ci/run`` in fresh clones of a610414
  and 7e8fdf8 with an empty home folder.
- Run ``release-1.3``: a clean clone of commit 7e8fdf8 built by ``make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8 SYNTH_THREADS=8`` with an
  empty home folder: synthesis and the flow to release 1.2's GDS, the
  patched RTL's synthesis, the ECO's prediction, the ECO, both sets of views,
  the sign-off command on ``evd`` and then on ``evd_eco``, and every release
  check of our own on the ECO's build.

Release 1.2's record (``evd`` in ``runs/signoff.csv``) that the release run
compared with is run ``record-3``'s, since that build is reproduced byte for
byte. Run ``record-5`` renewed it after the release, and it did not change.

The netlist difference, stated before the ECO
=============================================

``make eco-predict`` applies the ECO's edit to release 1.2's final database
in a timing session at each corner, renames the replaced buffers' pins in
release 1.2's extracted parasitics to the gates', and times each gate on the
wires of the buffer that it replaces. It stops the build if a memory clock
pin is foretold outside its window. It stated:

::

    ECO: 11 gates and 2 enable buffers to add, 10 buffers to remove, 1 to swap in place,
         28 nets to route again
    ECO: u_eigbank0.u_clock_gate.u_enable_buffer at (178.902 91.260) R0 beside _105821_
    ECO: u_eigbank1.u_clock_gate.u_enable_buffer at (192.186 91.530) MX beside _105832_
    ECO: clkbuf_memory_root, the feed of clknet_memory_root, now BUFx16f_ASAP7_75t_SL

The nets are the nine tap nets and the memory root's net, the scratch's tap
and foot nets and its new read clock net, the eleven enable nets with the two
buffered ones, and three scan enable nets. Each gate, its place and its
Liberty delay and output slew against the buffer that it replaces, at SS and
FF, in ps:

============================== ================= ======================== ============= =============
gate (ICGx8DC SLVT)            place (um)        replaces                 SS delay,     FF delay,
                                                                          slew (was)    slew (was)
============================== ================= ======================== ============= =============
``u_covbank0.u_clock_gate``    (53.028 84.510)   ``clkbuf_memory_0_tap``  19.2, 14.7    11.3, 8.2
                                                                          (23.3, 13.7)  (13.1, 7.8)
``u_covbank1.u_clock_gate``    (53.838 86.130)   ``clkbuf_memory_1_tap``  20.1, 18.2    11.5, 9.8
                                                                          (24.0, 16.8)  (13.2, 9.3)
``u_covbank2.u_clock_gate``    (57.888 83.970)   ``clkbuf_memory_2_tap``  22.1, 27.8    12.0, 14.0
                                                                          (25.7, 24.6)  (13.7, 12.6)
``u_covbank3.u_clock_gate``    (52.866 78.840)   ``clkbuf_memory_3_tap``  21.8, 32.1    11.7, 15.2
                                                                          (25.3, 28.2)  (13.4, 13.2)
``u_covbank4.u_clock_gate``    (53.838 78.570)   ``clkbuf_memory_4_tap``  22.0, 36.4    11.8, 15.1
                                                                          (25.5, 31.5)  (13.5, 12.5)
``u_eigbank0.u_clock_gate``    (53.028 86.940)   ``clkbuf_memory_5_tap``  22.1, 39.8    11.8, 15.8
                                                                          (25.6, 33.4)  (13.6, 11.7)
``u_eigbank1.u_clock_gate``    (54.810 78.300)   ``clkbuf_memory_6_tap``  21.7, 40.2    11.7, 12.4
                                                                          (25.3, 32.8)  (13.5, 8.5)
``u_inbuf0.u_clock_gate``      (52.596 77.760)   ``clkbuf_memory_7_tap``  20.6, 20.4    11.6, 10.8
                                                                          (24.4, 18.8)  (13.4, 10.1)
``u_inbuf1.u_clock_gate``      (54.000 87.750)   ``clkbuf_memory_8_tap``  19.8, 17.4    11.4, 9.4
                                                                          (23.7, 16.0)  (13.1, 8.9)
``u_scratch.u_write_gate``     (175.392 30.240)  ``clkbuf_memory_9_foot`` 32.4, 43.9    17.4, 24.3
                                                                          (49.9, 66.3)  (24.6, 35.1)
``u_scratch.u_read_gate``      (177.012 32.670)  ``clkbuf_memory_9_foot`` 32.5, 43.9    17.4, 24.3
                                                                          (49.9, 66.3)  (24.6, 35.1)
``clkbuf_memory_root``         in place          BUFx16f LVT              39.1, 49.6    23.0, 34.2
                                                                          (38.0, 27.5)  (21.3, 17.2)
============================== ================= ======================== ============= =============

The root is BUFx16f in SLVT after the ECO.

Every gate is faster than the buffer that it replaces at both corners, and
its slew stays far below the memories' 227 ps. The foretold offsets are in
"Memory clocks" below, beside the measured ones. The enable pins had no wire
at this point, so their slew and slack were not foretold.

The ECO then measured 13 cells added, 10 removed, 1 resized and none moved
(sign-off ``frozen``), as stated. It routed the 28 nets again with 0 router
violations, and the router moved the wires of 18 neighbouring nets as well,
so ``frozen`` counts 46 nets rerouted. The frozen check's ``except`` list
names the ten removed buffers, the eleven gates, the first cell below each
gate (nine foot buffers and the scratch macro) and the memory root, 32 names
in all, and it passed with no name unmatched.

Sign-off
========

Run ``release-1.3`` ended in SIGNOFF PASS with the release bars for both
configurations, and ``make signoff`` exited 0 after every release check of
our own had passed on the ECO's build. Release 1.2's build came out byte-equal
to run release-1.2's (final DEF), the patched RTL's netlist and the ECO's
final DEF equal those of run ``record-4``, and the ECO's LEF, Liberty and pin
order equal the committed ``views/``. All 102 figures of ``evd_eco`` equal
``record-4``'s but the RTL simulation's run time. Excerpt of the log:

::

    signoff run signoff/evd.toml -j 10 --release
    PASS  faults       13 of 13 items passed, 225 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels
    signoff run signoff/evd_eco.toml -j 10 --release
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  slack        45 of 45 items passed, 587 s
    PASS  frozen       7 of 7 items passed, 640 s
    PASS  bench        16 of 16 items passed, 656 s
    PASS  rtl          7 of 7 items passed, 1764 s
          note: not a full proof: 2341 of 42648 compare points rest on 20000 random cycles (...)
    PASS  power        4 of 4 items passed, 2188 s
    PASS  gatesim      24 of 24 items passed, 2390 s
    PASS  ir           2 of 2 items passed, 2626 s
    PASS  drc          3 of 3 items passed, 2841 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2874 s
    PASS  faults       1 of 1 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd_eco: 32 passed; not applicable: antenna, levels
    signoff signoff/evd.toml: pass, 3134 s
    signoff signoff/evd_eco.toml: pass, 2918 s

The other checks of ``evd_eco`` passed as well: lock, placement, size,
structure, grid, design, parasitics, corners, crossings, coverage, lvs,
macros, constrained, exceptions, clocks, sdc, routing and goals. equiv proves
all 13,722 registers, 109 outputs and 1,395 macro inputs of the ECO's
netlist equal to the patched RTL's synthesized netlist. The planted fault
``gated_clock_enable_high`` failed the gated memory clock check with
"GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low", and
``evd``'s thirteen faults failed their checks as in release 1.2.

The release checks on the ECO's build, each with its time: check-scan (3 s),
check-reset-x (1 s) and check-throughput (3 s) on the patched RTL,
check-clocks (13 s), check-layout (27 s), count-hold (7 s), check-range
(32 s), check-models (118 s), check-array (35 s), check-interface (1 s),
check-pin-access (2 s), report-memory-paths (13 s) and check-gated-clocks
(10 s). All passed.

DRC in other windows
====================

Runs ``drc-seed7`` and ``drc-seed8`` (``signoff run signoff/evd_eco.toml
--only drc --seed N -j 2`` on the working build's GDS, equal geometry) each
passed with 0 judged markers in another 107 windows. The release's own
windows hold the nine gates at the memory root and both enable buffers,
seed 7's one gate and one buffer, and seed 8's one gate and both buffers. No
DRC window of the three runs held the scratch's two gates.

Targets
=======

Release 1.2 (run release-1.2) against release 1.3 (run release-1.3):

========================================= ========================== ==========================
figure                                    release 1.2                release 1.3
========================================= ========================== ==========================
memory clock pins gated by their enable   0 of 11                    11 of 11, each toggling
                                                                     twice in every cycle with
                                                                     its enable high and never
                                                                     otherwise
power at TT, the bench's workload         64.85 mW                   37.11 mW
of it in the cells, gates included        15.30 mW                   15.02 mW (estimate)
of it in the memories                     49.55 mW                   22.09 mW (estimate)
setup at SS (func)                        +31.5 ps                   +31.5 ps
hold at SS, TT, FF (func and shift)       +22.3, +15.8, +9.7 ps      +18.1, +15.8, +9.7 ps
scan shift setup at SS                    +551.2 ps                  +551.0 ps
memory clock pins before the flop mean    inside their windows       inside their windows
insertion at SS, TT, FF                   319.0, 242.2, 200.3 ps     319.2, 242.4, 200.5 ps
flip-flop skew at SS, TT, FF              25.9, 23.4, 22.6 ps        25.8, 23.4, 22.6 ps
port registers (farthest)                 5.6 ps                     5.6 ps
north and south port registers            10.3 ps                    10.3 ps
start cells moved                                                    0
hold cells                                1,096                      1,096
placed standard cells                     85,104                     85,107
utilization, SLVT share                   50.8%, 4.3%                50.8%, 4.3%
static IR drop                            0.53%                      0.30%
models against the block                  within 0.98 ps             within 0.99 ps
four-copy column, inter-copy skew         255.2 ps SS, 127.8 ps FF   255.2 ps SS, 127.8 ps FF
pin access from a top                     383 of 383                 383 of 383
coverage, lines and branches              98.8%, 97.2%               98.8%, 97.2%
mutants, all and control                  100%, 95%                  100%, 95%
interface, bench, cases, cycles, range    release 1.2's              unchanged
========================================= ========================== ==========================

Hold at SS fell by 4.2 ps, to +18.1 ps, on the read data of ``u_inbuf1``,
whose clock pin now arrives 1.9 ps earlier at SS. The memory path report
gives its read hold as 17.6 ps against 21.8 in release 1.2, so the edge's
sharper slew from the SLVT root and gate takes the rest.

Memory clocks
=============

Offsets before the flip-flop mean in ps, release 1.2 (run release-1.2),
foretold by ``make eco-predict`` and measured (``make check-clocks``):

============ ============ ===================== ============ ===================== ============ =====================
memory       SS window    SS: 1.2, foretold,    TT window    TT: 1.2, foretold,    FF window    FF: 1.2, foretold,
                          1.3                                1.3                                1.3
============ ============ ===================== ============ ===================== ============ =====================
u_covbank0   -31 to 210   158.0, 159.0, 159.4   0 to 201     111.1, 110.7, 111.3   19 to 194    85.1, 82.9, 83.6
u_covbank1   -35 to 194   154.7, 155.9, 155.9   -2 to 188    108.7, 108.5, 108.4   17 to 185    83.2, 81.3, 81.2
u_covbank2   -14 to 189   143.7, 144.2, 145.6   13 to 184    99.5, 98.9, 100.1     29 to 182    75.0, 72.8, 74.0
u_covbank3   -15 to 244   139.0, 139.4, 139.7   10 to 223    95.1, 94.3, 94.8      25 to 212    70.9, 68.5, 69.2
u_covbank4   -31 to 216   133.1, 133.5, 133.3   0 to 204     89.9, 89.2, 89.2      19 to 197    66.1, 63.9, 64.0
u_eigbank0   8 to 161     127.0, 126.8, 124.3   27 to 162    84.8, 83.6, 81.3      40 to 161    61.5, 58.9, 56.8
u_eigbank1   21 to 161    118.2, 118.8, 118.5   37 to 164    76.5, 75.9, 75.5      47 to 163    53.6, 51.6, 51.0
u_inbuf0     -8 to 168    151.5, 152.3, 151.9   15 to 170    105.8, 105.2, 105.0   29 to 168    80.4, 78.2, 78.2
u_inbuf1     -9 to 171    155.3, 156.5, 157.2   14 to 172    109.0, 108.7, 109.3   28 to 169    83.3, 81.4, 81.9
u_scratch    8 to 153     101.7, 107.6, 114.2   29 to 159    73.8, 73.1, 79.9      43 to 161    58.3, 52.1, 59.3
             (rclk)       101.7, 107.6, 113.3                73.8, 73.1, 79.1                   58.4, 52.1, 58.5
============ ============ ===================== ============ ===================== ============ =====================

Every pin is inside its window at every corner. ``u_eigbank1`` is still the
tightest, 4.0 ps above its floor at FF against 6.6 in release 1.2. The
prediction was within 2.5 ps of the measurement for the nine tap gates,
whose wires it had. For the scratch it took the foot's wire for both new
nets and missed by up to 7.2 ps, on the safe side.

Write and read slack of each memory (``make report-memory-paths``), and the
setup and hold slack of each gate's enable, in ps:

============ ========================= ========================= ==================
memory       SS: write setup, write    FF: write setup, write    gate enable setup
             hold, read hold (1.2)     hold, read hold (1.2)     SS, hold FF
============ ========================= ========================= ==================
u_covbank0   437.2, 199.6, 55.3        655.1, 76.9, 114.7        443.6, 209.2
             (440.8, 200.2, 58.8)      (655.6, 77.8, 115.2)
u_covbank1   406.9, 199.7, 42.3        640.1, 77.1, 107.8        449.3, 207.9
             (410.2, 200.9, 45.6)      (640.2, 78.1, 107.9)
u_covbank2   406.8, 203.9, 48.1        638.6, 72.9, 112.1        424.1, 214.5
             (410.8, 169.1, 52.1)      (639.5, 57.1, 113.0)
u_covbank3   408.3, 189.5, 109.2       639.5, 63.9, 146.5        435.8, 212.6
             (411.2, 165.3, 111.9)     (639.8, 57.2, 147.1)
u_covbank4   410.4, 201.6, 86.7        640.9, 69.9, 137.8        412.3, 223.5
             (412.8, 175.6, 89.0)      (640.9, 58.3, 137.7)
u_eigbank0   363.0, 125.0, 40.7        635.5, 26.4, 108.6        266.6, 259.5
             (362.8, 130.1, 40.4)      (633.0, 33.4, 106.1)
u_eigbank1   483.8, 106.9, 47.1        699.2, 13.6, 116.6        280.6, 268.7
             (486.5, 109.0, 49.7)      (698.7, 18.3, 116.1)
u_inbuf0     242.4, 169.5, 20.5        570.5, 58.9, 94.4         223.6, 218.6
             (245.1, 171.4, 23.2)      (570.3, 63.2, 94.2)
u_inbuf1     259.3, 175.8, 17.6        571.6, 63.6, 91.3         164.6, 214.1
             (270.9, 176.1, 21.8)      (573.2, 67.1, 91.9)
u_scratch    602.7, 117.1, 42.9        757.2, 25.1, 104.5        588.6, 117.0 (w)
             (618.1, 105.6, 57.5)      (762.1, 27.2, 108.6)      544.8, 135.5 (r)
============ ========================= ========================= ==================

The enables have at least 164.6 ps of setup at SS, because each gate is
clocked before the flip-flops that launch its enable.

Power
=====

Power at TT for the bench's workload falls from 64.85 mW to 37.11 mW
(sign-off ``power``, run release-1.3), in mW:

======================================== =========== ===========
part                                     release 1.2 release 1.3
======================================== =========== ===========
cells, gates included (estimate)         15.30       15.02
clock network                            3.29        3.00
flip-flops                               6.05        6.05
other logic                              5.96        5.97
memories (estimate, typical-only view)   49.55       22.09
the specification's fixed part           18.60       18.60
the view's leakage                       1.29        1.29
the view's clock and pin energy          29.66       2.20
total                                    64.85       37.11
======================================== =========== ===========

The cells' figure is an estimate where the macro pins' load enters.

Most of the saving, 27.46 mW, is the memory view's clock energy, which it
charges on every edge whether or not the macro is accessed. A production
memory spends far less on an edge without an access, so that part of the
saving is an estimate on this view. The cells save 0.28 mW, all in the clock
network. The memories' branch cells (release 1.2's 21 buffers against 11
buffers, 11 gates and 2 enable buffers, from sign-off's
``power/instances.tsv``) fall from 0.401 to 0.118 mW: their internal power
from 0.129 to 0.050 mW, and the switching of the wires and pins that they
drive from 0.272 to 0.067 mW. The second part includes the macro clock
pins' capacitance from the memory view.

Each gated pin toggles in the workload exactly twice in each cycle with its
enable high and never otherwise (``make check-gated-clocks`` on the ECO's
netlist, 85,992 judged cycles):

============================ ======== =============== ======== =========
pin                          enable   enabled cycles  duty     toggles
============================ ======== =============== ======== =========
``u_inbuf0.u_macro/clk``     ce_in    11,980          13.93%   23,960
``u_inbuf1.u_macro/clk``     ce_in    11,776          13.69%   23,552
``u_covbank0.u_macro/clk``   ce_in    4,135           4.81%    8,270
``u_covbank1.u_macro/clk``   ce_in    4,108           4.78%    8,216
``u_covbank2.u_macro/clk``   ce_in    4,108           4.78%    8,216
``u_covbank3.u_macro/clk``   ce_in    4,104           4.77%    8,208
``u_covbank4.u_macro/clk``   ce_in    3,212           3.74%    6,424
``u_eigbank0.u_macro/clk``   ce_in    9,972           11.60%   19,944
``u_eigbank1.u_macro/clk``   ce_in    9,972           11.60%   19,944
``u_scratch.u_macro/rclk``   ren_in   2,304           2.68%    4,608
``u_scratch.u_macro/wclk``   wen_in   2,304           2.68%    4,608
============================ ======== =============== ======== =========

On release 1.2's netlist every pin toggles 171,984 times, twice in every
cycle, and the same check fails there.

Attempts
========

The first ECO (run ``eco-1``) used LVT gates, ICGx8DC being the only clock
gate no slower than the BUFx12f that it replaces. It put ``u_eigbank1`` at
45.9 ps before the mean at FF, below its floor of 47 ps, although each gate
alone was faster than its buffer. The cause was the gates' clock pins: 6.8
fF each against the buffer's 2.7, nine of them on the memory root, which
delayed the root's output by 5 ps and its wire by 4 ps more. SLVT gates
alone (``e1``) gave 47.6 ps, an SLVT root alone (``e2``) 49.3 ps, and both
(``e3``) 50.8 ps, which the release keeps. The root's swap is in place, on
the same footprint, so nothing else moved. Gating ``u_eigbank1`` at its foot
instead would have kept the other gates' load on the root and added the
gate's pin load at the end of its 176 um branch wire, so it was not tried.

Run ``eco-2`` then failed electrical on the eigenvector banks' enables: a
NAND2x1 beside each bank drove its enable 130 and 150 um to the gate at the
memory root, with 0.51 ns of slew at SS. The ECO now feeds an enable that is
more than 120 um from its gate through a BUFx4f beside its driver. The worst
enable slew is now 0.13 ns at the gate and 0.28 ns at the buffer's input.

What was not run
================

- DRC judged the 107 windows of the release run and another 107 each of
  seeds 7 and 8.
  The ECO changed only the cells and wires near the memory root, at the two
  enable buffers and at the scratch's foot, and no judged window held the
  scratch's two gates. How many of the seeds' windows were new against release
  1.2's seeds was not counted, since those runs' window files were not kept.
- The mutant run drew no mutant in the gates' enables; one drawn on a bank's
  ``ce`` was set aside by the command's rule for a RAM's idle pins. The one
  survivor is release 1.2's (``u_gs.u_qpass`` multiplier reset).
- The SRAM views are typical only, so the memory paths, windows, power and
  IR drop are estimates, as before.
