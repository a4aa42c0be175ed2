===========
Release 1.2
===========

Release 1.2 lays the block out again as a drop-in replacement for release
1.1 (commit 132ac7c), to recover the area and power that release 1.1 spent on
hold buffers. The RTL, the bench, its cases and the synthesized netlist are
release 1.1's. The memories' clock pins now hang on branches of their own,
ahead of the flip-flops, the scan chains follow the clock tree's order, and
hold is repaired with the kit's hold cells on global routes. The
specification's "Memory clocks" gives the branches and the offsets' windows;
this record gives the runs.

What ran
========

Runs, the release and CI each in a fresh clone with an empty home folder:

- Run ``rc-1``: the working build of commit 23cc12e, ``make gds THREADS=8``
  on release 1.1's synthesized netlist, taken from release 1.1's release
  build, then ``make views`` and ``make own-checks``. Its memory path
  reports gave the windows of the specification's "Memory clocks".
- Run ``record-3``: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
  on the ``rc-1`` build (SIGNOFF PASS, 29 passed, with faults and record not
  applicable), which wrote ``runs/signoff.csv``, committed as 208e33a.
- Runs ``drc-seed4`` and ``drc-seed5``: ``signoff run signoff/evd.toml --only
  drc --seed N -j 2``, each with its own ``--out``, on the ``rc-1`` build's
  GDS while ``record-3`` ran.
- Run ``release-1.2``: a clean clone of commit fd8c400 built by ``make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8 SYNTH_THREADS=8``, from
  synthesis to the release checks. Beside it, run ``drc-seed6`` judged the
  release build's GDS with seed 6.
- Run ``ci-9``: ``bash .ci/run`` in a fresh clone of commit fd8c400.

The flow is deterministic at a pinned thread count. The final DEFs of
``rc-1`` and ``release-1.2`` are byte-equal, their GDS files differ only in
the dates of the library and structure records, and the release build's LEF,
Liberty models and pin order are byte-equal to the committed ``views/``. The
release run synthesized a netlist byte-equal to release 1.1's. So
``drc-seed4`` and ``drc-seed5`` judged the release's geometry too.

Sign-off
========

Run ``release-1.2`` ended in SIGNOFF PASS with the release bars, and ``make
signoff`` exited 0 after every release check of our own had passed. The
sign-off command took 3,676 s on ten jobs, with ``drc-seed6`` beside it. Run
``record-3`` had ended in SIGNOFF PASS too (29 passed, with faults and record
not applicable), and all 97 figures of the two runs are equal but the RTL
simulation's run time. Excerpt of the release run's log:

::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  slack        45 of 45 items passed, 980 s
    PASS  power        4 of 4 items passed, 2142 s
    PASS  rtl          7 of 7 items passed, 2532 s
          note: not a full proof: 2341 of 42637 compare points rest on 20000 random cycles (g_lane[0].u_lane.ii_high[10], ...)
    PASS  ir           2 of 2 items passed, 2681 s
          note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 49 pin shapes on M9
    PASS  drc          3 of 3 items passed, 3328 s
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 118349 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3412 s
          note: survivor 97 (control): rtl/evd_gs_gram.sv:80: ... rst_n stuck at 1 as the condition of 'if (!rst_n) begin', ...
    PASS  faults       13 of 13 items passed, 248 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evd: 31 passed; not applicable: frozen, antenna, levels

The other checks passed as well: lock, design, size, placement, structure,
grid, equiv, macros, crossings, lvs, coverage, bench, electrical, parasitics,
corners, gatesim, routing, exceptions, constrained, clocks, sdc and goals. The
thirteen planted faults each failed their own check with the expected
message, among them the three new ones: ``pin_access_blocked`` ("routing
violations on ce_data[0]"), ``hold_output_cut`` ("HOLD COUNT FAIL") and
``clocks_memory_on_tree`` ("memory clock pin u_eigbank1.u_macro/clk is"). The
record's 18 items compare the release figures with ``runs/signoff.csv`` of
run ``record-3``.

DRC in other windows
--------------------

Sign-off's drc judges 107 of the die's 532 windows a run. Three more runs
judged the same geometry with other seeds, each with its own ``--out``:

============ ====== ========= ======================================== ===============
run          seed   GDS       result                                   stock markers
============ ====== ========= ======================================== ===============
release-1.2  1      release   pass: 0 judged markers in 107 windows    118,349 (15 rules)
drc-seed4    4      rc-1      pass: 0 judged markers in 107 windows    116,653 (15 rules)
drc-seed5    5      rc-1      pass: 0 judged markers in 107 windows    118,033 (14 rules)
drc-seed6    6      release   pass: 0 judged markers in 107 windows    117,737 (16 rules)
============ ====== ========= ======================================== ===============

The four runs covered 241 different windows of the 532 (45%): 98 windows were
drawn by two of them, 25 by three and 13 by all four, counted by the centre of
each window's clip in the runs' ``drc`` folders. The other 291 windows were
not checked by the sign-off deck.

Release 1.1 against release 1.2
===============================

Release 1.1's figures come from run ``release-1.1`` (``runs/release-1.1.rst``),
release 1.2's from run ``release-1.2``.

==================================== ============================ ============================
target (limit)                       release 1.1                  release 1.2
==================================== ============================ ============================
hold cells in the block (<= 2,500)   7,449                        1,096
of them ending on memory inputs (0)  4,615 (recounted)            0
placed standard cells (<= 88,000)    91,168                       85,104
power at TT, workload (lower)        64.70 mW                     64.85 mW (missed, below)
of it in the cells / the memories    15.15 / 49.56 mW             15.30 / 49.55 mW
memory clock pins before the mean    up to 44 ps after (SS)       101.7 to 158.0 ps (SS),
                                                                  73.8 to 111.1 (TT),
                                                                  53.6 to 85.1 (FF), each in
                                                                  its window
func setup at SS (>= +20)            +28.4 ps                     +31.5 ps
func setup at TT, FF                 +266.8, +342.0 ps            +270.9, +337.0 ps
func hold at SS, TT, FF (>= +6)      +32.4, +19.0, +7.9 ps        +22.3, +15.8, +9.7 ps
shift hold at SS, TT, FF (>= +6)     +29.7, +18.0, +7.9 ps        +22.3, +15.8, +9.7 ps
shift setup at SS, 100 MHz           +553.1 ps                    +551.2 ps
core insertion SS, TT, FF (<= 350)   328.2, 254.5, 214.4 ps       319.0, 242.2, 200.3 ps
flip-flop skew SS, TT, FF (<= 80)    23.9, 22.5, 23.1 ps          25.9, 23.4, 22.6 ps
port registers to mean (<= 20)       -7.2, -5.9, -5.7 ps          +5.5, +4.9, +5.6 ps
north and south within (40 ps)       11.1, 8.5, 7.1 ps            10.3, 6.9, 8.8 ps
utilization (as measured)            52.0%                        50.8%
SLVT share (<= 25% of cells)         5.8% of 91,168               4.3% of 85,104
static IR drop (<= 2% per rail)      0.53% (3.73 mV)              0.53% (3.73 mV)
sustained iteration, 3 / 4 lanes     345 / 259 cycles             345 / 259 cycles
report after last beat, 3 / 4 lanes  31,866 / 23,624 cycles       31,866 / 23,624 cycles
lone iteration, 4 lanes (<= 400)     384 cycles (471 at three)    384 cycles (471 at three)
synthesized cells                    78,770                       78,770
standard-cell area                   13,835.5 um2                 13,235.3 um2
wire length                          652,590 um                   661,154 um
router violations, DRC markers       0, 0 in 107 windows          0, 0 in 107 windows
RTL coverage (90%)                   98.8% lines, 97.2% branches  98.8% lines, 97.2% branches
mutants (85% of 30, 70% in control)  100%, 95%                    100%, 95%
models against the block (10 ps)     within 0.95 ps               within 0.98 ps
column check, inter-copy skew        230.8 (SS), 118.2 ps (FF)    255.2 (SS), 127.8 ps (FF)
==================================== ============================ ============================

Insertion is now set by the flip-flops at every corner, since the memories
lead them. Setup at SS is 3.1 ps better; the worst paths are still the
lanes' multipliers (below). Hold at FF is 1.8 ps better and no longer on a
memory input. Hold at SS and TT is smaller than in release 1.1, where the
hold buffers had been sized for FF's memory paths, and stays far above the
6 ps that the block keeps.

Hold cells by end kind
======================

``make count-hold`` (``python3 scripts/hold_chains.py``) follows each chain of
hold cells, through plain buffers and inverters, to the pins it ends on, and
counts every cell once, by the first kind of its ends in the order memory
input, register data, scan input, other. Release 1.1 is recounted from its
release build's DEF:

=============== ================ ================
end kind        release 1.1      release 1.2
=============== ================ ================
memory input    4,615 (685)      0 (0)
register data   1,593 (861)      811 (519)
scan input      1,071 (883)      190 (182)
other           170 (87)         95 (88)
all             7,449 (2,516)    1,096 (789)
=============== ================ ================

Cells in chains, with the number of chains in parentheses. Release 1.1's
record had counted 1,861 on memory inputs, 1,781 on register data, 1,072 on
scan inputs and 2,836 on logic not followed further, 7,550 in all, since a
chain that reached several kinds through logic was counted under each. The
new count follows only repeaters, so 3,343 cells that release 1.1's record
left on logic are now seen to end on memory inputs.

Release 1.2's hold cells are HB1xp67 (722), HB3xp67 (303), HB4xp67 (45) and
HB2xp67 (26). No hold cell ends on a memory input. The placement's setup
repair had left 38 buffers in 19 chains ahead of ``u_eigbank0`` and
``u_scratch`` write data, as in release 1.1, on ideal clocks. On the
extracted routes each of those inputs kept more than the 10 ps hold margin
without them, so the ECO stage took them out and routed their 19 nets again.

Memory clocks
=============

``make report-memory-paths`` gives each memory's worst write and read paths
at each corner; offsets are before the flip-flop mean, slacks in ps. The
write hold slack is also taken without the delay of hold cells on the path
(w_bare), which equals it here since no memory input has a hold cell.

At SS:

============ ====== ============ ============ ============ ============
memory       offset write setup  write hold   read setup   read hold
============ ====== ============ ============ ============ ============
u_covbank0    158.0        440.8        200.2        693.1         58.8
u_covbank1    154.7        410.2        200.9        723.3         45.6
u_covbank2    143.7        410.8        169.1        685.2         52.1
u_covbank3    139.0        411.2        165.3        635.1        111.9
u_covbank4    133.1        412.8        175.6        641.6         89.0
u_eigbank0    127.0        362.8        130.1        561.5         40.4
u_eigbank1    118.2        486.5        109.0        543.9         49.7
u_inbuf0      151.5        245.1        171.4        682.2         23.2
u_inbuf1      155.3        270.9        176.1        690.9         21.8
u_scratch     101.7        618.1        105.6        762.2         57.5
============ ====== ============ ============ ============ ============

At FF:

============ ====== ============ ============ ============ ============
memory       offset write setup  write hold   read setup   read hold
============ ====== ============ ============ ============ ============
u_covbank0     85.1        655.6         77.8        704.3        115.2
u_covbank1     83.2        640.2         78.1        721.4        107.9
u_covbank2     75.0        639.5         57.1        699.5        113.0
u_covbank3     70.9        639.8         57.2        670.4        147.1
u_covbank4     66.1        640.9         58.3        657.3        137.7
u_eigbank0     61.5        633.0         33.4        624.4        106.1
u_eigbank1     53.6        698.7         18.3        608.0        116.1
u_inbuf0       80.4        570.3         63.2        704.2         94.2
u_inbuf1       83.3        573.2         67.1        711.4         91.9
u_scratch      58.3        762.1         27.2        737.4        108.6
============ ====== ============ ============ ============ ============

The tightest write input is ``u_eigstore.port_wdata[143]`` into
``u_eigbank1.u_macro/wd_in[15]`` at FF. Read setup is no longer near its
bound at any memory; the worst read hold is at ``u_inbuf1`` at SS (+21.8 ps),
where the memories lead the most. Every offset lies in its window
(specification, "Memory clocks"), which ``make check-clocks`` judges.

Cells by kind
=============

``python3 scripts/cell_kinds.py build/synth/evd.v build/layout/evd_final.def``
on the release build, against release 1.1's build:

============================= =========== =========== =================================
kind                          release 1.1 release 1.2 most used in release 1.2
============================= =========== =========== =================================
synthesized (with macros)     78,780      78,780
removed by the layout         -1,795      -1,513      buffers that timing repair took out
hold buffers                  +7,449      +1,096      HB1xp67 722, HB3xp67 303, HB4xp67 45
timing repair                 +5,182      +5,155      INVx1 1,488, BUFx2 572, INVx2 390
taps and end caps             +3,897      +3,897
clock buffers                 +936        +957        BUFx12f 396, BUFx6f 214, BUFx16f 136
port buffers                  +380        +380        BUFx2 167, HB1xp67 138, HB2xp67 62
electrical repair             +169        +182        BUFx4 112, BUFx2 34, BUFx3 27
tie cells                     +77         +77         TIEHIx1 67, TIELOx1 10
placed                        95,075      89,011      85,114 without taps
============================= =========== =========== =================================

The clock buffers include the branches' 20 buffers, the memory root and the
two buffers ahead of the register tree. Hold repair also resized 200 of the
380 port buffers to hold cells. 18,082 of the kept cells changed size or
threshold (19,797 in release 1.1).

Power
=====

Power at TT for the bench's workload is 64.85 mW, 0.15 mW (0.2%) above
release 1.1's 64.70 mW, so the target of lower power is missed. The memories
take 49.55 mW, as before. The cells take 15.30 mW against 15.15: the clock
network 3.29 mW (3.03), the flip-flops 6.05 mW (6.03) and the other logic
5.96 mW (6.09). The other logic, which held the 6,353 hold cells taken
out, fell by only 0.13 mW, since those cells sit on data paths that switch
with the data. The clock network, which switches every cycle, rose by
0.26 mW: the branches' 20 buffers, the memory root and the two buffers ahead
of the register tree take 0.41 mW in all (sign-off's
``power/instances.tsv``), most of it to drive the branches' wires, 947 um
from the memory root to the feet of the pin channels and 796 um from there up
to the clock pins. Release 1.1 had only the second part.

Three ways of building the branches were compared on the flow's vectorless
clock figure, which moved by the same 0.26 mW as sign-off's between release
1.1 and run ``rc-1``: taps on the root net with no memory root (4.60 mW),
this release (4.65 mW), and this release with the memory root feeding the
foot buffers directly and smaller buffers ahead of the register tree (4.53
mW), against release 1.1's 4.39 mW. Every form that clocks the memories early
from near the root pays for the long branch wires, and the last one also
left 144 hold cells on memory inputs, so the release keeps run ``rc-1``'s
form. What limits the target is that the memories' lead needs about 950 um
of branch wire from the root, switching every cycle.

Flow stages
===========

The flow's own reports, setup at SS and hold at FF (ps), with the hold cells
in the block after each stage:

=================== ======= ===== ======= ========== ===========================================
stage               setup   TNS   hold    hold cells note
=================== ======= ===== ======= ========== ===========================================
placed              +59.6   0     -16.4   38         ideal clocks; release 1.1's placement
clock tree          +21.7   0     +10.0   1,032      repairs on global routes
hold (shift mode)           0     +10.1   1,118
global route        +15.7   0     +10.1   1,118      before the route stage's repairs
routed              +21.7   0     +10.1   1,134      0 router violations
routed, extracted   +26.3   0     +10.0   1,134      read before the ECO stage
ECO, final          +26.3   0     +10.0   1,096      38 needless cells out, 19 nets routed again
=================== ======= ===== ======= ========== ===========================================

Hold at FF held from the tree stage to the extracted routes: +10.0 ps on the
tree stage's global routes, +10.1 ps on the route stage's and +10.0 ps
extracted. In release 1.1 the same span fell 13.2 ps (+10.0 to -3.2), on
placement estimates with the platform's wire values. The tree stage's
placement estimate put the flip-flops' mean arrival at 157.0 ps at FF, 32 ps
before the extracted routes' 188.7 ps; its global routes put it at
187.1 ps.

Own checks
==========

``make signoff`` runs every release check of our own after the sign-off
command, on the same build (``build/checks/summary.txt``):

=================== =========================================================
check               result
=================== =========================================================
check-scan          pass: 8 chains (1,946 flops in chains 0 to 6, 85 in chain
                    7), 512 bits compared at each output, 0 wrong
check-reset-x       pass: no unknown output after both resets, the chain's
                    open-packet flag included
check-clocks        pass: insertion 319.0 ps (SS), 242.2 (TT), 200.3 (FF), at
                    a flip-flop; flip-flop skew 25.9, 23.4, 22.6 ps; port
                    registers within +5.5, +4.9, +5.6 ps of the mean; north
                    and south port registers within 10.3, 6.9, 8.8 ps; all
                    eleven memory clock pins within their windows
check-layout        pass: 75 twin pins exact, no east pin, no wire or via on
                    the 1,451 reserved M7 tracks, utilization 50.8%, SLVT
                    4.3% (3,669 of 85,104)
check-throughput    pass: 259, 23,624 and 384 cycles at four lanes
count-hold          pass: 1,096 hold cells in 789 chains, none ending on a
                    memory input
check-range         pass: every target met but 12 listed rows, none below its
                    listed figure
check-models        pass: every table entry compared (84,038 at SS, 84,382 at
                    TT, 85,487 at FF), largest differences +0.98 ps (SS),
                    +0.80 (TT), +0.63 (FF)
check-array         pass: 75 twins at each of three hops, 1,451 reserved
                    tracks open over the column; inter-copy skew taken
                    255.2 ps (SS) and 127.8 ps (FF); 1,451 bus nets routed
                    straight with 0 violations
check-interface     pass: the committed LEF and pin order equal release 1.0's:
                    278.64 x 185.76 um, 385 pins with 98 supply shapes, 1,451
                    open M7 tracks, 383 rows of pin order
check-pin-access    pass: 383 of 383 signal pins routed from the top's edge
                    and reached on their own layers (136 on M4, 150 on M5, 97
                    on M6), 0 router violations
report-memory-paths pass: all eleven memory clock pins at each corner (tables
                    above)
=================== =========================================================

Worst paths
===========

``python3 scripts/worst_paths.py`` on the sign-off timing reports.

Setup at SS in ``func``:

::

   +31.5 ps  core_clk   g_lane[1].u_lane.conj_2$_DFF_P_ -> g_lane[1].u_lane.product_im[32]$_DFF_P_/D
            data path 883 ps, most in logic (746 ps)
   +32.1 ps  core_clk   g_lane[1].u_lane.conj_2$_DFF_P_ -> g_lane[1].u_lane.product_im[31]$_DFF_P_/D
            data path 883 ps, most in logic (747 ps)
   +32.4 ps  core_clk   u_gs.u_factor.u_isqrt.a2[13]$_DFF_P_ -> u_gs.u_factor.u_isqrt.ma_high[26]$_DFF_P_/D
            data path 884 ps, most in logic (794 ps)

Hold at FF in ``func`` (``shift`` gives the same two first paths):

::

    +9.7 ps  core_clk   u_sched.read_b_1$_DFF_P_ -> u_sched.operands_off$_DFF_P_/SI
            data path 31 ps, most in launch (clock to output) (31 ps)
   +10.1 ps  cfg_clk    cfg_addr[11] -> u_cfg_port.addr_hold[11]$_DFFE_PP_/D
            data path 31 ps, most in hold buffers (10 ps)
   +10.2 ps  cfg_clk    cfg_wdata[20] -> u_cfg_port.wdata_hold[20]$_DFFE_PP_/D
            data path 30 ps, most in hold buffers (10 ps)

The worst setup paths are still the partial products of the lanes'
multipliers. The worst hold path at FF is a scan hop with no hold cell, whose
clock-to-output alone gives it 9.7 ps of slack; the memory inputs'
worst is +18.3 ps, at ``u_eigbank1``.

Usable eigenvalue range
=======================

The RTL is release 1.1's, and ``make check-range`` on the release build gave
release 1.1's table and verdict: every target met but the same twelve listed
rows, none below its listed figure (specification, "Usable eigenvalue range").

CI
==

Run ``ci-9``: ``bash .ci/run`` passed in a fresh clone of commit fd8c400 with
an empty home folder in 713 s, while ``drc-seed6`` ran on two jobs. The
sources' checks ended at 430 s (bench 192 s, coverage 234 s, mutants 430 s
into their sign-off run); the layout half (synthesis, placement with its
checks, equivalence, early sign-off, the floorplan check, the range study
and the interface check) took the whole 713 s, most of it in the early
sign-off run (393 s). Release 1.1's last CI had taken 840 s (run ``ci-8``).

After the release
=================

Five later commits (42e6dd7 to 1d7db19) share code that the release had
written twice and change no result: the reports of check-array,
check-pin-access, check-clocks and report-memory-paths on the release build
are as before, the planted faults of the changed checks still fail with
their messages, ``make own-checks`` passed, and the clock tree stage with
its shared buffer procedure, rerun from the release's placed database at
eight threads, gave a final DEF byte-equal to the release run's.
``scripts/cell_kinds.py`` now takes its hold-chain section from
``scripts/hold_chains.py``; its old section summed to 1,246 on this build,
since it counted a chain under every kind it reached through logic.

Attempts
========

Each idea was judged at the tree stage and on global routes with the hold
count and the slack, then through the route and extraction, on release 1.1's
placement:

============================= =========== ========= ======= =========================================
trial                         hold cells  on memory setup   outcome
                                          inputs    at SS
============================= =========== ========= ======= =========================================
branches tapped on tree nets  1,723       141       +32.4   the branches' long wires loaded the
with one buffer at the foot                                 trunk: the flip-flops came 45 ps later
                                                            at FF on the tree stage's estimate
branch wires three and five   not routed                    the router wrote the three-times rule
times as wide                                               as taper on M4 to M6, and still had 11
                                                            violations with the five-times rule
                                                            when it was stopped
a buffer beside each tap,     1,421       123       +37.8   hold fell 0.0 ps from the routes to
estimates by the kit's                                      extraction, but 104 cells stayed on
extraction rules                                            ``u_eigbank1``
the same with the platform's  1,936       152       +34.0   hold fell 7.0 ps to extraction
wire values
a third buffer midway on      not routed                    branches 6 to 9 ps later at FF on the
each branch                                                 estimate: dropped at the tree stage
taps on the clock port's net  1,426       151       +34.3   ten loads on the port net made the
                                                            flip-flops 20 ps later as well
the same, repairs on global   1,513       118       +26.2   the tree stage's estimate of the
routes                                                      flip-flops within 2 ps of extraction
taps on the root net, repairs 1,135       127       +38.4   ``u_eigbank1`` 36 ps ahead at FF
on global routes
a memory root and one buffer  1,197       173       +27.1   ``u_eigbank1`` 37.3 ps ahead at FF, where
ahead of the register tree                                  its write data needed about 46 ps
a memory root and two         1,096       0         +26.3   this release (run ``rc-1``); the ECO
buffers, ECO on extracted                                   stage took out 38 needless cells
routes
============================= =========== ========= ======= =========================================

Setup is the flow's extracted figure at SS. The first five trials ran on a
placement whose repairs could use hold cells, the others on release 1.1's
placement, once hold cells were kept to hold repair. Trials that a flow
fault spoiled (chains left in the placement's order, or stitched from a
wrong first net when the tree stage ran twice) are left out.

Not run
=======

- The sign-off deck checked 241 of the die's 532 windows over the four DRC
  runs; the other 291 were not checked.
- Sign-off's rtl check is not a full proof: 2,341 of its 42,637 compare
  points, in the lanes' multipliers, rest on 20,000 random cycles. Its equiv
  check (the routed netlist) compares with ``scan_en`` at 0 and leaves the
  scan outputs out.
- ``check-array`` times the chain at SS and FF only, not at TT or on the
  ``cfg_clk`` paths.
- The memories have typical views only, so every figure that involves them
  (memory paths and windows, power, IR drop) is an estimate; the windows keep
  the guard bands of the specification's "Memory clocks".
- The trials under "Attempts" were judged through the route and extraction
  of each, not at the tree stage alone, since the tree stage's placement
  estimate placed the flip-flops' clock 32 ps early at FF.
- No sign-off power run was made for the trials; their clock power is the
  flow's vectorless figure.
