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
release1    7e886af   sign-off       +32.8  0     +9.1   0        see   26,790   ``release1.rst``
                                                                  record
=========== ========= ============== ====== ===== ====== ======== ===== ======== ==========================

Slack in the first three rows is the flow's own estimate; ``release1`` gives
the sign-off command's figures, with extracted parasitics at every corner.

The mutant check was also run alone on commit 3c15294 (run ``mutants-2``,
``signoff run --only mutants``), after tests were added for the survivors of
``release1``: 29 of 30 caught over all modules and 19 of 20 in control logic,
against 27 and 19 before. The two that survive change no output: one inverts
a bit of a shift that is only used with a zero mantissa, and one drops the
reset of a select that every accepted row sets before it is read.
