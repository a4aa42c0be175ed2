===========
Release 1.0
===========

Two sign-off runs were made on one build. A clean clone of commit 1246070 was
built by ``make signoff SIGNOFF_JOBS=6 THREADS=8 SYNTH_THREADS=8`` with an
empty home folder: synthesis, the flow to GDS and the views took about five
minutes. That first ``make signoff`` asked for ``--release --record`` and
stopped at once, since sign-off compares a release with the record and wants
the record written by a run of its own. Run ``record-1`` then ran
``signoff run signoff/evd.toml -j 8 --record`` on that build and wrote
``runs/signoff.csv``, which was committed. The clone was moved to the
release commit d862e15, which differs from 1246070 only in documents and
``runs/signoff.csv``, so make found every stage up to date, and run
``release-1.0`` ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``.
``make own-checks``, ``make check-models``, ``make check-throughput``,
``make views`` and ``make check-array`` ran on the same build before and after
the release run, and passed both times. The final DEF is byte-equal to that
of run ``grid-2``.

Sign-off
========

Run ``release-1.0`` ended in SIGNOFF PASS with the release bars, in 4,320 s
on ten jobs. Run ``record-1`` had ended in SIGNOFF PASS too (29 passed, with
faults and record not applicable), and the figures of both are equal.

::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        45 of 45 items passed, 588 s
    PASS  drc          3 of 3 items passed, 3646 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 119383 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3710 s
    PASS  ir           2 of 2 items passed, 3914 s
          note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 49 pin shapes on M9
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 390 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels

==================== ======================================================
check                result
==================== ======================================================
slack                45 of 45: func setup +47.3 ps at SS, +293.6 at TT,
                     +338.2 at FF; hold +20.2 (SS), +11.5 (TT), +4.5 ps
                     (FF), the same in shift; shift setup +596.0 ps at SS
drc                  pass: 0 judged markers in 107 of 532 windows (27 of
                     ``V7.M7.EN.1`` in release1)
power, ir            64.6 mW (TT, workload); static drop 0.53% (3.73 mV)
                     on VDD and on VSS
coverage             lines 99.4%, branches 98.2%
mutants              96.7% of 30 and 95% of 20 in control logic
rebuilt              the five committed views equal the rebuilt ones
faults               the seven planted faults each fail their own check
record               18 figures within 2% of ``runs/signoff.csv``
other checks         pass (placement, grid, routing, lvs, equiv, rtl,
                     structure, crossings, clocks, electrical, sdc,
                     constrained, exceptions, corners, parasitics, gatesim,
                     bench, design, lock, size, macros, goals)
==================== ======================================================

The two surviving mutants change no output: one inverts a bit of the inverse
square root's shift that is used only with a zero mantissa of a degenerate
column, and one holds off the reset of a select in the Gram unit that every
accepted row sets before it is read.

Build
=====

Synthesis gave 73,402 cells and the ten memories. The flow's own reports,
setup at SS and hold at FF:

=========== ========== ===== ========== ==============================
stage       setup      TNS   hold       note
=========== ========== ===== ========== ==============================
placed      +59.3 ps   0     -16.5 ps   hold before the tree
clock tree  +38.7 ps   0     +10.0 ps
routed      +27.4 ps   0     +10.1 ps   0 router violations
ECO         +40.3 ps   0     +7.1 ps    final
=========== ========== ===== ========== ==============================

Utilization is 50.5% of the core (cells, taps and macros), with SLVT at 3.9%
of the 85,077 standard cells.

What the layout adds
====================

``python3 scripts/cell_kinds.py build/synth/evd.v build/layout/evd_final.def``
counts the cells of the routed block against the synthesized netlist by
instance name (fill and decap cells left out):

============================= ======= ==========================================
kind                          cells   most used
============================= ======= ==========================================
synthesized (with macros)     73,412
removed by the layout         -2,013  buffers that timing repair took out
hold buffers                  +6,840  BUFx4 4,046, BUFx2 2,792
timing repair                 +5,332  INVx1 1,112, BUFx2 763, BUFx3 427
taps and end caps             +3,897
clock buffers                 +930    BUFx12f 396, BUFx6f 227, BUFx16f 134
port buffers                  +380    BUFx2 304, BUFx4 68
electrical repair             +138    BUFx4 96, BUFx3 33
tie cells                     +68     TIEHIx1 66
placed                        88,984  85,077 without taps
============================= ======= ==========================================

Resizing adds no cell: 17,246 of the kept cells changed size or threshold. The
release1 record gave 93,571 placed cells from an earlier flow, whose reports
are no longer at hand, so its count cannot be broken down here.

Hold buffers are the largest group. The last hold repair after the clock tree
found 1,450 endpoints below the margin, the worst at -105.6 ps on a memory's
write-data pin, and inserted 5,454 of the 6,840. The memories' Liberty views
ask 50 ps of hold on every input at every corner (they are typical only),
and the ten memories have about 1,400 inputs, most of them driven straight
from a register, so nearly every such path needs buffers to make up the hold. Followed through the logic to the pins they protect, the
chains end on memory inputs (1,845 buffers directly), scan inputs (718),
register data pins (1,292) and, for 2,965 buffers, on gates whose fan-out the
script does not follow further. The second group, timing repair, holds the buffers and cloned gates of
setup repair. One of its buffer chains lies on the worst setup paths below.

Worst paths
===========

``python3 scripts/worst_paths.py`` on the sign-off timing reports
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt`` and
``timing/shift/FF/hold.rpt``):

Setup at SS in ``func`` (all five in ``core_clk``; the register port's
crossings have 596 ps to spare):

::

       +47.3 ps  core_clk   u_covstore.bank_2[0]$_DFF_P_ -> u_covstore.word_im[30]$_DFF_P_/D
                data path 893 ps, most in repair buffers (651 ps)
       +47.8 ps  core_clk   u_covstore.bank_2[0]$_DFF_P_ -> u_covstore.word_im[31]$_DFF_P_/D
                data path 892 ps, most in repair buffers (651 ps)
       +48.8 ps  core_clk   u_covstore.bank_2[0]$_DFF_P_ -> u_covstore.word_im[29]$_DFF_P_/D
                data path 891 ps, most in repair buffers (651 ps)
       +49.7 ps  core_clk   u_covstore.bank_2[0]$_DFF_P_ -> u_covstore.word_im[24]$_DFF_P_/D
                data path 890 ps, most in repair buffers (651 ps)
       +49.9 ps  core_clk   u_covstore.bank_2[0]$_DFF_P_ -> u_covstore.word_im[28]$_DFF_P_/D
                data path 890 ps, most in repair buffers (651 ps)

Hold at FF in ``func``:

::

        +4.5 ps  core_clk   u_covstore.bank_wdata[118]$_DFF_P_ -> u_covbank0.u_macro/wd_in[118]
                data path 138 ps, most in hold buffers (42 ps)
        +6.9 ps  core_clk   u_covstore.bank_addr[7]$_DFF_P_ -> u_covbank2.u_macro/addr_in[7]
                data path 117 ps, most in hold buffers (45 ps)
        +7.8 ps  core_clk   u_covstore.bank_wdata[121]$_DFF_P_ -> u_covbank0.u_macro/wd_in[121]
                data path 140 ps, most in hold buffers (43 ps)
        +8.7 ps  core_clk   north_data[8] -> u_chain.skid_data[0][8]$_DFFE_PP_/D
                data path 48 ps, most in logic (32 ps)
        +8.7 ps  core_clk   north_data[8] -> u_chain.skid_data[1][8]$_DFFE_PP_/D
                data path 48 ps, most in logic (32 ps)

Hold at FF in ``shift`` gives the same five paths and slacks, since shift
times these paths at the same edge.

The worst setup paths start at a bank select of the covariance store and
spend 651 ps of their 893 ps in a chain of about 30 buffers that timing repair
built along the select's fan-out into ``word_im``. The worst
hold paths end on memory inputs, whose 50 ps hold requirement the hold
buffers make up, and on the north chain port.

Throughput at three and four lanes
==================================

The bench at three lanes (sign-off's bench run) and ``make check-throughput``
(the same runs with the block at four lanes, set by the bench's configuration
at elaboration):

=============================== =========== =========== ==========
figure                          three lanes four lanes  limit
=============================== =========== =========== ==========
sustained iteration (workload)  345         258         400
report after the last beat      31,860      23,618      80,000
lone-subband iteration          465         378         400
=============================== =========== =========== ==========

The requirement states the 400-cycle iteration for four lanes, which the
check holds. The planted three-lane fault fails it at 465.

Own checks
==========

On the release build, after the sign-off run (``make own-checks``,
``make check-models``, ``make check-throughput``, ``make views`` and
``make check-array``):

================ =========================================================
check            result
================ =========================================================
check-scan       pass: 8 chains (1,898 or 1,899 flops in chains 0 to 6, 85
                 in chain 7), 512 bits compared at each output
check-reset-x    pass: no unknown output after both resets
check-clocks     pass: insertion 333.9 ps (SS), 256.7 (TT), 214.2 (FF), at a
                 memory clock pin; flip-flop skew 24.8, 25.0, 25.9 ps; port
                 registers within +10.8, +11.6, +12.1 ps of the mean; north
                 and south port registers within 9.3, 7.1, 6.8 ps
check-layout     pass: 75 twin pins exact, no east pin, no wire or via on
                 the 1,451 reserved M7 tracks, utilization 50.5%, SLVT 3.9%
check-throughput pass: 258, 23,618 and 378 cycles at four lanes
check-models     pass: 86,304 entries a corner, largest differences +1.01
                 ps (SS), +0.48 (TT), -0.45 (FF)
check-array      pass: 75 of 75 twins at each of three hops, 98 M9 straps
                 continuous, 1,451 reserved tracks open over the column;
                 inter-copy skew taken 235.5 ps (SS) and 119.3 ps (FF); 1,451
                 bus nets routed with 0 violations
================ =========================================================

Before the abstract's M7 obstruction carried ``DESIGNRULEWIDTH``, the bus
route of ``check-array`` gave 11,608 M7 spacing markers, 8 a net, while every
net lay straight on its track: the router spaced each wire from the
obstruction as from a wide shape.

IR drop
=======

Sign-off's static drop is 0.53% on each rail at 64.6 mW (TT, workload
activity, memories at their Liberty power plus 2.0 and 0.6 mW). The flow's own
estimate at the end of ``flow/final.tcl`` reads 2.02% on the same layout,
because it takes 183 mW at SS with the timer's default activity and a 0.63 V
supply. Run ``grid-2`` breaks the difference down.

CI
==

``bash .ci/run`` passed in a fresh clone of commit 694007a with an empty home
folder in 1,553 s, while the release build's flow (eight threads) shared the
machine. The sources' checks took the whole time (bench 799 s, of which about
nine minutes were the compiler building the bench, then mutants to 1,550 s),
and synthesis, placement, equivalence, early sign-off and the floorplan check
ran beside them and ended earlier. The 20-minute aim was not met on this
shared machine.

Not run
=======

- DRC ran on 107 of the 532 windows, as every sign-off run does.
- The flow's own IR estimate was not brought to sign-off's assumptions (it has
  no workload), and the 0.42% against 0.53% left after equal powers is not
  explained (run ``grid-2``).
- ``check-array`` times the chain at SS and FF only, and not the ``cfg_clk``
  paths or TT.
- The release1 cell count (93,571) was not broken down, since that build is
  gone.
- CI was not measured on an unloaded machine.
