====
Runs
====

One row a run that decided something. Setup is the worst slack at SS in
``func``, hold the worst at FF, both in ps; area is standard cells, taps and
macros in um2. Stage is the last stage the run reached.

============= ========= ============== ====== ===== ====== ======== ===== ======== ==========================
run           commit    stage          setup  TNS   hold   overflow DRC   area     record
============= ========= ============== ====== ===== ====== ======== ===== ======== ==========================
lanes         5364eea   synthesis      \+3    0     n/a    n/a      n/a   n/a      ``synth_lanes.rst``
outline-1     work tree GDS            +34.3  0     +6.9   n/a      0     26,744   ``outline.rst``
outline-2     work tree GDS            +42.2  0     +7.2   0        0     about    ``outline.rst``
                                                                          26,900
release1      7e886af   sign-off       +32.8  0     +9.1   0        27    26,790   ``release1.rst``
grid-2        24a1da6   GDS, DRC, IR   +40.3  0     +7.1   0        0     26,060   ``grid-2.rst``
ci-3          694007a   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.0.rst``
record-1      1246070   sign-off       +47.3  0     +4.5   0        0     26,060   ``release-1.0.rst``
release-1.0   d862e15   sign-off       +47.3  0     +4.5   0        0     26,060   ``release-1.0.rst``
ci-4          a023aeb   CI             n/a    n/a   n/a    n/a      n/a   n/a      this table
ci-5          3fec580   CI (stopped)   n/a    n/a   n/a    n/a      n/a   n/a      this table
record-2      f0dbd06   sign-off       +28.4  0     +7.9   0        0     26,823   ``release-1.1.rst``
ci-6          132ac7c   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.1.rst``
release-1.1   132ac7c   sign-off       +28.4  0     +7.9   0        0     26,823   ``release-1.1.rst``
drc-seed2     132ac7c   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.1.rst``
drc-seed3     132ac7c   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.1.rst``
ci-7          7503d4a   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.1.rst``
ci-8          49bcbb8   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.1.rst``
gatesim-2     49bcbb8   gate-level sim n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.1.rst``
trials        work tree GDS            +26.2  0     n/a    n/a      n/a   n/a      ``release-1.2.rst``
                                       to                                          (Attempts)
                                       +38.4
rc-1          23cc12e   GDS, own       +26.3  0     +10.0  0        n/a   26,223   ``release-1.2.rst``
                        checks
record-3      23cc12e   sign-off       +31.5  0     +9.7   0        0     26,223   ``release-1.2.rst``
drc-seed4     23cc12e   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.2.rst``
drc-seed5     23cc12e   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.2.rst``
release-1.2   fd8c400   sign-off       +31.5  0     +9.7   0        0     26,223   ``release-1.2.rst``
drc-seed6     fd8c400   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.2.rst``
ci-9          fd8c400   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.2.rst``
eco-1         work tree ECO, clocks    +26.3  0     +7.9   n/a      n/a   n/a      ``release-1.3.rst``
e1 to e3      work tree ECO, clocks    n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.3.rst``
                                                                                   (Attempts)
eco-2         work tree sign-off       +31.5  0     +9.7   0        n/a   n/a      ``release-1.3.rst``
                        (stopped)
record-4      a610414   sign-off       +31.5  0     +9.7   0        0     26,229   ``release-1.3.rst``
ci-10         a610414   CI             n/a    n/a   n/a    n/a      n/a   n/a      this table
release-1.3   7e8fdf8   sign-off       +31.5  0     +9.7   0        0     26,229   ``release-1.3.rst``
ci-11         7e8fdf8   CI             n/a    n/a   n/a    n/a      n/a   n/a      this table
drc-seed7     7e8fdf8   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.3.rst``
drc-seed8     7e8fdf8   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.3.rst``
record-5      62e0746   sign-off       +31.5  0     +9.7   0        0     26,223   ``release-1.3.rst``
base-1.3      34e66be   GDS, views     n/a    n/a   n/a    n/a      n/a   26,229   ``release-1.4.rst``
rebuild-1.4   work tree GDS, views     n/a    n/a   n/a    n/a      n/a   26,229   ``release-1.4.rst``
gate-1        work tree placement      +44.2  0     n/a    n/a      n/a   26,245   ``release-1.4.rst``
grade-1       work tree GDS, ECO, own  +23.5  0     +12.4  0        n/a   26,529   ``release-1.4.rst``
                        checks
grade-2       work tree GDS, ECO       +23.5  0     +12.4  0        n/a   26,529   ``release-1.4.rst``
record-6      93cf85a   sign-off       +32.2  0     +10.5  0        0     26,529   ``release-1.4.rst``
drc-seed9     93cf85a   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.4.rst``
drc-seed10    93cf85a   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.4.rst``
release-1.4   1e2aa37   sign-off       +32.2  0     +10.5  0        0     26,529   ``release-1.4.rst``
ci-12         1e2aa37   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.4.rst``
ci-13         6aebaa1   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.4.rst``
frozen-flop-1 work tree sign-off       n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.5.rst``
lkg-1         work tree GDS, views,    +15.0  0     +10.5  n/a      n/a   26,529   ``release-1.5.rst``
                        own checks
confirm-1     work tree sign-off       +14.95 0     +10.5  n/a      n/a   n/a      ``release-1.5.rst``
lkg-2         work tree GDS, views,    +15.5  0     +10.5  n/a      n/a   26,529   ``release-1.5.rst``
                        own checks
confirm-2     work tree sign-off       +15.48 0     +10.47 n/a      n/a   n/a      ``release-1.5.rst``
record-7      work tree sign-off       n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.5.rst``
lkg-3         work tree GDS, views     +15.5  0     +10.5  n/a      n/a   26,529   ``release-1.5.rst``
record-8      9a21e3c   sign-off       +15.5  0     +10.5  0        0     26,529   ``release-1.5.rst``
drc-seed11    work tree DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.5.rst``
drc-seed12    work tree DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.5.rst``
release-1.5   9a21e3c   sign-off       +15.5  0     +10.5  0        0     26,529   ``release-1.5.rst``
ci-14         9a21e3c   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.5.rst``
drc-seed13    9a21e3c   DRC            n/a    n/a   n/a    n/a      none  n/a      ``release-1.5.rst``
drc-seed14    9a21e3c   DRC            n/a    n/a   n/a    n/a      none  n/a      ``release-1.5.rst``
lkg-4         44d2866   GDS            n/a    n/a   n/a    n/a      n/a   26,529   ``release-1.5.rst``
drc-seed15    44d2866   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.5.rst``
drc-seed16    44d2866   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.5.rst``
ci-15         fe1b9f0   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.5.rst``
eco-3         work tree GDS            n/a    n/a   n/a    n/a      n/a   26,229   ``release-1.6.rst``
confirm-3     work tree sign-off       n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.6.rst``
spare-1       work tree held route     n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.6.rst``
                        (stopped)
spare-2       work tree GDS, views,    n/a    n/a   n/a    n/a      n/a   26,359   ``release-1.6.rst``
                        own checks
record-9      0d4fa88   sign-off       +31.5  0     +9.7   0        0     26,359   ``release-1.6.rst``
trial-1       0d4fa88   GDS            n/a    n/a   n/a    n/a      n/a   26,359   ``release-1.6.rst``
trial-so-1    0d4fa88   sign-off       +31.5  0     +9.7   0        0     26,359   ``release-1.6.rst``
                        (partial)
trial-drc1    0d4fa88   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
trial-drc2    0d4fa88   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
trial-drc3    0d4fa88   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
trial-drc4    0d4fa88   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
trial-drc5    0d4fa88   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
trial-sim-1   0d4fa88   gate-level sim n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.6.rst``
release-1.6   e3a5efa   sign-off       +31.5  0     +9.7   0        0     26,359   ``release-1.6.rst``
drc-seed17    e3a5efa   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
drc-seed18    e3a5efa   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.6.rst``
bench-wait-1  work tree simulation     n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.7.rst``
bench-wait-2  work tree simulation     n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.7.rst``
stager-1      work tree GDS, views     n/a    n/a   n/a    n/a      n/a   26,359   ``release-1.7.rst``
gstager-1     work tree GDS, views     n/a    n/a   n/a    n/a      n/a   26,529   ``release-1.7.rst``
stg-q1        work tree sign-off       +31.5  0     +9.7   0        n/a   26,359   ``release-1.7.rst``
g-q1          work tree sign-off       n/a    n/a   n/a    n/a      n/a   26,529   ``release-1.7.rst``
record-10     work tree sign-off       +31.5  0     +9.7   0        0     26,359   ``release-1.7.rst``
record-11     work tree sign-off       +15.5  0     +10.5  0        0     26,529   ``release-1.7.rst``
own-stager-1  work tree own checks     n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.7.rst``
own-gstager-1 work tree own checks     n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.7.rst``
drc-seed20    86d0b4a   DRC            n/a    n/a   n/a    n/a      0     n/a      ``release-1.7.rst``
drc-seed22    86d0b4a   DRC, both      n/a    n/a   n/a    n/a      0     n/a      ``release-1.7.rst``
                        grades
trial-2       86d0b4a   GDS            n/a    n/a   n/a    n/a      n/a   26,359   ``release-1.7.rst``
release-1.7   86d0b4a   sign-off       +31.5  0     +9.7   0        0     26,359   ``release-1.7.rst``
ci-16         a53c929   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.7.rst``
============= ========= ============== ====== ===== ====== ======== ===== ======== ==========================

Run ``release-1.7``'s row gives the 1.0 GHz grade's figures; its 1.1 GHz
block has setup +15.5 ps, hold +10.5 ps and 26,529 um2, as run
``record-11``.

Slack in the rows ``outline-1``, ``outline-2``, ``grid-2``, ``trials``,
``rc-1`` and ``eco-1`` is the flow's own estimate; ``release1``,
``record-1``, ``release-1.0``, ``record-2``, ``release-1.1``, ``record-3``,
``release-1.2``, ``eco-2``, ``record-4`` and ``release-1.3`` give the sign-off
command's figures, with extracted parasitics at every corner. The rows of
release 1.3 give the ECO's build, judged by ``signoff/evd_eco.toml``.
The rows ``gate-1`` (placed, ideal clocks), ``grade-1`` and ``grade-2``
(after the ECO) give the flow's own estimate for the 1.1 GHz grade, and
``record-6`` and ``release-1.4`` the sign-off command's figures of
``signoff/evd_1100.toml`` at 909 ps; runs ``base-1.3`` and ``rebuild-1.4``
rebuilt release 1.2 and 1.3 and give release 1.3's area. Area is the sign-off cell area plus the memories (12,874 um2)
and taps (113.6 um2): 13,072 um2 of cells in release 1.0, 13,835.5 in release
1.1 and 13,235.3 in release 1.2. The DRC column counts judged markers; the
runs ``drc-seed2`` to ``drc-seed6`` judged a release build's GDS in other
windows (``drc-seed4`` and ``drc-seed5`` that of ``rc-1``, whose geometry
release 1.2 reproduced, and ``drc-seed7`` and ``drc-seed8`` the ECO's
working build, whose geometry release 1.3 reproduced). Run ``record-5``
judged release 1.2's build again with commit 62e0746's ``evd``
configuration, whose build is byte-equal to fd8c400's.

The rows of release 1.5 (``evd_1100_lkg``, the grade's leakage recovery):
``lkg-1`` to ``lkg-3`` give the recovery stage's own timing, which is
sign-off's extraction of release 1.4's final DEF with the bound mode SDCs
(setup at SS, hold at FF); ``frozen-flop-1``, ``confirm-1`` and
``confirm-2`` ran ``signoff run signoff/evd_1100_lkg.toml --only`` with
their own ``--out`` (``frozen``; ``slack,electrical``); ``record-7`` was
stopped at its failing ``lvs`` (a stale GDS); ``record-8`` and
``release-1.5`` give the sign-off command's figures of
``signoff/evd_1100_lkg.toml``. Runs ``drc-seed11`` and ``drc-seed12``
judged run ``lkg-3``'s GDS, whose geometry and masters run ``release-1.5``
reproduced. Runs ``drc-seed13`` and ``drc-seed14`` judged run
``release-1.5``'s GDS, but their logs were lost unread, so their DRC cell
says none. Run ``lkg-4`` rebuilt release 1.5's GDS from an empty build
folder (final DEF equal to the release run's), and runs ``drc-seed15`` and
``drc-seed16`` judged it. Area is unchanged from release 1.4: each LVT twin has its SLVT
cell's footprint.

The rows of release 1.6 (``evd_spare``, spare cells on release 1.3):
``eco-3`` rebuilt release 1.3's final database from an empty build folder;
``confirm-3`` judged one group with ``--only
frozen,routing,structure,equiv,lvs,clocks`` and its own ``--out``;
``spare-1`` stopped at the tie nets' route (27 violations) and ``spare-2``
is the stage after the fix; ``record-9`` and ``release-1.6`` give the
sign-off command's figures of ``signoff/evd_spare.toml``. The ``trial-``
rows are the metal-only trial ECO on ``spare-2``'s block, judged by
``signoff/evd_metal_trial.toml`` with ``--only`` and their own ``--out``.
Area adds the 1,196 spares (130.1 um2) to release 1.3's.

The CI rows are ``bash .ci/run`` in a fresh clone with an empty home folder:

- ``ci-3``: passed in 1,553 s while another flow shared the machine.
- ``ci-4``: passed in 1,676 s on a quiet machine, with six jobs for the
  sources' checks and eight threads for the layout. The sign-off command gives
  each simulator build four jobs, so the mutants' build waited for the bench's
  and the coverage's.
- ``ci-5``: eight jobs and six threads; stopped after about 17 minutes, when
  the mutants' build was seen still waiting for a job.
- ``ci-6``: twelve jobs and six threads, as committed; passed in 955 s on a
  quiet machine (bench 759 s, coverage 820 s and mutants 952 s into the run;
  the layout half ended after about 12 minutes).
- ``ci-7``: the same CI on the release record's commit; passed in 1,236 s.
  Nothing else of ours ran, but every step took about 30% longer than in
  ``ci-6`` (bench 1,016 s, mutants 1,232 s), which points to the machine's
  own speed. The bench's build was the slowest step: 242 s to
  translate and about 12 minutes to compile one process that held every test.
- ``ci-8``: after the bench started each test in a process of its own
  (49bcbb8); passed in 840 s, with the sources' checks done at 532 s (bench
  278 s, coverage 334 s, mutants 532 s) and the layout half, now the longer,
  at about 14 minutes. Bench figures, coverage and mutants equal ``ci-6``'s.
- ``ci-9``: the release 1.2 commit; passed in 713 s with one DRC run on the
  machine (bench 192 s, coverage 234 s, mutants 430 s); the layout half, with
  its early sign-off run of 393 s, set the time.
- ``ci-10``: with the ECO's part beside the other two (the patch, the
  ``evd_eco`` configuration's lock, design and bench, the patched RTL's
  synthesis and its early sign-off); passed in 1,206 s while run
  ``record-4`` shared the machine.
- ``ci-11``: the release 1.3 commit; passed in 846 s while run
  ``release-1.3`` built its layout beside it.
- ``ci-12`` and ``ci-13``: see ``release-1.4.rst``.
- ``ci-14``: the release 1.5 commit, with ``evd_1100_lkg``'s lock and design
  checks added; passed in 289 s on a quiet machine after run
  ``release-1.5``. The submission of that commit passed CI in 296 s.
- ``ci-15``: commit fe1b9f0, after the stage's make fix (44d2866); passed
  in 667 s on a quiet machine, the bench's builds starting cold (bench
  236 s, coverage 285 s, mutants 476 s). The clone stood where no locked
  reference lay beside it, so sign-off's lock check said not applicable
  there in each configuration; the design checks passed.

Run ``gatesim-2`` is ``signoff run --only gatesim`` on the release build with
the bench of 49bcbb8, after the bench's change (SIGNOFF PARTIAL, gatesim 24 of
24 items passed in 966 s, each item's text equal to the release run's).

The mutant check was also run alone on commit 3c15294 (run ``mutants-2``,
``signoff run --only mutants``), after tests were added for the survivors of
``release1``: 29 of 30 caught over all modules and 19 of 20 in control logic,
against 27 and 19 before. The two that survive change no output: one inverts
a bit of a shift that is only used with a zero mantissa, and one drops the
reset of a select that every accepted row sets before it is read.
