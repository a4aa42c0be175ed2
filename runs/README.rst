====
Runs
====

One row a run that decided something. Setup is the worst slack at SS in
``func``, hold the worst at FF, both in ps; area is standard cells, taps and
macros in um2. Stage is the last stage the run reached.

=========== ========= ============== ====== ===== ====== ======== ===== ======== ==========================
run         commit    stage          setup  TNS   hold   overflow DRC   area     record
=========== ========= ============== ====== ===== ====== ======== ===== ======== ==========================
lanes       5364eea   synthesis      \+3    0     n/a    n/a      n/a   n/a      ``synth_lanes.rst``
outline-1   work tree GDS            +34.3  0     +6.9   n/a      0     26,744   ``outline.rst``
outline-2   work tree GDS            +42.2  0     +7.2   0        0     about    ``outline.rst``
                                                                        26,900
release1    7e886af   sign-off       +32.8  0     +9.1   0        27    26,790   ``release1.rst``
grid-2      24a1da6   GDS, DRC, IR   +40.3  0     +7.1   0        0     26,060   ``grid-2.rst``
ci-3        694007a   CI             n/a    n/a   n/a    n/a      n/a   n/a      ``release-1.0.rst``
record-1    1246070   sign-off       +47.3  0     +4.5   0        0     26,060   ``release-1.0.rst``
release-1.0 d862e15   sign-off       +47.3  0     +4.5   0        0     26,060   ``release-1.0.rst``
=========== ========= ============== ====== ===== ====== ======== ===== ======== ==========================

Slack in the rows ``outline-1``, ``outline-2`` and ``grid-2`` is the flow's
own estimate; ``release1``, ``record-1`` and ``release-1.0`` give the sign-off
command's figures, with extracted parasitics at every corner. Area in the last
four rows is the sign-off cell area (13,072 um2) plus the memories (12,874
um2) and taps. Run ``ci-3`` is ``bash .ci/run`` in a fresh clone with an empty
home folder: it passed in 1,553 s while another flow shared the machine.

The mutant check was also run alone on commit 3c15294 (run ``mutants-2``,
``signoff run --only mutants``), after tests were added for the survivors of
``release1``: 29 of 30 caught over all modules and 19 of 20 in control logic,
against 27 and 19 before. The two that survive change no output: one inverts
a bit of a shift that is only used with a zero mantissa, and one drops the
reset of a select that every accepted row sets before it is read.
