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
macros. Area is the standard-cell area from the synthesis report.

====== ======== ======= ======== ============ =============================
LANES  cells    flops   SLVT     area (um2)   estimated slack at 1.0 ns
====== ======== ======= ======== ============ =============================
3      72,091   12,967  1.0%     23,346       +3 ps
4      76,440   13,231  1.1%     23,887       +13 ps
5      79,754   13,987  1.2%     24,493       +1 ps
6      83,384   14,251  1.3%     24,951       +0 ps
====== ======== ======= ======== ============ =============================

Each lane adds about 3,800 cells and 540 um2. Most of the block is not in
the lanes: full adders (7,700 ``FAx1`` at four lanes) and about 13,000
flops make up the bulk, and the flops alone take 3,900 um2.

What it means
=============

Every lane count lands far above the planned 50,000 cells, so the rule of
taking the count nearest 50,000 picks three lanes only because it is the
smallest. The limits' planned size is 100,000 cells, which all four stay
under (the synthesis size bar is 1.5 times that).

The area matters more than the count. The plan assumed about 7,000 um2 of
placed cells, and four lanes give 23,900 um2 before the clock tree, hold
buffers and scan. With the 12,874 um2 of macros that is about 36,800 um2 in
the planned 243 x 162 um outline (39,400 um2), or 93% before any growth,
against the 52% target. At 52%, with 10% growth in layout, the outline
would be about 76,500 um2 (roughly 339 x 226 um at 3:2).

Not checked here
================

The slack figures are the synthesis estimate only. None of these netlists
was placed, and the throughput at three lanes (the product then takes 342
cycles an iteration) was not simulated.
