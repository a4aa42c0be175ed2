=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each row below is a fault they
showed with a concrete case, the fix now in the specification, and the test or
run that covers it. Rows S1 to S5 come from a second reading of the plan
against the requirements, in which nothing was run.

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
