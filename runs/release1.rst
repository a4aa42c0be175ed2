=============
Release run 1
=============

A clean clone of commit 7e886af was built with ``make signoff THREADS=6
SYNTH_THREADS=4 SIGNOFF_JOBS=4``: synthesis at three lanes, the flow to GDS
and then the whole sign-off run. ``make own-checks``, ``make views`` and
``make check-models`` followed on the same build. The flow took about five
minutes, and the sign-off run about two hours on four jobs while other work
shared the machine.

Build
=====

Synthesis gave 73,402 cells, 13,377 of them registers, 10,967 um2 of cells
and 1.1% SLVT. The outline derived from it is 278.64 x 185.76 um. The flow's
own reports, setup at SS and hold at FF:

=========== ========== ===== ========== ============== =====================
stage       setup      TNS   hold       utilization    note
=========== ========== ===== ========== ============== =====================
placed      +48.3 ps   0     -16.3 ps   49%            hold before the tree
clock tree  +26.4 ps   0     +10.0 ps   51%
routed      +20.8 ps   0     +10.1 ps   51%            0 router violations
ECO         +25.6 ps   0     +10.3 ps   52%
=========== ========== ===== ========== ============== =====================

Global routing left a few single-track hot spots (usage at or one over
capacity in 0.57 um tiles) and no overflow that the router could not clear.
The final netlist has 93,571 standard cells without fill and taps.

Sign-off
========

Every check passed but ``drc`` (and those listed under "Not judged" below).

==================== ======================================================
check                result
==================== ======================================================
slack                45 of 45: func setup +32.8 ps at SS, +297.5 at TT,
                     +338.4 at FF; hold +27.0 (SS), +18.3 (TT), +9.1 ps (FF);
                     shift hold +27.0, +18.3, +9.1 ps
clocks, electrical,  pass
sdc, constrained,
exceptions, corners,
parasitics
equiv, rtl           pass; 2,244 of 41,635 rtl compare points rest on 20,000
                     random cycles (lane multiplier halves)
structure, crossings pass; the register port's synchronizers and the held
                     address, data and read data matched
bench, gatesim       pass: 10 runs on the RTL and on both netlists
coverage             lines 99.4%, branches 98.1%
placement, macros,   pass
grid, routing, lvs
power, ir            pass; static drop 0.53% on VDD and on VSS
drc                  fail: 27 markers of V7.M7.EN.1 (enclosure of V7 by
                     M7), all at y = 1.22 um between x = 109.7 and
                     247.9 um, on the supply grid's first row at the south
                     edge (107 of 532 windows checked)
==================== ======================================================

The DRC markers sit where the M7 supply straps ended on the die's south edge
and their V7 stacks lost the enclosure. The grid was changed afterwards to
drop the edge rows and end every strap cleanly at the north and south edges
(commit b418d01). That alone did not cure it: the M7 straps ended on an
M8 strap's V7 cuts with 4 nm of M7 past them. Commit 02ae158 runs them the
full height, and a KLayout check of a 6 um strip at the south edge went from
145 markers to 0. The whole sign-off DRC was not rerun.

Own checks
==========

================ =========================================================
check            result
================ =========================================================
check-scan       pass: 8 chains (1,877 or 1,878 flops in chains 0 to 6,
                 87 in chain 7), 512 bits compared at each output
check-reset-x    pass: no unknown output after both resets
check-clocks     pass: insertion 333.7 ps (SS), 258.4 (TT), 216.7 (FF), all
                 at a memory clock pin; flip-flop skew 25.3, 22.6, 22.2 ps;
                 port registers within +10.7 ps of the mean; north and south
                 port registers within 8.3 ps of each other
check-layout     pass: 75 twin pins exact, no east pin, no wire or via on
                 the 1,451 reserved M7 tracks, signals on M1 to M7,
                 utilization 51.8%, SLVT 2.0%
check-models     fail: 32 core_clk minimum pulse width entries per corner
                 lie above the routed block's own figure, by up to 29.9 ps
                 (SS), 20.9 (TT) and 14.3 (FF); every other entry of the
                 three models lies within 2.7 ps
================ =========================================================

The pulse-width entries are pessimistic: the model writer leaves out the
clock reconvergence pessimism correction that the routed block's timing
applies inside the block (21 ps at SS). A top that uses the models reads a
larger minimum pulse width than the block needs, which costs nothing at a
1.0 ns period with 50% duty.

Throughput
==========

The workload run gave 345 cycles an iteration and 31,860 cycles from the
last beat to the last report word. The lone subband took 465 cycles an
iteration at three lanes, against the limit of 400; the same bench at four
lanes (a private copy with ``DEFAULT_LANES`` = 4) gave 378.
