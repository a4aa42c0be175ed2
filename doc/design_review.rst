=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each row below is a fault they
showed with a concrete case, the fix now in the specification, and the test or
run that covers it. Rows S1 to S5 come from a second reading of the plan
against the requirements, in which nothing was run. Rows E1 to E6 come from the
review of the first plan for release 1.1, a lower relative floor and a second
floor against the largest diagonal applied as an ECO on the routed database,
whose cases were worked through the reference model. Rows G1 to G4 come from
a reading of the release 1.2 plan (the memories' clock and the hold cells it
costs) against release 1.1's record, flow scripts, constraints and the
memories' views, in which nothing was run. Rows H1 to H5 come from the
review of a first plan for release 1.3, a restart of degenerate columns from
rotated rows of V0, in which the reference model was run with the restart
changed; that plan was withdrawn. Rows J1 to J4 come from the review of the
release 1.3 plan that replaced it, each memory clock pin gated by its own
enable as an ECO on release 1.2's routed database, in which the memories'
Liberty tables were read and the workload was simulated once to count the
enables' duty. Rows K1 to K5 come from a reading of the release 1.4 plan, a
1.1 GHz speed grade of release 1.3 in the same outline and pins, against
release 1.3's constraints, make files, own checks, layout check and limits,
in which nothing was run. Rows L1 to L5 come from a reading of the release
1.5 plan, a leakage recovery of the 1.1 GHz grade that swaps SLVT cells back
to their LVT twins on release 1.4's final database, against the repository,
the sign-off command's help and the kit's LEF and Liberty, in which no flow
was run. Rows M1 to M4 come from a reading of the release 1.6 plan, spare
cell groups placed in place on release 1.3's final database and a
metal-only ECO rehearsed on them, against the repository's records,
configurations and ECO scripts, the sign-off command's help and the kit's
LEF and Liberty, in which no flow was run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-subband report iterates as a 256-cycle product followed by about
       230 cycles of Gram-Schmidt, about 500 cycles an iteration against the
       400 required. The 18-subband workload hides it.
     - high
     - The Gram matrix is accumulated from each Y row as it is written, so
       only the factor (at most 60 cycles) and the second pass (at most 56)
       follow the product.
     - bench run ``lone``, ``FIGURE lone_iteration_cycles``, held to 400 at
       four lanes by ``make check-throughput``
   * - R2
     - With slots tied to subband parity, subbands converging after 4, 2 and 4
       iterations leave one slot alone for six iterations, 406 cycles an
       iteration on average.
     - high
     - A free slot takes the next subband of either parity. Gram-Schmidt row
       writes take priority on a shared eigenvector bank and stall the
       product at most 16 cycles.
     - case ``uneven`` in bench run ``cases`` group 1, bit-exact; its cycles
       an iteration are not printed
   * - R3
     - N = 1 and K = 2 give a rank-one covariance, whose second Cholesky pivot
       rounds to a small positive or negative value, never exactly zero.
     - high
     - A pivot at or below 2^-10 of its column's own Gram diagonal, negative
       ones included, marks the column degenerate (zero vector, eigenvalue
       zero, flag set, counted as converged).
     - cases ``degenerate`` (N = 1 at K = 2 and K = 4, line of sight) and
       ``pivots`` (negative and zero pivots) in bench run ``cases`` group 1
   * - R4
     - K changes from 2 to 4 between reports, and columns 2 and 3 warm-start
       from stale bank contents.
     - high
     - A change of K cold-starts every subband of the new report.
     - case ``kchange`` in bench run ``cases`` group 1
   * - R5
     - A core reset in mid-subband makes the next beats count as the start of
       a new report, and later reports mix two reports.
     - high
     - A core reset clears the enable bit, ``ce_ready`` stays low until it is
       set again, and the stager drops beats until one with ``ce_first``.
     - bench run ``core_reset``
   * - R6
     - A read acknowledged just before a core reset completes with read data
       that the reset cleared.
     - high
     - The core side holds its acknowledge and read data until the request
       falls, even through a core reset, and a request raised during the reset
       waits for it to end.
     - bench run ``core_reset``
   * - R7
     - A copy reset in mid-traffic loses up to three words of a passing
       packet, or cuts its own packet without ``last``.
     - high
     - The header carries the report length and every tag the carrier index,
       so the sink detects a cut packet. The integration notes ask for resets
       only while the chain is idle.
     - four-copy chain bench
   * - R8
     - A formatter that becomes ready in mid north packet inserts its own
       packet inside it.
     - medium
     - Insertion starts only between north packets, tracked by an in-progress
       bit, and north traffic gets the next turn.
     - bench runs ``chain`` and ``handoff``
   * - R9
     - A tree within the 80 ps skew and 40 ps north-south bounds can put port
       registers 37 ps early and 43 ps late against the sign-off window of
       50 ps around the mean arrival.
     - medium
     - Every ``ce_*``, ``north_*`` and ``south_*`` register is kept within
       20 ps of the mean ``core_clk`` arrival at every corner.
     - sign-off ``clocks`` check and the project's port-register script
   * - R10
     - The area budget left out hold buffers and taps (53.4% at 240 x 160 um),
       and the row table's pairs are 47.44 um wide.
     - medium
     - The outline is set at RTL freeze from the first routed area divided by
       0.52, about 243 x 162 um, with at least 12 um of chain band.
     - the project's floorplan check on each placed and routed run
   * - R11
     - With the clock pin below the input buffers and the platform's clock
       wire estimate, insertion reaches 338 to 362 ps against 350.
     - medium
     - The clock pin sits at the top of the logic band, and the tree is built
       with the M5 and M6 clock wire resistance.
     - the project's insertion and skew script on each clock-tree run
   * - S1
     - With unit start vectors and a cross-polarized channel (ports 0 to 7 and
       8 to 15 uncorrelated), every start column maps into one half, the
       other columns turn degenerate and restart from unit vectors again, and
       the dominant eigenvector is never found.
     - high
     - Cold and degenerate columns start from fixed pseudo-random vectors of
       magnitude 0.25 on every port, linearly independent. The model is
       checked against a floating-point eigendecomposition, block-diagonal
       covariances included.
     - case ``crosspol`` in bench run ``cases`` group 1, and the model's
       accuracy check against a floating-point eigendecomposition
   * - S2
     - A copy above is reset in mid-packet, so the copy below never sees
       ``last``, never inserts its own report and stalls its input.
     - high
     - After 512 cycles without a north word in mid-packet, the chain sends
       an abort word with ``last`` and clears the in-progress bit.
     - four-copy chain bench, and the abort timing in bench run ``chain``
   * - S3
     - The next report's covariance build rewrites the exponents while the
       formatter, held up by back-pressure, still reads the previous results.
     - high
     - The exponent and flags are copied into the eigenvector bank when a
       subband's iterations end, and the formatter reads only that copy.
     - case ``twin`` in bench run ``cases`` group 2, with the sink stalled
       for 8,000 cycles in the first report, and bench run ``handoff``
   * - S4
     - The reset synchronizer's asynchronous assertion reaches the data input
       of synchronously reset flip-flops, which can go metastable.
     - medium
     - Two more flip-flops without asynchronous reset follow the
       synchronizer, and only their output resets the logic.
     - sign-off ``crossings`` check
   * - S5
     - No point is defined at which register writes take effect while reports
       overlap, so a write of K during an iteration could change the running
       report.
     - high
     - Report settings and a pending cold start are latched with the report's
       ``ce_first`` beat and travel with that report.
     - bench run ``regs`` (a cold start stays pending until a report takes
       it, and case ``latching`` writes S, N, K, the iteration limit and a
       cold start while a report is received, iterated and sent), and case
       ``kchange`` in bench run ``cases`` group 1
   * - E1
     - K = 2 with every row (5794, 0) in both columns, rank 1. Release 1.0's
       inverse square root gives y1 = 92,628 for an exact 92,659.8 (3.4e-4
       low), so column 1's pivot reads 1,441, 2^-10.5 of its diagonal, where
       the true pivot is 0. The relative floor flags it, but a floor of 2^-16
       would report a copy of column 0.
     - high
     - The inverse square root is accurate to the pivot's resolution (20-bit
       y1 within 0.5007 LSB) before the floor is lowered.
     - case ``rank`` (line of sight at K = 2 and K = 4) in bench run ``cases``
       group 3 and case ``degenerate`` in group 1, bit-exact; the rank-1
       rows of ``make check-range`` (every empty column flagged in 50 of 50);
       ``python3 model/evd_model.py isqrt``
   * - E2
     - With release 1.0's inverse square root no pair of relative and
       absolute floors meets the targets: where the weakest column at 1/300 is
       found in 45 of 50, the rank-3 control is flagged in at most 44, because
       its rounding pivot lies above the real 1/300 pivot.
     - high
     - One absolute floor, the largest normalized diagonal / 2^19, replaces
       the relative floor. The inverse square root, the factor, the Q pass's
       scale multipliers and the step program change, so the block is laid
       out again.
     - ``make check-range`` (1/100 found in 50 of 50 and 1/300 in 49, cold
       and warm); every bench run bit-exact on the RTL and the sign-off
       gate-level runs on the routed netlist
   * - E3
     - The rank-3 control at an iteration limit of 1 from a cold start, and
       middle columns of rank-1 and rank-2 channels, were not targets, so a
       change could lose them while the only control tested column 3.
     - high
     - The targets add iteration limits 1, 2 and 4, p = 0 and 4, a rank-1
       channel at K = 2 and 4, a rank-2 control, and columns neither found
       nor flagged no higher than release 1.0 at any ratio.
     - ``make check-range``. Two control rows miss their targets and are
       listed with their figures: the rank-3 control at limit 1, cold (41 of
       50) and the rank-2 control (46 and 49 of 50), see the specification's
       "Usable eigenvalue range"
   * - E4
     - A floor against the largest diagonal needs that diagonal when columns
       2 and 3 are tested, but the factor overwrites Gn11 and Gn00 in place,
       so a new register is needed, and an ECO would leave it off every scan
       chain.
     - high
     - The factor keeps the largest diagonal in a register of its own, and
       the block is laid out again with every flop on a chain.
     - ``make check-scan`` on the routed netlist (8 chains shifted, 0 wrong
       bits) and the layout check that every flop without an asynchronous
       reset is a scan flop
   * - E5
     - With p = 4, rank-1 subbands that ended after two iterations ran to the
       limit in 31 of 50 draws under the first plan, and the cycle figures
       were measured at four iterations only.
     - medium
     - Mean iterations at p = 4 on the controls must not rise, and the cycle
       figures are measured again after the step program changes.
     - the mean-iteration rows of ``make check-range`` (rank 1 and rank 3 as
       release 1.0; the rank-2 control is listed, 3.20 and 2.08 against 3.02
       and 2.00); bench runs ``workload`` and ``lone`` and
       ``make check-throughput``
   * - E6
     - Column 0's degenerate bit and root were set three cycles before Gn33
       arrives, so a test against the largest diagonal must not use column
       0's result before every diagonal is in.
     - medium
     - Column 0's flag is set at step 4, once the last diagonal is in, and its
       y1 is dropped then if the column is degenerate (specification, "Factor
       step program").
     - case ``floor`` in bench run ``cases`` group 3, where column 3's
       diagonal is the largest and column 0 is flagged only because of it
   * - G1
     - Hold at FF fell 13.2 ps from the tree stage (+10.0) to the extracted
       routes (-3.2) in release 1.1. A guard band sized from the routed to
       sign-off gap leaves most repaired ends near -12 ps after routing, and a
       block that ends near +1 ps fails hold inside the copies of a flat top.
     - high
     - The repairs after the tree work on global routes, with estimates that
       follow the kit's extraction rules, so hold is repaired on figures that
       extraction keeps; the ECO stage repairs on the extracted routes below
       8 ps. The block keeps at least +6 ps of hold at FF.
     - the flow's stage table in the release 1.2 record (hold at FF +10.0 ps
       on global routes and +10.0 ps extracted, run rc-1); sign-off slack at
       each corner; ``make check-array`` at FF
   * - G2
     - With chains ordered by leaf only and the kit's HB cells barred, only
       the memory chains could go: about 5,600 hold buffers would remain
       against a target of 2,000.
     - high
     - Chains also ordered by falling clock arrival, in the tree's order;
       HB1xp67 to HB4xp67 free for hold repair alone; targets of 2,500 hold
       cells and 88,000 placed cells.
     - ``make count-hold`` on release 1.1 (7,449, of which 4,615 on memory
       inputs) and on release 1.2, in the release record
   * - G3
     - The scratch has two clock pins on ``core_clk``, and the tree script
       found memory pins with a register query that sees one clock pin a
       macro, so ``wclk`` stayed on the tree builder's net with its 71 write
       inputs.
     - medium
     - The eleven memory clock pins are found by master and pin use, and
       both scratch pins share one branch.
     - ``make check-clocks`` lists each of the eleven pins with its offset at
       SS, TT and FF, and fails with other than eleven
   * - G4
     - A branch scales with the tree between corners (flip-flop mean 271.6,
       206.3 and 170.0 ps), so one offset with a narrow window holds at one
       corner only.
     - medium
     - Each memory's offset has a window at each corner, its floor from the
       write hold with no hold cell and its ceiling from the read data's hold
       and the write setup, each with its guard band (specification, "Memory
       clocks").
     - ``make check-clocks`` against the windows; ``make
       report-memory-paths`` for the write and read slack at each corner, in
       the release record
   * - H1
     - With rows ``(j + 4t) mod 16`` the rank-2 control still flags columns
       2 and 3 in 47 and 49 draws and its cold mean rises to 3.22. After
       iteration 0 a restarted unit column has a pivot near (1/300)^2 of Mn
       times its start vector's share along the weak eigenvector, about
       2^-20.5 of Mn, under the Mn/2^19 floor.
     - high
     - The restart plan was withdrawn and the rows stay listed. The
       specification's "Usable eigenvalue range" gives this limit in place
       of the restart from the same column of V0.
     - ``python3 model/restart_attempt.py``, recorded in
       ``runs/restart-attempt.rst``
   * - H2
     - The withdrawn plan's targets (50 of 50 at every iteration limit, mean
       iterations of 3.02 and 2.00) cannot be met by any restart, since at
       limit 1 nothing restarts.
     - high
     - Withdrawn with H1.
     - none, the targets were dropped with the plan
   * - H3
     - The model's restart setting is shared by every release's arithmetic,
       so a changed restart moves release 1.0's figures too.
     - medium
     - A study of a restart keeps each release's own setting.
     - ``make check-range`` prints the same tables as before the study;
       ``model/restart_attempt.py`` reproduces the study's twelve listed
       figures with release 1.1's own restart
   * - H4
     - Four new flip-flops stitched into the nearest chain make it 1,950
       against 1,946 and fail the chain balance.
     - medium
     - An ECO with new flip-flops puts at most one on each chain, at its
       place in tree order. The clock gate ECO adds no flip-flop, so the
       chains are release 1.2's.
     - ``make check-scan`` and ``make check-layout`` on the ECO's build
       (run release-1.3)
   * - H5
     - An ``except`` name that matches no change fails the frozen check, and
       placement compares only the start's cells.
     - low
     - The ECO keeps ``clock_tree`` and names only what it changes.
     - sign-off ``frozen`` of ``evd_eco`` (run release-1.3)
   * - J1
     - At FF ``u_eigbank1`` is 6.6 ps above its window's floor. A gate that
       joins a branch adds at least 23 ps, and ICGx2, which the wrapper's
       gate maps to, is 57 ps at FF with a 234 ps slew at SS.
     - high
     - Each gate takes the place of a branch buffer, with a master no slower
       than that buffer at FF and SS; the scratch's two gates take the place
       of its one foot buffer. The offsets are foretold from the Liberty
       tables on release 1.2's extracted wires before the ECO runs.
     - ``make eco-predict``; ``make check-clocks`` with the windows at SS,
       TT and FF and ``make report-memory-paths`` on the ECO's build (run
       release-1.3)
   * - J2
     - Sign-off's power adds 18.6 mW for the memories and their view's
       leakage is 1.2 mW, so a duty-based bound on the memories' power
       passes gates that clock at twice their duty.
     - high
     - Each gated pin must toggle in the power workload exactly twice in each
       cycle with its enable high and never otherwise. The memories' power is
       given as the fixed part, the leakage and the view's clock and pin
       energy, marked as an estimate.
     - ``make check-gated-clocks`` on the ECO's netlist; sign-off power and
       its instance table in the release 1.3 record
   * - J3
     - The frozen check records each instance with a clock pin by its clock
       driver, so a gate at a foot changes the macro's entry, and a name
       that matches no change fails.
     - medium
     - The ``except`` list is built from the netlist difference: the gates,
       the buffers that they replace, each first cell below a gate and the
       memory root, whose threshold the ECO swaps.
     - sign-off ``frozen`` of ``evd_eco`` (run release-1.3)
   * - J4
     - Gating at the feet stops about 413 fF, about 0.18 mW at the measured
       idle share, two thirds of it the macro pin's capacitance from the
       memory view.
     - low
     - The nine single-port memories are gated at their taps, which also
       stops the branch wire and the foot buffer; the cells' power is marked
       as an estimate where the macro pin load enters.
     - sign-off power's clock and cell figures in the release 1.3 record
   * - K1
     - Sign-off's ``sdc`` check holds the longest ``set_max_delay`` of every
       mode to ``max_delay_ns``. The shift SDC bounds the register port
       crossing at 1,000 ps, so with 0.909 in the grade's limits ``evd_1100``
       could never pass.
     - high
     - Both mode SDCs take the core period from the grade's file
       (``core_period``), and their crossing and reset bounds follow it.
     - sign-off ``sdc`` and ``constrained`` in both modes of ``evd_1100``
       (runs record-6 and release-1.4); release 1.2's and 1.3's builds
       byte-equal after the change (run rebuild-1.4, and run release-1.4)
   * - K2
     - A period variable with no default reaches synthesis, layout and the
       sign-off modes, but the views' writer, ``check-clocks``,
       ``report-memory-paths`` and the ECO's prediction read the functional
       SDC alone, the handed-off SDC no longer reads on its own, and a 1.0 ns
       design file would run the grade's bench and power at 1.0 GHz.
     - high
     - make writes one bound SDC per grade and mode (the grade's file, then
       the mode's SDC), and every reader takes it, the handed-off views
       included (``views/evd_func.sdc``, ``views/evd_1100/evd_func.sdc``);
       each mode SDC stops with an error when ``core_period`` is unset; the
       grade's design file is written from the release's with the grade's
       period and target (``scripts/grade_design.py``), and the own
       simulations take their period from it.
     - sign-off ``rebuilt``, ``bench`` and ``power`` of all three
       configurations (run release-1.4); the byte-equal comparison in the
       release 1.4 record
   * - K3
     - The four-copy column check's SDC had a 1,000 ps clock and read
       ``views/``, so for the grade it would judge release 1.3's views at
       1.0 GHz and pass; the memory windows were one file loaded from a fixed
       path, so the grade would be judged by release 1.2's slacks.
     - high
     - The column's SDC takes the grade's period and its views are the
       grade's (``COMMITTED_VIEWS``); the column check fails when the views'
       bound SDC carries another period. Each grade has its own windows file
       (``scripts/memory_windows_1000.tcl``, ``scripts/memory_windows_1100.tcl``
       from the grade's own routed memory path reports), chosen by
       ``MEMORY_WINDOWS``, which carries its period; ``check-clocks`` and the
       prediction fail on a windows file of another period.
     - ``make grade-check-array`` and ``make grade-check-clocks`` on the
       grade's build, each seen to fail on the 1.0 GHz grade's views and
       windows (sign-off faults ``array_other_grade_views`` and
       ``clocks_other_grade_windows`` of ``evd_1100``)
   * - K4
     - The layout check fails above 52.5% utilization, about 880 um2 or 5,600
       cells more than release 1.3; upsizing, repair buffers and hold cells
       must all fit in that.
     - medium
     - The grade's area target is utilization at most 52.5%, judged at the
       placement gate together with timing.
     - ``make grade-placement-gate`` (51.0% placed, run gate-1); own
       ``check-layout`` on the grade's final block (run release-1.4)
   * - K5
     - "SLVT gives back about 120 ps" assumed the worst paths' logic was all
       LVT; synthesis already prices SLVT onto paths that miss, and no record
       gave the worst paths' threshold mix.
     - medium
     - A go-or-no-go gate at placement (within 5% of the period), read with
       each worst path's threshold mix before the clock tree; a pipeline
       register only after three attempts miss it.
     - ``make grade-placement-gate`` (run gate-1: +44.2 ps, passed at the
       first attempt, so no fallback register)
   * - L1
     - The memory windows' setup ceiling at SS is the offset plus the write
       setup less 25 ps (20 ps kept, 5 ps for the typical-only view). A swap
       accepted down to +15 ps on a write path would leave ``u_covbank0``'s
       pin 10 ps outside its window while ``check-clocks``, still reading
       release 1.4's windows, passed; rewriting the grade's windows would
       break release 1.4's ECO prediction.
     - high
     - Every path into a memory input (data, address, mask, enables) keeps
       at least +25 ps at SS in the recovery's guard; release 1.5 has its own
       windows file (``scripts/memory_windows_1100_lkg.tcl``, from its own
       routed memory path reports, ``make grade-lkg-windows``); release 1.4's
       windows file is locked.
     - ``check-clocks`` on release 1.5's build with its own windows, seen to
       fail on the 1.0 GHz grade's windows (sign-off fault
       ``clocks_other_grade_windows`` of ``evd_1100_lkg``); sign-off
       ``slack`` (runs confirm-2, record-8 and release-1.5)
   * - L2
     - The guard was to be judged in the flow's timing (own extraction,
       layout SDC with ``scan_en`` free, SS and FF, one mode a session) and
       the targets in sign-off's, which time different worst paths; LVT
       outputs are about 15% slower and the worst pin already read 0.297 of
       0.32 ns.
     - high
     - The recovery times on sign-off's own extraction of the start (a
       ``signoff run ... --only parasitics`` with its own folder), with the
       bound mode SDCs that sign-off reads, ``func`` and ``shift`` each in a
       session of its own at SS, TT and FF; a swapped cell's output slew at
       most 0.29 ns; a ``--only slack,electrical`` run on the recovered
       block before the release run, with any break kept in SLVT through
       ``eco/leakage_held.txt``. Run confirm-1 found two ends at +14.95 and
       +14.96 ps: their ten swapped cells are held, and the stage's slack
       guards take a 0.5 ps allowance for its difference from sign-off's
       timing.
     - sign-off ``slack`` and ``electrical`` of ``evd_1100_lkg`` (runs
       confirm-1, confirm-2 and release-1.5); the end-by-end comparison of
       the stage's setup slack with sign-off's (``scripts/leakage.py
       compare``, which failed on run confirm-1's block) in the release 1.5
       record; the guard seen to fail on a list with the swaps that it took
       back (sign-off fault ``leakage_swap_taken_back``)
   * - L3
     - Nothing held release 1.4's database byte-equal: the grade's and the
       ECO's make files, the top Makefile and the prediction scripts are
       unlocked and take release 1.5's rules, and ``frozen`` compares with
       whatever the same run built.
     - medium
     - The stage stops unless the start DEF's MD5 is release 1.4's recorded
       one; the mode SDCs, grade files, clock gate ECO scripts and patch and
       the grade's windows are locked; release 1.5 has its own make file
       (``grade/evd_1100_lkg.mk``).
     - ``make grade-lkg-start-check``, seen to fail on the grade's DEF before
       the ECO (sign-off fault ``leakage_start_other_def``); the byte-equal
       table of the release 1.5 record
   * - L4
     - Every grade sub-make read ``views/evd_1100``, so with release 1.5's
       Liberty there release 1.4's column check and its planted fault would
       judge release 1.5's models, which differ by less than the 1% rebuilt
       tolerance.
     - medium
     - Release 1.4's views moved to ``views/release-1.4`` with its build and
       ``[[rebuilt]]`` entries; every build's ``own-checks`` first compares
       its committed views with the views it built, byte for byte
       (``make check-views``), and stops on a difference.
     - ``make check-views`` in the own checks of releases 1.3, 1.4 and 1.5,
       seen to fail on release 1.4's views under ``views/evd_1100`` (sign-off
       fault ``views_other_release``); sign-off ``rebuilt`` of ``evd_1100``
       and ``evd_1100_lkg``
   * - L5
     - Flip-flops are candidates, but they are the clock tree's sinks; if
       ``frozen``'s ``clock_tree`` compares sinks' masters, every swapped
       flop fails it.
     - medium
     - Confirmed on a copy of release 1.4's final DEF with one SLVT
       flip-flop swapped (``--only frozen``, own folder): ``clock_tree``
       passed with 0 changes and the swap counted as 1 cell resized, so
       ``evd_1100_lkg`` needs no except list. Flip-flops stay candidates.
     - run frozen-flop-1; sign-off ``frozen`` of ``evd_1100_lkg`` (runs
       record-8 and release-1.5)
   * - M1
     - The tie nets were to be routed by the ECO's incremental route and
       filled afterwards. Release 1.3's ECO routed 28 nets and moved 18
       neighbours, so about 90 tie nets over the die would move clock nets on
       M4 to M6 and break the kept layers; ``nets_rerouted`` counts new nets
       too, and decap added after routing can break spacing to wires.
     - high
     - Spares placed and the freed gaps filled before any wire; the tie nets
       alone routed in a scratch session from the DEF with every other net
       held as special wiring, and copied back; every metal and via layer
       kept with only the tie nets excepted.
     - The first confirmation (run confirm-3: ``routing`` passed and
       ``frozen`` failed only on the tie net's wires and the spare
       flip-flop); ``make spare-layout``, which stops unless the final DEF
       equals the placed DEF with the routes spliced in; sign-off ``frozen``
       and ``routing`` of ``evd_spare``
   * - M2
     - Spares are dont_touch, and the layout tool stops on a changed pin of
       a dont_touch cell, so the rehearsal would stop at its first edit; its
       DRC judges about one window in five, so a window with the trial's
       wires may go unjudged.
     - high
     - Ties made before dont_touch is set; the trial's edit clears it on each
       spare it uses; the rehearsal adds ``routing``, and DRC seeds are run
       until each window holding a changed shape has been judged, up to six
       draws.
     - ``flow/spare_place.tcl``, ``flow/metal_trial_edit.tcl``; the
       rehearsal's sign-off run and DRC seeds in the release 1.6 record
   * - M3
     - A fix that uses a spare flip-flop with its scan pins left on the tie
       gains a flop that no chain loads or observes, against full scan; a
       clock from the nearest leaf can be behind another domain's gate.
     - medium
     - The integration notes give the rule for a spare flip-flop (scan
       enable, chain splice with lengths within one and polarity kept,
       clock from a leaf of the same gated domain, chain report rewritten,
       check-scan and check-clocks run again).
     - The integration notes; the rehearsal uses no flip-flop, so the rule
       is untried (release 1.6 record)
   * - M4
     - One group anywhere in each 20 um tile does not bound the distance: a
       cell at a tile's corner can be about 28 um from its own group, and
       tiles over the scratch have no usable centre.
     - medium
     - Each group at the legal site nearest its tile's centre; Manhattan
       distance from each standard cell's centre to the nearest spare of each
       kind at most 25 um, checked on the planned list before the edit, with
       groups added where it fails.
     - ``make spare-plan`` (90 groups by tile, 2 added) and ``make
       spare-check-distance`` on the final block, seen to fail on a list
       with six groups removed (sign-off fault
       ``spare_distance_groups_removed``)
