===========
Release 1.6
===========

Release 1.6 (``evd_spare``) puts spare cells into the 1.0 GHz grade's
hand-off. On release 1.3's signed-off final database (release 1.2's block
after the clock gate ECO), 92 groups of 13 LVT cells take the place of fill
and decap, every input tied to the group's tie cell and every output open,
so that a fix found after a chip commits the base layers can be made in
metal alone. No cell of release 1.3 moved, and the only new wires are the
92 tie nets. Release 1.3 stays as it is, signed off and buildable; its
views moved to ``views/release-1.3``, and release 1.6's are in ``views/``
with the spare list ``views/evd_spares.txt``. One metal-only ECO was then
rehearsed on the spares (``make metal-trial``), which is not a release.

``eco/spare.mk`` holds the stage's make rules, ``eco/spare_kinds.txt`` the
group, ``scripts/spares.py`` the plan, the hand-off list, the distance
check and the frozen exceptions, ``flow/spare_place.tcl`` the edit,
``scripts/held_wiring.py``, ``flow/held_route.tcl`` and
``flow/held_wires.tcl`` the held-wiring route, and ``signoff/evd_spare.toml``
the sign-off configuration with the locked limits
``signoff/evd.limits.toml`` and the generated
``signoff/evd_spare_frozen.toml``. The rehearsal is ``eco/metal_trial.mk``,
``eco/id_trial.patch``, ``eco/id_trial_edit.txt``, ``flow/metal_trial.tcl``,
``flow/metal_trial_edit.tcl`` and ``signoff/evd_metal_trial.toml``.

What ran
========

- Run ``eco-3``: ``make eco-gds`` from an empty build folder, then ``make
  eco-rtl eco-synth``: release 1.3's final DEF came out with the MD5 of its
  record, 58a68bcd1b9cfd167c0e9001aaa0ad33.
- Run ``confirm-3``, the first confirmation: group 046 alone
  (``make spare-gds SPARE_ONLY_GROUP=046``) judged by ``signoff run
  signoff/evd_spare.toml --only frozen,routing,structure,equiv,lvs,clocks``
  with its own ``--out`` (see "First confirmation"). A first try of it was
  stopped once ``structure`` showed the tie cell's output unconnected (the
  edit matched the tie cell by a handle's name, not the instance's); the
  run below is the one after the fix.
- Run ``spare-1``: the first full stage (91 groups). The held-wiring route
  stopped with 27 violations, 23 of them shorts between existing M2 wires
  and the M2 inside ``SDFHx1`` spares or their tie nets. See "Groups".
- Run ``spare-2``: the stage with sites under existing M2 wiring refused:
  92 groups, 1,196 cells, the tie nets routed with no violation; views,
  spare list and frozen exceptions committed from it (commit 0d4fa88).
- Run ``record-9``: ``signoff run signoff/evd_spare.toml --record -j 10`` on
  run ``spare-2``'s build: SIGNOFF PASS, 30 passed; it wrote ``evd_spare``'s
  rows of ``runs/signoff.csv`` (commit e3a5efa).
- ``make spare-own-checks`` and ``make eco-own-checks`` on the working
  builds: all passed (see "Own checks").
- The five planted faults of ``evd_spare``, each in a fresh clone of
  commit e3a5efa with its ``needs`` copied in: each build step ran and each
  command failed with the message that the configuration names.
- Run ``trial-1``: ``make metal-trial`` on run ``spare-2``'s build (2 min 4
  s); run ``trial-so-1``: ``signoff run signoff/evd_metal_trial.toml
  --only frozen,routing,equiv,lvs,drc,slack,electrical`` with its own
  ``--out``; runs ``trial-drc1`` to ``trial-drc5``: ``--only drc
  --seed N``, each with its own ``--out``; run ``trial-sim-1``: ``--only
  gatesim``. See "Rehearsal".
- Run ``release-1.6``: see "Sign-off".

First confirmation
==================

Run ``confirm-3`` placed, tied and routed group 046 alone (13 cells at
67.39, 69.66 um; six fill and decap cells gave way) in a copy of the start,
and judged it against release 1.3's final DEF:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 280 s
   FAIL  frozen       19 of 26 items passed, 430 s
           fail clock_tree: 1 changes: spare_046_sdfh_1 (added)
           fail logic: 1 changes: spare_046_sdfh_1 (added)
           fail layer/M1: 1 changes: spare_046_lo (VIA12 new at 67.419 69.777)
           fail layer/M2: 1 changes: spare_046_lo (VIA12 new at 67.419 69.777)
           fail layer/M3: 1 changes: spare_046_lo (VIA23 new at 69.777 69.705)
           fail layer/V1: 1 changes: spare_046_lo (VIA12 new at 67.419 69.777)
           fail layer/V2: 1 changes: spare_046_lo (VIA23 new at 69.777 69.705)
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  routing      6 of 6 items passed, 909 s
   PASS  clocks       16 of 16 items passed, 1378 s

So ``frozen`` counts the tie net's wires as changes on every layer they
touch, and counts the spare flip-flop as an added register (``logic``) and
an added clock tree sink (``clock_tree``), although no clock reaches it. It
counted neither the twelve combinational spares nor the tie cell under
``logic``, and neither the removed fill and decap nor the new fill under
``placement``. ``structure`` (no undriven pin, loop or unread input),
``equiv`` against release 1.3's patched RTL netlist, ``lvs``, ``routing`` and
``clocks`` accepted tied, unloaded spares and an unclocked flip-flop.
``signoff/evd_spare_frozen.toml`` therefore lists each tie net and each
spare flip-flop under ``except``, generated from the spare list by
``scripts/spares.py except`` (``make spare-except``); with it, run
``record-9``'s ``frozen`` passed 27 of 27, its ``listed`` item finding no
name that matches no change.

Groups
======

A group is the design's most used size of each function, in LVT, in this
order along one row: two ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``XOR2x2``, ``TIELOx1``, ``SDFHx1``, ``OAI22x1``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``INVx1`` (13 cells, 5.238 um). The tie cell sits in the middle,
so that the tie net's 26 inputs lie within about 2.7 um of it.

``make spare-plan`` (``scripts/spares.py plan``) reads the start DEF and
cuts the die into 20 x 20 um tiles; each of the 90 tiles that hold
standard-cell rows gets a group at the legal empty site nearest its centre
(Manhattan, group centre to tile centre). A site is empty where the span
holds only fill and decap; taps and every other cell stay. A span is refused
inside a memory's pin corridor (7 um, half the 14 um channel between a pair
of memories, outside each memory's pin edge, along its height and halo) and
under existing M2 signal wiring. The rows stop at the memories' halos, so no
site lies in a halo.

The second rule came from run ``spare-1``. ``SDFHx1`` is the one kind with
M2 inside it (six M2 bars and their V1 cuts), and the first plan put groups
on fill under existing M2 wires. The held-wiring route then ended with 27
violations, 23 of them shorts such as ``net:_017127_ inst:spare_060_sdfh_1``
on M2 and ``net:_008081_ net:spare_045_lo`` where no free M2 track was left
for the tie net. The plan now reads the start's M2 wires, patches and via
pads and refuses any span whose inside (27 to 243 nm above the row's edge,
off the rails) lies under one. In run ``spare-2`` the tie nets then routed
with no violation. The price is distance from the tile's centre: 43 groups
lie more than 5 um from their target, the farthest 28.3 um.

The distance check then runs on the planned list before any edit: from
every standard cell's centre (85,107 cells, without fill, decap, taps and
memories) to the nearest spare of each kind, at most 25 um. Where a cell is
farther, a group goes to the legal empty site nearest that cell, and the
check runs again. Two groups were added (for ``load_slew7588``, 28.27 um,
and ``_096067_``, 27.73 um), so the plan holds 92 groups and 1,196 cells.
Farthest cell from each kind on the planned list and again on the final
block (``make spare-check-distance``, the same figures):

====== ======== ==================
kind   farthest cell
====== ======== ==================
aoi22  24.65 um ``rebuffer5961``
buf    24.81 um ``_107140_``
inv    22.11 um ``_150323_``
nand2  22.60 um ``_096985_``
nor2   22.60 um ``_096938_``
oai22  24.79 um ``_097016_``
sdfh   24.73 um ``_096938_``
tie    24.57 um ``_096985_``
xor2   24.65 um ``_097046_``
====== ======== ==================

The check on the final block also holds the block to the committed spare
list (every listed cell of its master at its place and orientation, every
``spare_`` cell listed, 13 kinds a group), checks that each group's tie
cell drives its tie net and that every input of the group, and nothing
else, is on it (2,484 spare pins), and that no spare flip-flop appears in
the scan chain report. With groups 040 to 045 taken out of the list
(``tests/faults/spare_groups_removed.py``, sign-off fault
``spare_distance_groups_removed``) it failed: 10,189 cell distances over
25 um (35.40 um farthest) and 78 spare cells not listed.

``make spare-start-check`` with release 1.2's final DEF in place of release
1.3's printed "SPARE START FAIL: build/eco/layout/evd_final.def has MD5
58dc20815236758c3fd26de6ee23b721, release 1.3's final DEF
58a68bcd1b9cfd167c0e9001aaa0ad33" and stopped (sign-off fault
``spare_start_other_def``).

Edit and wires
==============

``flow/spare_place.tcl`` removed the 500 fill and decap cells under the
groups (each checked against the plan's list and the flow's fill masters),
created and placed the 1,196 spares in their rows' orientation, filled the
freed gaps again (``filler_placement`` with the flow's fill masters, new
instances named ``SPARE_FILL_*``), connected the supplies, passed
``check_placement``, then made the 92 tie nets (``spare_NNN_lo``, 2,392
inputs) and only then set dont_touch on every spare and tie net.

The tie nets were then routed alone. ``scripts/held_wiring.py hold`` wrote a
copy of the placed DEF in which every other net (94,756) is a special net
with its wiring as special wires of the same shapes (its connections kept,
so the router sees its pins as taken); ``flow/held_route.tcl`` read it in a
scratch session and routed the 92 tie nets on M1 to M3 (0 violations; the
whole session took under a minute); ``flow/held_wires.tcl`` copied their routes into the
placed database with the database's own wire encoder and wrote the final
database, DEF, netlist and extraction. The make then splices the routes
into the placed DEF with ``scripts/held_wiring.py splice`` and stops unless
the final DEF equals it byte for byte; it did. The tie nets hold 536.6 um of
wire (M1 8.8, M2 492.1, M3 35.7) with 1,911 V1 and 870 V2 cuts.

Frozen
======

Sign-off ``frozen`` against release 1.3's final DEF (run ``record-9``;
release run in "Sign-off"): 1,196 cells added, 0 removed, 0 resized, 0
moved, 92 nets rerouted (the tie nets); ports, pins, pin order, outline,
clock tree, logic and placement unchanged; every layer M1 to M9 and V0 to V9
unchanged but for the excepted tie nets. The removed fill and decap and the
new fill are not counted.

Release 1.3 against release 1.6
===============================

========================================= ========================== ==========================
figure                                    release 1.3                release 1.6
========================================= ========================== ==========================
spare groups, cells                       none                       92, 1,196
farthest standard cell from a kind        n/a                        24.81 um (buf)
cells added, removed, resized, moved                                 1,196, 0, 0, 0
nets rerouted                                                        92 (the tie nets)
metal and via layers                                                 unchanged but for the tie nets
setup at SS, func                         +31.5 ps                   +31.5 ps
setup at TT, FF, func                     +270.9, +337.5 ps          +270.9, +337.0 ps
scan shift setup at SS                    +551.0 ps                  +551.0 ps
hold at SS, TT, FF, func and shift        +18.1, +15.8, +9.7 ps      +18.1, +15.8, +9.7 ps
insertion, skew at SS                     319.2, 25.8 ps             319.2, 25.8 ps
memory path reports                                                  within 0.1 ps of release 1.3's
memory offsets                            in their windows           in release 1.3's windows
utilization                               50.8%                      51.1%
placed cells without fill and taps        85,107                     86,303
hold cells                                1,096                      1,096
IR drop                                   0.30%                      0.30%
cells' leakage at TT                      0.152 mW                   0.153 mW (spares 0.0011)
power at TT, the bench's workload         37.11 mW                   37.11 mW
scan chains                               7 of 1,946, 1 of 85        the same; 92 spare flops outside
memory clock pins gated                   11 of 11                   11 of 11
models against the block                  within 0.99 ps             within 0.99 ps
four-copy column, inter-copy skew         255.2 ps SS, 127.8 ps FF   255.2 ps SS, 127.8 ps FF
LEF, pin order, bound SDCs                                           byte-equal to release 1.3's
pin access from a top                     383 of 383                 383 of 383
DRC, judged markers                       0                          0
coverage, lines and branches              98.8%, 97.2%               98.8%, 97.2%
mutants, all and control                  100%, 95%                  100%, 95%
bench cycles (iteration, report, lone)    345, 31,866, 471           345, 31,866, 471
========================================= ========================== ==========================

Release 1.6's figures are run ``record-9``'s and its own checks' on run
``spare-2``'s build; release 1.3's are those of ``evd_eco`` in run
``release-1.6`` and of release 1.3's own checks on run ``eco-3``'s build,
equal to run ``release-1.3``'s. Setup at FF is 0.5 ps lower, the only
timing figure that moved; its path was not traced. The memory path reports
of release 1.6 differ from release 1.3's by at most 0.1 ps (one figure in each
of five of the 33 pin rows at SS, TT and FF; the clock check's figures are equal).

Spares' leakage
===============

``scripts/leakage.py split`` on sign-off power's instance table (run
``record-9``): the cells leak 0.1532 mW at TT (LVT 0.1119, SLVT 0.0413),
1.4422 mW with the memories. The 1,196 spares leak 1.10 uW of it, and draw
no other power in the bench's workload, since their inputs never move;
the other cells leak 0.1521 mW, release 1.3's figure. Power at TT is
37.11 mW, as release 1.3's.

Rehearsal
=========

The trial changes the ID register's low byte from 0x31 to 0x32
(``eco/id_trial.patch`` on release 1.3's patched RTL). In the netlist, the
ID address select ``_060633_`` (an AND of the twelve address bits' ``QN``)
reaches read data bit 0 only at pin ``B`` of the OR3 ``_129819_``, and bit 1
of the read value (``_070009_``) is low whenever the ID address is
selected. So the edit (``eco/id_trial_edit.txt``) moves ``_129819_/B`` to
the net on its pin ``A`` (``_060638_``), which drops the ID term from bit 0,
and feeds bit 1's AO32 (``_137797_``, pins ``A2`` and ``A3``) from an XOR2
spare of ``_070009_`` and ``_060633_``, which acts as their OR. One spare is
used: ``spare_057_xor2_1`` at 9.207, 90.045 um, the nearest XOR2 to the
pins it joins (dont_touch cleared on it; the tie net's cleared for the edit
and set again). No flip-flop is used, so the spare flip-flop rule of the
integration notes is untried.

``flow/metal_trial.tcl`` made the edit on a copy of release 1.6's final
database with the committed spare list and destroyed the wiring of the five
nets whose pins changed; the held-wiring session routed those five on M1 to
M5, and the final DEF equalled the edited DEF with the routes spliced in.
Wire of the changed nets, um (release 1.6, then the trial):

====================== ====================== ========================================
net                    release 1.6            trial
====================== ====================== ========================================
``_060633_``           10.17 (M2, M3, M4)     15.32 (M1 0.02, M2 0.04, M3 0.82, M4 7.54, M5 6.91)
``_060638_``           2.00 (M2)              2.14 (M2 0.11, M3 0.09, M4 1.94)
``_070009_``           6.35 (M2, M3, M4)      13.44 (M2 0.07, M3 0.18, M4 6.23, M5 6.96)
``id_trial_read_bit1`` new                    7.26 (M1 0.01, M2 0.31, M3 6.95)
``spare_057_lo``       5.62 (M1, M2, M3)      5.57 (M1 0.11, M2 3.11, M3 0.08, M4 2.27)
====================== ====================== ========================================

``make metal-trial`` took 2 min 4 s on four threads with the trial RTL's
synthesis (run ``trial-1``). Run ``trial-so-1`` (45 min, beside run
``record-9``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  electrical   13 of 13 items passed, 825 s
   PASS  slack        45 of 45 items passed, 828 s
   PASS  routing      6 of 6 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 2713 s
   SIGNOFF PARTIAL evd_metal_trial (not signed off): 7 passed; not run: ...

``frozen`` kept base layers (the same cells and fill in the same places),
placement, clock tree, ports, pins, pin order and outline against release
1.6's final DEF, so only metal and via shapes changed. ``equiv`` proved the
edited netlist equal to the trial RTL's synthesized netlist. Setup at SS
stayed +31.5 ps and hold at FF +9.7 ps, on release 1.6's worst paths.

Run ``trial-sim-1`` (``--only gatesim``, own ``--out``) ran the bench on
the trial's synthesized and final netlists: 18 of 24 items passed, and the
six that failed are the tests ``regs``, ``core_reset`` and ``cfg_reset`` on
each netlist, for every seed and start state. Every error is an ID read of
0x45564432 where the bench expects 0x45564431:

.. code-block:: text

   ERROR at cycle 103: ID: register 0x000 reads 0x45564432, expected 0x45564431 (mask 0xffffffff)
   ERROR at cycle 3463: ID after a write: register 0x000 reads 0x45564432, expected 0x45564431 (mask 0xffffffff)
   ERROR at cycle 1053: ID reads 0x45564432 when read during a core reset
   ERROR at cycle 2658: ID reads 0x45564432 in the first access after a register port reset

So the bench fails on the ID read alone, as the trial intends.

DRC windows of the trial
------------------------

``scripts/drc_windows.py`` places each drawn window on sign-off's grid of
28 by 19 windows by the centre of the window file's own shapes, and counts
the windows that the changed nets' wires touch in release 1.6's DEF or the
trial's. Four windows hold changed wires; after six draws, three were
judged, each with 0 judged markers:

=========== =============================== ============================================ ==========================
window      area (um)                       changed nets                                 judged by
=========== =============================== ============================================ ==========================
0, 8        0.00 to 9.95, 78.21 to 87.99    ``_060633_``, ``_070009_``,                  ``trial-so-1``
                                            ``id_trial_read_bit1``
0, 9        0.00 to 9.95, 87.99 to 97.77    ``_060633_``, ``_070009_``,                  ``trial-drc2``
                                            ``id_trial_read_bit1``, ``spare_057_lo``
1, 8        9.95 to 19.90, 78.21 to 87.99   ``_060633_``, ``_060638_``, ``_070009_``     ``trial-drc4``, ``trial-drc5``
1, 9        9.95 to 19.90, 87.99 to 97.77   ``_070009_``, ``spare_057_lo``               not judged
=========== =============================== ============================================ ==========================

The six draws (run ``trial-so-1`` and runs ``trial-drc1`` to ``trial-drc5``,
seeds 1 to 5, each ``--only drc`` with its own ``--out``) all passed with 0
judged markers, in 2,713 s and 4,053 to 4,269 s each beside the release run
(116,819 to 122,155 markers in rules that stock blocks break too, not
judged). Window 1, 9 was left unjudged: it holds a part of ``_070009_``'s
new M4 and M5 wire and of ``spare_057_lo``. Runs ``trial-drc4`` and
``trial-drc5`` were first started at one job each and stopped at about a
fifth of their windows, since they would not have ended in time; they were
then run again at two jobs each, and those runs are the ones given here.

Sign-off
========

Run ``release-1.6`` (commit e3a5efa in a clean clone with an empty home
folder, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8
SYNTH_THREADS=8``, started 20:18 UTC) built releases 1.2 to 1.6 in about
40 minutes and then ran the sign-off command on each configuration. When
this record was written it had printed:

.. code-block:: text

   SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS evd_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS evd_1100: 32 passed; not applicable: antenna, levels

and then

.. code-block:: text

   SIGNOFF PASS evd_1100_lkg: 32 passed; not applicable: antenna, levels
   PASS  faults       5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS evd_spare: 32 passed; not applicable: antenna, levels

for ``evd_spare``, whose other checks all passed as in run ``record-9``.
The release checks of our own then passed on release 1.3's build but
stopped on release 1.4's at check-views ("OWN CHECKS STOPPED: the committed
views in views/release-1.3 are not the views built"): the ECO make passed
``views/release-1.3`` to every grade's ECO build, the 1.1 GHz grade's too.
Commit c2e4223 makes it follow the grade. Releases 1.5's and 1.6's checks
were still running when this record was written. The DRC runs beside it made
each sign-off take about twice its time in run ``release-1.5``. Run
``record-9`` is the full sign-off of ``evd_spare`` that has ended, on the
working build that the release run rebuilt byte for byte:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       27 of 27 items passed, 659 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  slack        45 of 45 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 835 s
   PASS  routing      6 of 6 items passed, 1711 s
   PASS  gatesim      24 of 24 items passed, 2099 s
   PASS  power        4 of 4 items passed, 2389 s
   PASS  drc          3 of 3 items passed, 2484 s
   N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd_spare: 30 passed; not applicable: antenna, levels, faults, record

``faults`` and ``record`` run only at a release.

Own checks
==========

``make spare-own-checks`` on run ``spare-2``'s build: the spare list equal
to the one built, the distance and tie check passed, then ``check-views``
(every view equal to the one built) and each release check: check-scan
(46 s), check-reset-x (2 s), check-clocks (31 s), check-layout (63 s),
check-throughput (16 s), count-hold (4 s), check-range (17 s),
check-models (112 s), check-array (33 s), check-interface (1 s),
check-pin-access (1 s), report-memory-paths (13 s) and check-gated-clocks
(68 s); all passed. ``make eco-own-checks`` on release 1.3's build passed
the same list with ``views/release-1.3``.

Byte-equal rebuild
==================

MD5 sums of run ``release-1.6``'s build; each equals the run named, and the
earlier releases' equal their release records:

=========================================== ================================ ==============================
file                                        MD5                              also in
=========================================== ================================ ==============================
release 1.2's synthesized netlist           7b0fc9f2ebeb38789504cbe563aaf2b6 release-1.2 to release-1.5
release 1.2's final DEF                     58dc20815236758c3fd26de6ee23b721 release-1.2 to release-1.5
release 1.3's final DEF                     58a68bcd1b9cfd167c0e9001aaa0ad33 release-1.3 to release-1.5, eco-3
release 1.3's patched RTL's netlist         a735fd737af85204f81f100d2ccd7072 release-1.3 to release-1.5
release 1.4's synthesized netlist           b62c2055b5a1ecedc91d42618f48010f release-1.4, release-1.5
release 1.4's final DEF before the ECO      12473280b9ec72b80f47d72f6e8d09b3 release-1.4, release-1.5
release 1.4's final DEF                     7a5dd7708e9e117b9466e3c93bc63c47 release-1.4, release-1.5
release 1.4's patched RTL's netlist         ec8b6d0fe9fb66185bc72a3f03afe1f7 release-1.4, release-1.5
release 1.5's swap list                     1497aa5daa928ca6328b623cbe599897 release-1.5
release 1.5's final DEF                     4ca8c21a760c738aec1f474ba755bf54 release-1.5
release 1.5's final netlist                 eb3326a1257199d6c2ff4c126be718e0 release-1.5
release 1.6's planned groups                7986d10e900c0f8cc97ae037d74304aa spare-2
release 1.6's final DEF                     eb90d6444805dcb2a88845e2de99c4cc spare-2
release 1.6's final netlist                 21f69989b2b6ecba986dfb2896acb2ae spare-2
release 1.6's Liberty, SS                   21e30516e87e98be329212eeb59eee99 spare-2, committed
release 1.6's Liberty, TT                   6aa3a5e542c84a022a19e22297ec7263 spare-2, committed
release 1.6's Liberty, FF                   cd2038641296647b1e234f535719c6e1 spare-2, committed
release 1.6's spare list                    35ebc45319bc2330a681190b0933469e spare-2, committed
=========================================== ================================ ==============================

Every committed view of releases 1.2 (``views/release-1.2``), 1.3
(``views/release-1.3``), 1.4 (``views/release-1.4``), 1.5
(``views/evd_1100``) and 1.6 (``views/`` with the spare list) came out
byte-equal: sign-off ``rebuilt`` of each configuration and each build's
check-views. Release 1.6's LEF, pin order and bound SDCs are byte-equal to
release 1.3's. The locked files are unchanged (sign-off ``lock`` in each configuration).

DRC of release 1.6
==================

Runs ``drc-seed17`` and ``drc-seed18`` (``signoff run signoff/evd_spare.toml
--only drc --seed N -j 2``, each with its own ``--out``, in run
``release-1.6``'s clone, on its own GDS, MD5 abff58ac...) passed with 0
judged markers in two draws of 107 windows each (4,194 s and 4,193 s beside
the release run; 120,289 and 119,512 markers in rules that stock blocks
break too, not judged). By ``scripts/drc_windows.py --groups
views/evd_spares.txt``, the 92 groups lie in 153 windows; the two draws
judged 68 of them, which touch 56 of the groups. Run ``record-9``'s own
draw on the working build's GDS (merged from the same final DEF) judged 44
of the 153, touching 41 groups, with 0 judged markers. The release run's
own draw was not counted, since its sign-off of ``evd_spare`` had not run
when this was written.

Not run
=======

- No spare was used for a real fix; the rehearsal's trial patch is not a
  release and has no views.
- The spare flip-flop rule is untried: the rehearsal needed no flip-flop.
- No flat timing of four copies at the top with release 1.6's netlist;
  the four-copy column check judges release 1.6's Liberty models.
- The gaps beside the groups were filled with fill cells and decap as the
  flow's fill step chose; the decap lost under the groups was not counted
  against the grid's noise, which no check judges.
- The planned list's distance check and the final block's use one script;
  no second implementation checks it.
