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
These notes give what the views don't say: how to place, clock, reset, power,
route over and test the column.

Release 1.7: the stager's wait for ``ce_first``, in both grades
===============================================================

Release 1.7 is the hand-off of both grades. The stager enters its wait
for ``ce_first`` at the edge that judges a report's last beat, if the enable
bit is clear then. A write of ``CTRL`` that clears the enable on the edge
that takes a report's last beat is then followed, as at any later edge, by
the wait: a beat without ``ce_first`` at the next edge is dropped without an
error, and ``STATUS`` shows waiting. Earlier releases took that beat as
the first beat of a report (``FIRST_MISS``, busy) and framed the next report
one beat off. A source that holds its beats back while the enable is
cleared never meets the case. What changes for the chip lead:

* 1.0 GHz (``evd_stager``): release 1.6's block with two spares of group
  058 in use (``spare_058_aoi22_1`` and ``spare_058_inv_1``, near x 28, y
  94 um) and six nets routed again on M2 to M5, in metal and vias alone. No
  cell was added, removed, resized or moved, and the scan chains, clock tree
  and fill are release 1.6's. Setup at SS is +31.5 ps, hold at FF +9.7 ps
  and power at TT 37.11 mW, as in release 1.6.
* The spare list ``views/evd_spares.txt`` holds the 1,194 spares left (92
  groups), and release 1.6's full list is under ``views/release-1.6``. With
  group 058's AOI22 in use, six standard cells lie between 25 and 25.54 um
  from the nearest free AOI22; every other kind is within 25 um of every
  cell.
* 1.1 GHz (``evd_1100_lkg_stager``): release 1.5's block with one new LVT
  cell, ``eco_stager_wait`` (``AO21x1``, at x 20.95, y 84.78 um), on fill,
  and four nets routed again on M3 to M5. No cell of release 1.5 moved.
  Setup at SS is +15.5 ps, hold at FF +10.5 ps and power at TT 38.88 mW at
  909 ps, as in release 1.5. Its views are under ``views/evd_1100``, and
  release 1.5's under ``views/release-1.5``.
* Both grades' Liberty models are written again from the changed blocks, and
  no port arc moved by more than 0.8 ps (1.0 GHz, SS) or 0.4 ps (1.1 GHz,
  SS) from the start's (``python3 scripts/compare_models.py
  views/release-1.6/evd_SS.lib views/evd_SS.lib``). The LEF abstracts, pin
  orders and bound mode SDCs are release 1.6's and release 1.5's byte for
  byte.

Release 1.6: spare cells in the 1.0 GHz grade
=============================================

Release 1.6 was the 1.0 GHz grade's hand-off until release 1.7. It is release
1.3's routed block with 92 groups of spare cells placed on fill, so that a
fix found after a chip commits its base layers can be made in metal alone.
No cell of release 1.3 moved, only fill and decap gave way, and the only new
wires are the groups' tie nets. What changes for the chip lead:

* The GDS and netlist hold 1,196 more cells (``spare_*``) and 92 tie nets
  (``spare_NNN_lo``). Each group is 13 LVT cells in 5.24 um of one row:
  three ``INVx1``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an
  ``AOI22x1``, an ``OAI22x1``, an ``XOR2x2``, an ``SDFHx1`` scan flip-flop
  and the ``TIELOx1`` whose output ties every input of the group, clock,
  scan enable and scan input included. Outputs are open. Spares and tie
  nets are dont_touch in the database.
* The spare list ``views/release-1.6/evd_spares.txt`` gives each cell's group, name,
  master, place (lower left, um) and orientation. Every standard cell lies
  within 25 um (Manhattan, centre to centre) of a spare of each kind.
* The Liberty models are release 1.6's, ``views/release-1.6/evd_SS.lib``,
  ``evd_TT.lib`` and ``evd_FF.lib``; release 1.3's whole set is under
  ``views/release-1.3``. The LEF abstract, pin order and bound mode SDCs are
  release 1.3's byte for byte.
* The spare flip-flops are in no scan chain and on no clock tree, so the
  chains and their report are release 1.3's.

Using a spare
-------------

A fix maps its changed logic onto the nearest spares of the kinds it needs
and changes only metal and vias. ``make metal-trial`` is a worked example on
release 1.6's database (the ID register's low byte from 0x31 to 0x32 on one
XOR2 and three moved pins). The steps are:

1. Clear dont_touch on each spare used, and on its group's tie net while
   its pins change (``$inst setDoNotTouch 0``). The layout tool stops on a
   changed pin of a dont_touch cell. Set it back on the tie net for the
   spares that stay on it.
2. Take each used input off the tie net and connect it, and the outputs, to
   the fix's nets. Destroy the wiring of every net whose pins changed, the
   tie net included.
3. Route those nets alone in a scratch session read from the DEF, with
   every other net held as special wiring (``scripts/held_wiring.py
   hold``, ``flow/held_route.tcl``), and copy the routes into the edited
   database (``flow/held_wires.tcl``). Its DEF must equal the edited DEF
   with the routes spliced in (``scripts/held_wiring.py splice``). The
   router moves neighbouring nets and clock trunks otherwise, whatever
   their wire type.
4. Judge the result against release 1.6's final DEF with base layers,
   placement, clock tree, ports, pins, pin order and outline kept
   (``signoff/evd_metal_trial.toml`` is the example).

A spare flip-flop must keep full scan. Tie its scan enable to the local
``scan_en`` net, and splice its scan input and output into the nearest chain
of its clock domain (chains 0 to 6 carry ``core_clk``'s 13,622 flops, 1,946
each, and chain 7 the 85 of ``cfg_clk``), so that the domain's chains stay
within one flop of each other. ``SDFHx1`` has only ``QN``, so each hop
inverts: splice it with a spare inverter where the chain's polarity past it
would change. Take its clock from a leaf of the same gated domain as the
logic it serves, never the nearest leaf of another gate. Then rewrite the
chain report (``reports/scan_chains.txt``) and run ``make check-scan`` and
``make check-clocks`` again. The rehearsal used no flip-flop, so this rule
is untried.

Release 1.5: the 1.1 GHz grade with its leakage recovered, ``evd_1100_lkg``
===========================================================================

Release 1.5 was the 1.1 GHz grade's hand-off until release 1.7. It is release
1.4's routed block with 15,046 of its SLVT cells swapped in place to their
LVT twins, where every path keeps its margin at SS (run release-1.5). The
twins share their footprint and pins, so no cell moved and no wire or via
changed. What changes for the chip lead:

* The GDS: the same shapes, with each swapped instance referencing the LVT
  cell. Sign-off ``frozen`` counts 15,046 cells resized and 0 added,
  removed or moved, 0 nets rerouted, every metal and via layer unchanged.
* The Liberty models, ``views/release-1.5/evd_SS.lib``, ``evd_TT.lib`` and
  ``evd_FF.lib`` (release 1.4's are under ``views/release-1.4``). They
  are written on sign-off's own extraction of the block, on which the
  recovery was judged (release 1.4's on the layout tool's own, which reads
  setup about 10 ps worse on average). By ``scripts/compare_models.py`` on
  the committed files, which run release-1.5 rebuilt byte for byte, and
  against release 1.4's, port arcs move by up to 35.7 ps at SS, 20.2 ps
  at TT and 12.0 ps at FF, the largest on ``south_ready`` setup (206.9 ps after, at SS), then ``north_valid``
  (up to 18.5 ps), ``south_data`` clock-to-output (up to 18.4 ps later) and
  ``north_data`` setup and hold (up to 15.3 ps). The models' minimum
  period of ``core_clk`` is 893.5 ps at SS (release 1.4: 883.7). ``python3
  scripts/compare_models.py views/release-1.4/evd_SS.lib
  views/release-1.5/evd_SS.lib`` gives every group of arcs. The four-copy
  column closes at 909 ps on them with 207.0 ps (SS) and 115.3 ps (FF) of
  clock skew between neighbouring copies allowed either way (``make
  grade-lkg-do-check-array``).
* Unchanged: the LEF abstract, pin order and both bound mode SDCs are
  release 1.4's byte for byte (``views/release-1.5/evd.lef``, ``evd.pins``,
  ``evd_func.sdc``, ``evd_shift.sdc``), and so release 1.3's outline, pins,
  supply pins and M7 reservation; the RTL, function, clock gates, scan
  chains, reset scheme and test modes are release 1.4's.
* Leakage at TT in the cells falls from 0.285 to 0.143 mW (0.116 mW in LVT
  cells, 0.027 mW in SLVT), 1.432 mW with the memories' typical view (1.574
  in release 1.4). Power at TT for the bench's workload at 909 ps is 38.88
  mW (release 1.4: 39.12): 16.57 mW in the cells (clock network 3.33,
  sequential 6.67, combinational 6.57) and 22.31 mW in the memories. 2.2%
  of the cells are SLVT (release 1.4: 19.2%). The static IR drop is 0.30%.
* Setup at SS in ``func`` is +15.5 ps (release 1.4: +32.2), the guard that
  the recovery kept; hold is unchanged, +10.5 ps at FF. Flat timing at the
  top can read a few ps worse than the block alone.

Release 1.4: the 1.1 GHz grade ``evd_1100``
===========================================

Release 1.4 adds a second speed grade of release 1.3's block, ``evd_1100``,
closed with ``core_clk`` at 909 ps at SS. Release 1.3 stays as it is, at
1.0 GHz, and a chip takes either grade into the same slot. The grade's LEF
abstract and pin order are byte-equal to release 1.3's (``views/release-1.3/evd.lef``
and ``views/release-1.4/evd.lef``, ``views/release-1.3/evd.pins`` and
``views/release-1.4/evd.pins``), so the outline, pins, supply pins, M7
reservation and the column's abutment are release 1.3's, and ``make
check-interface`` holds the grade's views to release 1.0's interface too.
The RTL and function are release 1.3's. What the grade changes for the chip
lead:

* The Liberty models are ``views/release-1.4/evd_SS.lib``, ``evd_TT.lib``
  and ``evd_FF.lib``. Against release 1.3's, port arcs moved by up to 89.9 ps
  at SS, 57.8 ps at TT and 42.1 ps at FF, since the grade was synthesized
  and laid out anew. At SS the largest are the scan ports' (``scan_in``
  setup and hold up to 89.9 ps, ``scan_out`` 58.1 ps earlier) and the
  report chain's: ``south_data`` clock-to-output up to 89.5 ps later (809.4
  ps), ``north_data`` setup up to 63.0 ps shorter and hold up to 41.2 ps
  longer, ``north_tag`` setup up to 76.7 ps longer. Each port still meets
  its budget against the grade's period, which sign-off judged, and the
  four-copy column closes (below). The models' minimum period of
  ``core_clk`` is 883.7 ps at SS. The longest clock tree path is up to 9.9 ps longer (368.8 ps at SS),
  and the minimum pulse width of ``core_clk`` is up to 207.2 ps at SS,
  inside the grade's half period of 454.5 ps.
  ``python3 scripts/compare_models.py views/release-1.3/evd_SS.lib
  views/release-1.4/evd_SS.lib`` gives every group of arcs.
* The SDC to use is the grade's, bound to its period:
  ``views/release-1.4/evd_func.sdc`` and ``views/release-1.4/evd_shift.sdc``
  (``core_clk`` at 909 ps, and the register port crossing and the raw resets
  bounded to 909 ps). Port delays are absolute and unchanged: 500 ps on the
  channel estimate ports, 350 ps on the report chain, 2,500 ps on the
  register port, each from the mean clock arrival.
  ``views/release-1.3/evd_func.sdc`` is release 1.3's, at 1,000 ps. Each file reads on its own.
* Power at TT for the bench's workload run at 909 ps is 39.12 mW (run
  release-1.4): 16.82 mW in the cells (clock network 3.33, sequential
  6.67, combinational 6.82) and 22.31 mW in the memories, against 37.11 mW
  at 1.0 GHz. 19.2% of the grade's cells are SLVT (release 1.3: 4.3%), so
  its cells' leakage at TT is 0.285 mW against 0.152 mW (1.574 and 1.441
  mW with the memories' view). The static IR drop is 0.30%.
* The four-copy column closes at 909 ps on the grade's views with 217.8 ps
  (SS) and 116.5 ps (FF) of clock skew between neighbouring copies allowed
  either way (``make grade-check-array``).
* Hold inside the block is +10.5 ps at FF. Flat timing at the top can read a
  few ps worse than the block alone, as for release 1.3.

Nothing else changed: the clock gates, scan chains, reset scheme and test
modes are release 1.3's.

Release 1.3
===========

Release 1.3 replaces release 1.2 without a change at the top. It is an ECO
on release 1.2's routed database: eleven clock gates, each in front of one
memory clock pin and enabled by that pin's own access enable, take the place
of ten buffers of the memories' clock branches. The ports, pin shapes and
places, pin order, outline, supply pins, M7 reservation and LEF abstract are
release 1.2's, and ``make check-interface`` still holds the committed views
to release 1.0's interface. What changed for the chip lead:

* Power at TT for the bench's workload falls from 64.85 mW to 37.11 mW
  (run release-1.3). Almost all of the saving is the memories' typical-only
  view, which charges its full clock energy on every edge. A production
  memory spends far less on an edge without an access. The cells take 15.02
  mW against 15.30. The block's static IR drop at that power falls from
  0.53% to 0.30% of the supply, with the specification's fixed memory power
  still added.
* The Liberty models were written again. Port arcs moved by at most 0.3 ps.
  The shortest clock tree path, which ends at a memory clock pin, is up to
  14 ps shorter (137.3 ps at SS, 113.5 ps at TT, 100.8 ps at FF, rising
  edge), and the longest is unchanged. The minimum pulse width of
  ``core_clk`` rose from about 80 to 178 ps at SS (144 ps at TT, 176 ps at
  FF). The new clock gates set it, since each needs a low pulse on its
  clock pin (145 ps at SS at the scratch's read gate). That is well inside
  the half period of 500 ps.
* Each memory's clock now runs only in the cycles in which the memory is
  accessed. Nothing at the top sees this. In shift mode ``scan_en`` opens
  every gate, so the memories are clocked as before.

``python3 scripts/compare_models.py`` gives every group of arcs, release 1.2's
model against release 1.3's (``views/release-1.2`` holds release 1.2's).
Nothing else changed.

Release 1.2
===========

Release 1.2 replaces release 1.1 without a change at the top. The RTL, the
netlist, the ports, pin shapes and places, pin order, outline, supply pins,
M7 reservation and LEF abstract are release 1.1's, and ``make
check-interface`` still holds the committed views to release 1.0's
interface. Only the layout changed: the memories now hang on clock branches
of their own, ahead of the flip-flops, and hold is repaired with the kit's
hold cells, so the block carries 1,096 hold cells where release 1.1 had
7,449. What changed for the chip lead:

* The Liberty models were written again, and ``core_clk``'s clock tree paths
  moved. The latest path is about 24 ps shorter at every corner (333.2 to
  358.8 ps at SS, 252.8 to 282.6 ps at TT, 208.4 to 238.2 ps at FF). The
  earliest path now ends at a memory clock pin and is 62 to 130 ps shorter
  (151.5 to 168.3 ps at SS, 122.6 to 143.2 ps at TT, 105.3 to 126.9 ps at
  FF). A top that balances its own tree against the block should use the
  latest path, which the flip-flops set, as before.
* The register tree now starts two buffers behind the clock pin, so the
  block's flip-flops are clocked later against its ports. Inputs need more
  setup and less hold (``north_data`` up to 67 ps more setup at SS), and
  outputs come later (``south_data`` up to 57 ps at SS, at most 809.5 ps).
  The column check passes on the new models at SS and FF.
* Hold inside the block is +9.7 ps at FF, against +7.9 ps in release 1.1.
  A flat top reads hold inside the copies a few ps worse than the block
  alone, which that margin covers.

``python3 scripts/compare_models.py`` gives every group of arcs, old against
new. Nothing else changed.

Release 1.1
===========

Release 1.1 replaces release 1.0 (commit d862e15) without a change at the top.
Its ports, pin shapes and places, pin order, outline, supply pins and M7
reservation are release 1.0's, and ``make check-interface`` holds the
committed LEF abstract and pin order to release 1.0's, so that a pin moved by
one track fails it. What changed for the chip lead:

* The LEF abstract closes M1 to M6 over the whole block, and M8 and M9 as
  well, with one obstruction each. M7 keeps its obstruction with the top's
  1,451 tracks left open, as before. Release 1.0's abstract drew about 17,000
  of the block's routed shapes on M1 to M6, with gaps a top router could use,
  and implant layers. The new abstract carries routing layers only, and it no
  longer changes when the block is laid out again.
* The Liberty models were written again from the new layout, and their port
  figures moved. At SS the widest changes are the ``ce_data`` hold
  requirement (up to 95 ps higher, at most 229.7 ps), the ``ce_data`` setup
  requirement (up to 106 ps lower), the ``south_data`` clock-to-output time
  (up to 78 ps later, at most 807.8 ps) and the ``core_clk`` latency (about
  23 ps longer). ``python3 scripts/compare_models.py`` gives every group of
  arcs, old against new. The top must be timed again with the new models.
  The column check below passes on them.
* The block finds weaker eigenvectors. From a warm start the weakest of four
  eigenvalues is found in 50 of 50 draws at 1/100 of the dominant one and in
  49 at 1/300, where release 1.0 found 16 and 3 (specification, "Usable
  eigenvalue range").
* The degenerate flag of a column now means that its pivot is at most
  1/2^19 of the subband's largest normalized Gram diagonal, not 1/2^10 of its
  own. Software still reads the flags rather than assume that column k holds
  eigenvector k, since a flagged column is left out of the orthogonalization
  of the columns after it.

Nothing else changed: the register map, the report format, the chain
protocol, the resets, the scan chains' ports and the supply pins are release
1.0's. A lone subband iterates in six more cycles (specification, "Factor
step program"), within the same limits.

Hand-off views
==============

The views are written from the routed block. The LEF abstract, the Liberty
models and the pin order are committed under ``views/``, and every sign-off
run checks that a rebuild from the checkout gives the same files (Liberty
figures within 1% or 0.5 ps). The rest are build products. Release 1.0's
interface, read once from its views, is kept in
``views/reference/release-1.0.interface``, and the layout draws the west pins
from it.

=========================== ================================ ==================
view                        file                             written by
=========================== ================================ ==================
LEF abstract                ``views/evd.lef``                ``make views``
Liberty at SS, TT and FF    ``views/evd_SS.lib``,            ``make views``, one
                            ``views/evd_TT.lib``,            session a corner
                            ``views/evd_FF.lib``
pin order                   ``views/evd.pins``               ``make views``
GDS                         ``build/views/evd.gds``          ``make gds``,
                                                             collected by
                                                             ``make views``
netlist                     ``build/views/evd.v``            ``make final``
SPEF                        ``build/views/evd.spef``         ``make final``
SDC                         ``build/views/evd.sdc``,         ``make views``
                            ``evd_func.sdc``,
                            ``evd_shift.sdc``
=========================== ================================ ==================

Release 1.7's files come from ``make stager-views`` (``build/evd_stager/views``,
1.0 GHz) and ``make grade-stager-views`` (``build/evd_1100_lkg_stager/views``,
1.1 GHz, committed under ``views/evd_1100``).

``make views-commit`` copies the LEF, Liberty and pin-order files of a build
into ``views/``. Each committed view starts with a line that names the make
target that wrote it.

The netlist is the routed one with the scan chains stitched, without fill and
tap cells. ``evd.sdc`` is the functional SDC without its driving cells, from
which the models were written, since the model writer would count a driving
cell into every arc. The SDC files constrain the block alone. Their port
budgets count from the mean clock arrival through a helper of the sign-off
installation, so at the top the column is timed from the Liberty models and
the SPEF, not from these files.

The SRAM macros have a typical view only, so the block's timing and the
models rest on that view at every corner. Every port of the block lands on
or leaves from a register, so no memory arc appears in the port timing of the
models. The models' minimum pulse widths on ``core_clk`` and ``cfg_clk`` are
the routed block's own, with the clock reconvergence pessimism correction
that the model writer leaves out. ``make check-models`` holds every arc and
check of each model to within 10 ps of the routed block's own timing at its
corner.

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
upper copy's ``south_data[i]`` meets the lower copy's ``north_data[i]``, and
the lower copy's ``north_ready`` meets the upper copy's ``south_ready``.

Checking the column
-------------------

``make check-array`` builds the column from the committed views alone (the
LEF abstract, the Liberty models at SS and FF and the pin order, with the
kit's technology LEF). It never reads the block's netlist, DEF or database.
Its report is ``build/array/array.rpt``, and its last line is ``ARRAY PASS``
or ``ARRAY FAIL``.

======= ======================================================================
part    passes when
======= ======================================================================
pins    every south pin of a copy meets its north twin in the copy below (same
        x, layer, width and depth, touching at the shared edge), the pin-order
        file agrees with the LEF, no pin lies on the east edge, every M9
        supply strap runs on into the copy below, and every reserved M7 track
        is open over the whole column
timing  every hop meets setup and hold at SS and at FF with no skew between
        the copies, each corner in a session of its own
route   the router takes one net along each reserved M7 track, from the
        column's north edge to its south edge, with no violation
======= ======================================================================

All three hops give the same figures, since the copies are identical. On the
views of release 1.2 the check reports (slack and skew in ps, the clock
uncertainty counted):

====== =========== ========== =========== ========== ============ ============
corner words setup words hold ready setup ready hold lower copy   lower copy
                                                     later by     earlier by
====== =========== ========== =========== ========== ============ ============
SS     279.6       255.2      317.4       263.6      255.2        263.6
FF     597.5       128.9      608.7       127.8      128.9        127.8
====== =========== ========== =========== ========== ============ ============

A later clock at the lower copy of a hop costs hold on the words and setup on
``ready``, and an earlier one costs setup on the words and hold on ``ready``.
The column therefore takes up to 127 ps of ``core_clk`` skew between
neighbouring copies in either direction, bounded by hold on ``ready`` at FF
(``north_ready`` into ``south_ready``) and on the chain words just above it
(``south_tag[1]`` into ``north_tag[1]``). For example, ``core_clk`` may reach
copy 2 up to 128.9 ps after copy 1, or up to 127.8 ps before it (release 1.1:
118.2 and 120.2 ps). The carrier bus routed on all 1,451 reserved tracks over
the four copies with no router violation.

Clocks
======

``core_clk`` and ``cfg_clk`` are asynchronous. They meet only inside the
block, on two-flop synchronizers, so the top declares them asynchronous and
needs no constraint between them. ``cfg_clk`` may have any phase, and the
copies may share one or have their own.

Both clocks enter on the west edge, and each copy builds its own tree. Its
latency from the clock pin is given below in ps, for a rising edge. The
minimum and maximum are the Liberty models' clock tree paths at a 20 ps slew
on the pin, and the mean is the routed block's mean arrival at its
flip-flops, from ``make check-clocks``, which applies the constraints'
derates and so reads a little later than the models.

========== ============================ =====================
corner     ``core_clk`` min, mean, max  ``cfg_clk`` min, max
========== ============================ =====================
SS         125.2, 307.4, 306.9          46.9, 51.5
TT         105.8, 231.1, 236.1          36.4, 39.9
FF         94.4, 188.7, 197.4           30.1, 33.0
========== ============================ =====================

The minimum is at a memory clock pin, since the memories are clocked ahead of
the flip-flops (specification, "Memory clocks"), and the maximum at a
flip-flop. The chain's port registers are clocked within 5.6 ps of the copy's
mean arrival, and every chain port is timed from that mean, so the top
balances its tree to the four ``core_clk`` pins and delivers the clock to them
with matched arrival. The array check above gives the skew between
neighbouring copies that the chain takes before a hop fails.

Inside the block, hold at FF has +9.7 ps to spare, on a scan-chain hop
between two registers of the scheduler (``u_sched.read_b_1`` into the scan
input of ``u_sched.operands_off``). A top that times the column flat, with
each copy's netlist and SPEF, can read internal hold a few ps worse than the
block alone, so such a top should check hold inside the copies at FF and not
only at their ports.

The port budgets of the block, as external delay on both inputs and outputs,
are:

================================ ============= ===============================
interface                        clock         budget
================================ ============= ===============================
``ce_*``                         ``core_clk``  500 ps
``north_*``, ``south_*``         ``core_clk``  350 ps
``cfg_*``                        ``cfg_clk``   2.5 ns
``scan_*``, and every port in    its chain's   30% of the period
shift mode                       clock
================================ ============= ===============================

Report chain across copies
==========================

Every chain port lands on a register or leaves from one, so each copy adds two
cycles to a passing word and no combinational path. Between two copies the
path runs from the upper copy's clock pin through its south port register to
its pin, and from the lower copy's north pin to its north port register. The
two arcs are in the Liberty models, and their sum, plus the difference in
``core_clk`` arrival at the two copies and the setup uncertainty, must fit in
one period.

A word from the top copy reaches the sink after the three copies below it
have added their cycles. Copies insert their own packets only between packets
from above, and after its own packet a copy lets a waiting packet from above
go first, so no copy can starve the ones above it. Each word carries an 8-bit
tag with the carrier index in bits [7:5] and the word kind in bits [2:0]: 0
header, 1 result, 2 vector and 7 abort. The header gives the packet's length
in words (header included), S, K and the report's sequence number. A packet
is the header, then for each subband its K result words and its 16 vector
rows, and its last word carries ``last``.

The sink may hold the bottom copy's ``south_ready`` low for as long as it
needs, and the chain stalls without losing a word. A copy that holds a packet
from above open with no word arriving for 512 cycles closes it with an abort
word (kind 7, zero data, with ``last``), and a cycle with ``north_ready`` low
restarts that count, so a stalled sink never makes a copy cut a packet. The
sink's only duties are to keep taking words and to check the packets. The
sink drops an open packet when an abort word arrives, and drops words up to
the next header when a packet starts without one. The interface document gives the word formats
and the order of packets in full.

Carrier index
=============

Each copy learns its carrier index from its ``CARRIER`` register, so the
layout and netlist of all four copies are the same. Software writes the index
(0 to 3 down the column, or any other mapping the modem uses) after every core
reset of the copy, since the reset sets it to 0, and before the first beat of
the next report. A report's words carry the index that was set when its first
beat was taken, and abort words carry the index set at the time.

Resets
======

Each copy has its own ``core_rst_n`` and ``cfg_rst_n``, and the top may share
them or not. At power-up both are applied with both clocks running, for at
least two cycles of each clock, and ``core_rst_n`` rises no earlier than the
third ``cfg_clk`` edge after ``cfg_rst_n`` falls. Outside power-up the two
resets are independent. Each domain runs again from the fifth edge of its clock
after its reset input rises.

The first access after reset is a register access. The register port takes a
request from its first running ``cfg_clk`` edge, and a request that reaches
the core side while the core is still in reset waits and is served at its
first edge out of reset. Software then writes ``CARRIER``, the report settings
and finally ``CTRL`` with the enable bit. ``ce_ready`` stays low until the
enable bit is set, and the stager then waits for a beat with ``ce_first``. The
chain's ``north_ready`` rises at the first ``core_clk`` edge out of reset, so
the copy above can send from the edge after it.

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
and its reports go on. It must be held for at least two ``cfg_clk`` cycles.

Power and IR drop
=================

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
which run north-south over the full height, one of each net every 5.4 um
with 1.0 um between them (49 straps a net). M8 straps below them carry no signals.
Copies placed at the same x line their M9 straps up, so the top's straps and
bumps can feed the column along them.

The block is signed off for a static drop of at most 2% of the supply on each
rail, with each 256x128 SRAM taken at 2.0 mW and the 64x64 register file at
0.6 mW on top of their own Liberty power. That figure assumes that the top
holds every M9 strap at the supply over its full length, as if fed along the
whole strap, and it covers only the drop from the M9 pins down to the cells.
Drops of the two levels add. The chip's grid, from its bumps to the M9 straps
of every copy, takes whatever the chip's limit leaves after the block's
measured drop. Where the top feeds the straps only at bump points, the drop
along the M9 strap between two feed points is the top's to count, since the
block's figure leaves it out. The README gives the block's measured drop and
power, and the run record grid-2 compares them with the layout flow's own
estimate, which is taken at SS without a workload and reads about four times
higher.

Routing over the block
======================

The block routes its signals on M1 to M7. One M7 track in three is left to the
top for the carrier buses that run along the column. These are every third
track of the kit's M7 grid, starting with the third from the block's west edge,
which puts them at x = 0.144 + 0.192 k um (1,451 tracks). Each carries a
routing obstruction one wire wide over the full height of the block, so the
block has no wire or via on it, and the block keeps its wider M7 shapes
0.072 um clear of them. The other M7 tracks hold the block's wires and its
narrow M7 power straps, and are closed to the top by the LEF's obstructions.

M8 and M9 carry the block's power grid and no signals. The abstract closes
M1 to M6, M8 and M9 over the whole block with one obstruction a layer, and the
top reaches the signal pins on their own layers from outside the block.
There is no other keep-out over the block.

Scan
====

Each copy has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 hold the ``core_clk`` flip-flops and are balanced at 1,946 flops each,
and chain 7 holds the 85 ``cfg_clk`` flip-flops. The flops are
``SDFHx1``, which has only an inverted output, so a bit is inverted once for
every flop it passes, and the pattern generator has to know each chain's
order (the layout writes it to ``build/layout/reports/scan_chains.txt``).

In functional use ``scan_en`` and ``scan_mode`` are tied low. For shift both
are high, both clocks run at 100 MHz, and ``core_rst_n`` and ``cfg_rst_n`` are
held high, because ``scan_mode`` bypasses the reset synchronizers. The top may
string the copies' chains in series or drive them in parallel.
