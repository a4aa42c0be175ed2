=====================================
Run grid-2: the grid fix at sign-off
=====================================

The working checkout at commit 24a1da6, whose layout scripts are those of
commit 02ae158 (M7 straps over the full height), was built with ``make gds
THREADS=8 SYNTH_THREADS=8`` in about four minutes. The sign-off command then
ran alone on the parts that release1 left open, each with its own output
folder: ``--only drc`` and ``--only power,ir``, both with four or two jobs
beside other work. ``make views`` and ``make check-models`` followed on the
same build.

DRC
===

The 27 markers of ``V7.M7.EN.1`` (enclosure of V7 by M7) that release1 found
at y = 1.22 um are gone. The M7 straps no longer end on an M8 strap's V7
cuts, so no cut is left with 4 nm of M7 past it.

::

    FAIL  drc          3 of 4 items passed, 2394 s
          fail pending/rule/V7.M7.EN.1: nothing fails under the pending row evd:drc:rule/V7.M7.EN.1: remove the row
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 119383 markers lie in 14 rules that stock blocks break too, and are not judged

The one failing item is the pending row itself, which was then removed
(commit 5d96760). The deck checks 107 of the 532 windows, as every run does,
so the other 425 windows were not run here.

============= ================== ==================
rule          release1           grid-2
============= ================== ==================
V7.M7.EN.1    27                 0
other judged  0                  0
============= ================== ==================

IR drop: the flow's estimate against sign-off's
===============================================

Sign-off read 0.53% (3.73 mV of 0.7 V) on each rail, with 64.6 mW, the same
as release1. The flow's own estimate at the end of ``flow/final.tcl`` read
2.02% (12.7 mV of 0.63 V). Both feed the grid over its M9 pins (the flow's
analysis takes the pins when the net has them, and gave the same figure with
every source setting we tried), so the difference lies in the power and the
supply. We ran the flow's analysis again on the routed database with sign-off's
per-instance powers (``power/instances.tsv`` of the sign-off run, with the
2.0 and 0.6 mW of the memories added as sign-off adds them):

=================================================== ======== ======= =======
analysis                                            power    supply  drop
=================================================== ======== ======= =======
flow, SS, the timer's default activity              183 mW   0.63 V  2.02%
flow, sign-off's powers, memories at Liberty alone   46.0 mW  0.70 V  0.38%
flow, sign-off's instance powers                    64.6 mW  0.70 V  0.42%
sign-off, TT, the workload's activity               64.6 mW  0.70 V  0.53%
=================================================== ======== ======= =======

Nearly all of the difference is the power. The flow has no workload activity
when it runs, so the timer's default toggle rate at SS gives 164 mW of logic
where the workload gives 15 mW at TT. The memories also differ. The flow takes
each 256x128 at 2.0 mW and the 64x64 at 0.6 mW, the figures of the
specification, while sign-off adds those figures to the memories' own
Liberty power (about 2.8 mW each), which gives 49.6 mW for the ten memories.
These runs leave the rest, 0.42% against 0.53%, unexplained. The two
analyses take different resistances for M8 and M9 (the flow sets the
extraction rules' figures, and sign-off uses the kit's), and we did not vary
them.

The flow keeps its estimate as it is, as a bound from above taken before any
workload exists, and the README and the integration notes quote sign-off's
figure. The hot spot of the flow's estimate lies at x = 160 to 200 um, y = 20
to 80 um, in the densest Gram-Schmidt logic, and none of it is a gap in the
grid.

Liberty models
==============

``make check-models`` passed at every corner (86,304 table entries a corner,
all within 10 ps):

======= ================= =========================================
corner  pulse width       largest difference of any entry
======= ================= =========================================
SS      0.00 ps           +1.01 ps (``core_clk`` to ``south_data[48]``)
TT      0.00 ps           +0.48 ps (``core_clk`` to ``south_data[38]``)
FF      0.00 ps           -0.45 ps (setup of ``north_data[17]``)
======= ================= =========================================

The pulse-width entries are now written from the block's own checks, with
the clock reconvergence pessimism correction that the model writer leaves
out. Before that change they lay up to 29.9 ps (SS) above the block's own in
release1. Note that the rewritten entries and the check come from the same
kind of timing report, so the pulse-width figure shows that the rewrite
took, and the check still fails when an entry is moved (12 ps added to a
copy of the SS model gave 8 failures).

Not run
=======

The rest of sign-off, the own checks but check-models, and the release bars.
