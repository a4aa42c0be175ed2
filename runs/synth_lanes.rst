=========================
Synthesis against LANES
=========================

We synthesized the complete core RTL of commit 5364eeaba439 once for each
accepted lane count (``make -j4 synth-lanes``, one thread a run, all four
side by side in 53 s). Each run used the project's synthesis script at the
slow corner with the functional constraints, so registers are kept by name
and flops without a scan twin are barred, as in every build of the flow.

Results
=======

Cells are standard cells of the synthesized netlist, without the ten SRAM
macros. Area is the standard-cell area from the synthesis report, with the
macros' 12,613 um2 of Liberty area taken off.

====== ======== ======= ======== ============ =============================
LANES  cells    flops   SLVT     area (um2)   estimated slack at 1.0 ns
====== ======== ======= ======== ============ =============================
3      72,091   12,967  1.0%     10,733       +3 ps
4      76,440   13,231  1.1%     11,274       +13 ps
5      79,754   13,987  1.2%     11,880       +1 ps
6      83,384   14,251  1.3%     12,339       +0 ps
====== ======== ======= ======== ============ =============================

Each lane adds about 3,800 cells and 540 um2. Most of the block is not in
the lanes: full adders (7,700 ``FAx1`` at four lanes) and about 13,000
flops make up the bulk, and the flops alone take 3,900 um2, a third of the
area.

What it means
=============

Every lane count lands far above the planned 50,000 cells, so the rule of
taking the count nearest 50,000 picks three lanes only because it is the
smallest. The limits' planned size is 100,000 cells, which all four stay
under (the synthesis size bar is 1.5 times that).

The area is 1.6 times the 7,000 um2 of placed cells that the plan assumed.
With four lanes, 10% growth in layout, 450 um2 of hold buffers, 175 um2 of
taps and the 12,874 um2 of macros, 52% utilization needs about 49,800 um2
(roughly 273 x 182 um at 3:2) instead of the planned 243 x 162 um.

Not checked here
================

The slack figures are the synthesis estimate only. None of these netlists
was placed, and the throughput at three lanes (the product then takes 342
cycles an iteration) was not simulated.
