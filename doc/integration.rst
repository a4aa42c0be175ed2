=============================
Oyapock-EVD integration notes
=============================

The modem places four copies of the hard macro ``evd`` in a north-south
column, one per component carrier. The copies are identical. Each one learns
its carrier index from a register, and the report chain enters each copy on its
north edge and leaves on its south edge, so the copies connect by abutment and
need no routing between them. The north port of the top copy is left idle
(``north_valid`` tied low), and the south port of the bottom copy feeds the
report sink. What each port does is in the Oyapock-EVD interface document.
These notes cover what the chip lead needs to place, time, power, reset and
test the column.

Hand-off views
==============

The make target ``views`` builds the full set under ``build/views/`` from the
final layout. Built files are not committed, so the views come from a build of
the released checkout.

================================= =============================================
view                              file
================================= =============================================
GDS                               ``evd.gds``
LEF abstract                      ``evd.lef``
Liberty at SS, TT and FF          ``evd_SS.lib``, ``evd_TT.lib``, ``evd_FF.lib``
netlist                           ``evd.v``
SPEF                              ``evd.spef``
SDC                               ``evd.sdc`` (functional, without the driving
                                  cell the models were written without), and
                                  ``evd_func.sdc`` and ``evd_shift.sdc``
pin order                         ``evd.pins``
================================= =============================================

The LEF leaves every third M7 track open for the top. ``make check-models``
holds each Liberty model to the routed block's own timing at its corner.

The netlist is the routed one with the scan chains stitched, without fill and
tap cells. The SDC files constrain the block alone. Their port budgets count
from the mean clock arrival through a helper of the sign-off installation, so
at the top the column is timed from the Liberty models and the SPEF, not from
these files. The SRAM macros have a typical view only. Every port of the block
lands on or leaves from a register, so no memory arc appears in the port timing
of the models.

Placing the copies
==================

All four copies are placed in R0 at the same x, each one's south edge on the
north edge of the copy below. Another orientation would move the chain pins off
their twins. The pins sit on three edges:

===== ================================================= ===========
edge  ports                                             layers
===== ================================================= ===========
west  clocks, resets, ``ce_*``, ``cfg_*``, ``scan_*``   M4 and M6
north ``north_*``                                       M5
south ``south_*``                                       M5
east  none
===== ================================================= ===========

The west pins lie below the row of SRAM macros, with ``core_clk`` on M6 at the
top of the logic band. The chain pins lie in the band east of the macro row,
ordered from west to east as data bits 0 to 63, tag bits 0 to 7, last, valid
and ready. Each south pin sits at exactly the x offset of its north twin, on
the same layer and with the same width and depth. When two copies abut, the
south pins of the upper copy therefore meet the north pins of the lower one.
The upper copy's ``south_data[i]`` meets the lower copy's ``north_data[i]``,
and the lower copy's ``north_ready`` meets the upper copy's ``south_ready``.
The pin-order file and the LEF abstract give the offsets, so the twins can be
checked before the column is built.

Report chain across copies
==========================

Every chain port lands on a register or leaves from one, so each copy adds two
cycles to a passing word and no combinational path. A word from the top copy
reaches the sink after the three copies below it have added their cycles.
Copies insert their own packets only between packets from above, and after its
own packet a copy lets a waiting packet from above go first, so no copy can
starve the ones above it. Each packet carries its carrier index in every tag
and its length in the header, so the sink can tell the copies apart and detect
a cut packet.

The block is closed with an external delay of 350 ps on every chain port in
both directions, counted from its own mean ``core_clk`` arrival. Between two
copies the path runs from the upper copy's clock pin through its south port
register to its pin, and from the lower copy's north pin to its north port
register. The two arcs are in the Liberty models. Their sum, plus the
difference in ``core_clk`` arrival at the two copies and the setup
uncertainty, must fit in one ``core_clk`` period. The port registers sit next
to their pins, and the clock tree is built to keep them within 20 ps of the
copy's mean arrival, so the arcs stay short. The README gives the arcs measured on the
routed block.

Carrier index
=============

Each copy learns its carrier index from its ``CARRIER`` register, so the
layout and netlist of all four copies are the same. Software writes the index
(0 to 3 down the column, or any other mapping the modem uses) after every core
reset of the copy, since the reset sets it to 0, and before the first beat of
the next report. A report's words carry the index that was set when its first
beat was taken, and abort words carry the index set at the time.

Routing over the block
======================

The block routes its signals on M1 to M7. One M7 track in three is left to the
top for the carrier buses that run along the column. These are every third
track of the kit's M7 grid, starting with the third from the block's west edge,
which puts them at x = 0.144 + 0.192 k um. Each carries a routing obstruction
one wire wide over the full height of the block, so the block has no wire or
via on it. The other M7 tracks hold the block's wires and its narrow M7 power
straps.

M8 and M9 carry the block's power grid and no signals, and the top routes no
signal over the block on them. The supply pins ``VDD`` and ``VSS`` are the
block's M9 straps, which run north-south over the full height. Copies placed at
the same x line their M9 straps up, so the top's grid can feed the column along
them.

Power and IR drop
=================

The block is signed off for a static drop of at most 2% of the supply on each
rail, measured from its M9 pins, with each 256x128 SRAM taken at 2.0 mW and the
64x64 register file at 0.6 mW. Drops of the two levels add. The chip's grid,
from its supply to the M9 pins of each copy, may therefore take only what the
chip's own limit leaves after the block's measured drop, and the drop has to be
checked at the pins of the copy that is farthest from the supply. The README
gives the block's measured figure.

Clocks
======

``core_clk`` and ``cfg_clk`` are asynchronous. They meet only inside the
block, on two-flop synchronizers, so the top declares them asynchronous and
needs no constraint between them. ``cfg_clk`` may have any phase, and the
copies may share one or have their own.

``core_clk`` enters on the west edge. The block's tree is built for an
insertion delay of at most 350 ps and a skew of at most 80 ps, and the Liberty
models give the insertion that was reached. Because every chain port is timed
from the copy's own mean arrival, the top delivers ``core_clk`` to the four
clock pins with matched arrival. The port budgets of the block, as external
delay on both inputs and outputs, are:

================================ ============= ===============================
interface                        clock         budget
================================ ============= ===============================
``ce_*``                         ``core_clk``  500 ps
``north_*``, ``south_*``         ``core_clk``  350 ps
``cfg_*``                        ``cfg_clk``   2.5 ns
``scan_*``, and every port in    its chain's   30% of the period
shift mode                       clock
================================ ============= ===============================

Resets
======

Each copy has its own ``core_rst_n`` and ``cfg_rst_n``, and the top may share
them or not. At power-up both are applied with both clocks running. After a
core reset, software writes the settings and the carrier index of the copy
again and then sets its enable bit.

Reset one copy alone only while its ``STATUS`` register shows the chain idle,
because a core reset drops the words held in the chain and cuts a packet that
is passing through. A packet from a copy above can still start between that
read and the reset, so where no packet may be lost the copies above should not
be busy either. A copy held in reset keeps ``north_ready`` low, which stalls
the chain above it. The copies above go on computing, but their reports wait,
so the reset should be kept short. The copy below keeps working. If the reset
cut a packet, the copy below closes it with an abort word after its time-out,
and the sink drops the open packet.

A reset of ``cfg_rst_n`` alone touches only the register port of that copy,
and its reports go on.

Scan
====

Each copy has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 hold the ``core_clk`` flip-flops and are balanced, and chain 7 holds
the ``cfg_clk`` flip-flops. In functional use ``scan_en`` and ``scan_mode`` are
tied low. For shift both are high, both clocks run at 100 MHz, and
``core_rst_n`` and ``cfg_rst_n`` are held high, because ``scan_mode`` bypasses
the reset synchronizers. The top may string the copies' chains in series or
drive them in parallel. The chain lengths come from the layout, and the README
gives them.
