=============================
Outline from the netlist area
=============================

The first layout runs used the planned outline of 243 x 162 um, sized for
about 7,000 um2 of standard cells. The netlist of that day (four lanes,
75,047 cells, 11,190 um2 of cells, synthesized from the working tree of the
core RTL) placed at 65% and routed at 68% utilization, against the 52%
target. Timing was not the problem: the routed block had +34.3 ps of setup
slack at SS and +6.9 ps of hold slack at FF by the flow's own report, and the
worst paths were logic depth in the Gram-Schmidt multipliers, not wire.

The outline is therefore derived in ``flow/floorplan.tcl`` from the netlist's
cell area and the macros, divided by 0.52 and shaped 3:2 with the long edges
north and south. The same netlist then gave 281.88 x 187.92 um and routed at
about 51%, with +42.2 ps of setup and +7.2 ps of hold, no routing overflow and
no router violations. A sign-off run of slack, clocks and electrical on that
layout passed with +43.3 ps setup, +8.4 ps hold, 24.5 ps clock slew and
9.3 ps of port skew.

================== ============ ========== ========= ============ ==========
outline            utilization  setup WNS  hold WNS  overflow     DRC
================== ============ ========== ========= ============ ==========
243 x 162 um       68% routed   +34.3 ps   +6.9 ps   not recorded 0
281.88 x 187.92 um 51% routed   +42.2 ps   +7.2 ps   none         0
================== ============ ========== ========= ============ ==========

At three lanes (run ``release1``) the derived outline is 278.64 x 185.76 um.
It is frozen with the RTL by writing it into ``flow/settings.tcl``. Neither
run above was made from a committed netlist, so their figures are not
repeatable from the repository; ``release1`` is.
