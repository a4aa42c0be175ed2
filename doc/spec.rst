==========================
Oyapock-EVD specification
==========================

Oyapock-EVD finds the dominant eigenvectors of the 16-port downlink channel
covariance for up to 18 subbands of one CSI report. It is hardened once as a
flat ASAP7 block, ``evd``, of about 50,000 placed standard cells and ten SRAM
macros, and the modem arrays four copies in a north-south column, one per
component carrier. The core clock runs at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C); a second speed grade of the same block, ``evd_1100``, runs
it at 1.1 GHz (see "Speed grades").

This document is the plan of record. The reference model in ``model/`` computes
exactly what is written here, and the RTL is bit-exact with it at every output.
Port-level behaviour that a testbench checks, down to the cycle, is collected
in the interface document (Oyapock-EVD interface).

Operation
=========

A report goes through three phases.

1. Covariance build. The input stager writes each subband's channel estimates
   into one of two input buffers, alternating by subband. The lanes read a full
   buffer, accumulate the 136 upper-triangle entries of R = sum h h^H, narrow
   them to 2x32 bits and write them to the covariance banks. The buffer is then
   handed back to the stager. The largest diagonal entry gives the subband's
   exponent.
2. Block power iteration. Once every subband of the report is built, each
   subband runs 1 to 4 iterations on K vectors (1 to 4), warm-started from the
   previous report's eigenvectors. An iteration is the product Y = R V in the
   lanes, followed by orthonormalization in the Gram-Schmidt unit. Two subbands
   are in flight at once, one in the lanes and one in the Gram-Schmidt unit.
3. Report. The formatter reads the results from the eigenvector banks and sends
   them down the report chain as one packet.

The lanes serve phases 1 and 2, so the build of report n+1 starts only after
the iterations of report n have ended. Phase 3 of report n overlaps phase 1 of
report n+1. Phase 2 of report n+1 waits until the formatter has read report n.

Report settings
---------------

The settings of a report (subbands S, vectors per subband N, columns K,
iteration limit, tolerance p, carrier index and a pending cold start) are
copied from the registers when the stager accepts the report's first beat (the
beat with ``ce_first``). They travel with that report through all three phases,
so software may write the next report's settings at any time. A change of K
from the previous report, or a cold-start command pending at that beat, makes
every subband of the new report start cold. The report's cold start, from
either cause, takes effect when its phase 2 begins and clears all 18 valid
bits, those of subbands beyond the report's S included.

Channel estimates
=================

A subband holds N channel vectors, and each vector is 16 complex samples sent
as four 128-bit beats. Beat b of vector n carries ports 4b to 4b+3. Sample q of
a beat sits at bits [32q+31:32q], with the real part in the low 16 bits and the
imaginary part in the high 16 bits, both Q1.15. A subband is exactly 4N beats,
and its last beat carries ``ce_last``. The first beat of a report carries
``ce_first``. Beat n*4+b of a subband is written to input buffer address
4n+b.

Framing follows the beat count alone. ``ce_first`` and ``ce_last`` are checked
against the count, and a mismatch sets a sticky error bit (``ERRORS``) without
changing the framing:

============== ========================================================
error bit      set when
============== ========================================================
``LAST_EARLY`` ``ce_last`` on a beat that is not the last of its subband
``LAST_MISS``  the last beat of a subband without ``ce_last``
``FIRST_MID``  ``ce_first`` on a beat that is not the first of a report
``FIRST_MISS`` the first beat of a report without ``ce_first``
============== ========================================================

After a core reset, and whenever the enable bit is clear, ``ce_ready`` is low.
Once the enable bit is set between reports, the stager drops every beat (with
``ce_ready`` high while an input buffer is free) until a beat with
``ce_first``, which starts a report.
``FIRST_MISS`` is not set for dropped beats. Clearing the enable bit in the
middle of a report only pauses it: ``ce_ready`` is low until the bit is set
again, and the same report then continues with its next beat.

Number formats
==============

Every narrowing rounds to nearest with ties to even and then saturates. For an
integer x, a shift s >= 0 and a width w:

* ``rne(x, s)`` is x / 2^s rounded to the nearest integer, ties to the even
  one (``rne(x, 0) = x``).
* ``sat(x, w)`` clamps x to [-2^(w-1), 2^(w-1) - 1].
* ``narrow(x, s, w) = sat(rne(x, s), w)``, applied to the real and imaginary
  parts separately.
* ``bitlen(x)`` of x >= 0 is the number of bits up to its highest one
  (``bitlen(0) = 0``, ``bitlen(1) = 1``).
* ``conj(a)`` of a stored 16-bit pair is (a.re, sat(-a.im, 16)). Everywhere
  else (the build, the Gram matrix and the factor) the conjugate is exact.

Products of integers are exact, and sums are exact unless a width is given.

Covariance build
----------------

For each upper-triangle entry (i <= j):

* ``A[i][j] = sum over n of h_n[i] * conj(h_n[j])``, exact. Its real part is
  ``hr_i hr_j + hi_i hi_j`` and its imaginary part ``hi_i hr_j - hr_i hi_j``.
  It needs at most 39 bits, and the lanes hold it in 40-bit accumulators.
* ``C[i][j] = narrow(A[i][j], 6, 32)``, a 2x32-bit entry in units of 2^-24.
* ``D = max over i of C[i][i].re`` (at least 0).
* The subband exponent is ``E = max(0, bitlen(D) - 15)``, from 0 to 16.

Scaling
-------

On the way to the lanes each entry is scaled and rounded to 2x16 bits, Q1.15:

* ``Rs[i][j] = narrow(C[i][j], E, 16)`` for i <= j, and
  ``Rs[i][j] = conj(Rs[j][i])`` for i > j.

The true covariance is ``Rs * 2^(E - 9)``, and the largest diagonal entry of Rs
lies in [0.5, 1] when E > 0.

Product
-------

``Y[i][k] = narrow(sum over j of Rs[i][j] * V[j][k], 17, 16)``, Q3.13, where V
is the current Q1.15 vector matrix. The sum needs at most 36 bits. A product
with four lanes visits i outer and j inner, so row i of Y is complete after 16
cycles.

The block is built with three lanes (``LANES`` = 3, the accepted value whose
cell count comes nearest the planned size). Three (i, j) steps then take four
cycles: columns 0 to 2 stay in lanes 0 to 2, column 3 rotates over the three
lanes, and its three partial sums are added exactly before the narrowing. A
product at K = 4 takes 342 cycles, and the result is the same as with four
lanes, because every sum is exact up to the one narrowing.

Gram matrix
-----------

``G[a][b] = sum over i of conj(Y[i][a]) * Y[i][b]`` for a <= b < K, exact
(units 2^-26; at most 37 bits). ``G[a][a]`` is real.

Let ``M = max over a of G[a][a]`` and ``sg`` the smallest even number with
``sg >= bitlen(M) - 22`` (at least 0, at most 14). Then

* ``Gn[a][b] = narrow(G[a][b], sg, 24)`` (units 2^-22), and
* ``Yn[i][a] = Y[i][a] * 2^(11 - sg/2)`` (units 2^-22, exact).

Inverse square root
-------------------

For an integer x >= 1 of at most 23 bits, ``isqrt(x)`` gives a mantissa y1 of
20 bits and a shift h with 1/sqrt(x * 2^-22) close to ``y1 * 2^(h - 19)``:

1. ``e = (23 - bitlen(x))`` rounded down to an even number, ``h = e / 2``,
   ``m = x * 2^e``. Then bitlen(m) is 22 or 23.
2. ``t = floor(m / 2^15)``, from 64 to 255, and ``y0 = S[t]``, where
   ``S[t] = round(2^15 / sqrt(2t + 1))`` (12 bits unsigned; the table is
   generated by the model and holds ``y0^2`` beside y0).
3. ``d = rne(2^44 - m * y0^2, 14)``, the residual ``1 - x * (y0 * 2^-11)^2``
   in units of 2^-30 (``|d| < 2^23``).
4. ``p = y0 * d``, ``q = rne(d^2, 30)``, ``r = 6d + 5q`` and
   ``s = rne(floor(p / 2^16) * floor(r / 2^10), 8)``.
5. ``y1 = rne(y0 * 2^31 + p + 2s, 23)``, from 370,728 to 741,455.

Steps 3 to 5 evaluate ``y0 (1 + d/2 + 3d^2/8 + 5d^3/16)``, the third-order
expansion of ``y0 / sqrt(1 - d)``. Over every m, y1 lies within 0.5007 LSB of
``2^30 / sqrt(m)`` (1.4e-6 of itself), and it is not the nearest integer for
456 of the 6,291,456 values of m (``evd_model.py isqrt`` scans them all).

The requirements give a table and one Newton step, but since release 1.1
the unit takes the third-order step above instead. The rank floor compares a
pivot with Mn / 2^19. A relative error e in y1 moves the pivot of a column
that depends on earlier ones by about 2e of its diagonal, so y1 must be good
to 20 bits, and one Newton step is not. ``python3 model/evd_model.py isqrt
--newton`` scans both Newton steps over every m. Release 1.0's seed and
Newton step gave a 17-bit y1 up to 3.6e-4 low, and one Newton step from the
table above would still be up to 2.3e-5 low, which is 17 LSBs of the 20-bit
y1.

Cholesky factor
---------------

Let ``Mn = max over a < K of Gn[a][a]``, the largest normalized diagonal of
the subband. For k = 0 to K-1, with U upper triangular (units 2^-22):

1. ``d = rne(Gn[k][k] * 2^22 - sum over m < k of |U[m][k]|^2, 22)``, where
   ``|u|^2 = u.re^2 + u.im^2``.
2. Column k is degenerate when ``d <= floor(Mn / 2^19)``, negative d
   included. A degenerate column has ``U[k][k] = 0``, ``U[k][j] = 0`` for
   j > k, and no inverse.
3. Otherwise ``(y1_k, h_k) = isqrt(d)``,
   ``U[k][k] = rne(d * y1_k * 2^h_k, 19)`` and, for j > k,
   ``U[k][j] = narrow(s * y1_k * 2^h_k, 19, 24)`` with
   ``s = rne(Gn[k][j] * 2^22 - sum over m < k of conj(U[m][k]) * U[m][j], 22)``.

The floor is 2 to 7 LSBs of Gn when sg > 0. A column that is a combination
of the columns before it has a pivot of 0 in exact arithmetic, and the
rounding of y1 (within 1.4e-6 of itself) and of U leaves at most about
2^-18.5 of its own diagonal, of either sign. Every such column of the rank-1
controls in the range study below is flagged. A column whose eigenvalue is
1/300 of the dominant one has a pivot near 2^-16.5 of Mn once its vector has
turned towards its own eigenvector, above the floor. Release 1.0 compared d
with the column's own diagonal, ``d <= floor(Gn[k][k] / 2^10)``, which drops
such a column in its first iteration.

Column scaling of the inverse
-----------------------------

W is U^-1 with each column divided by its diagonal entry (units 2^-16, 24 bits):
``W[j][j] = 1`` and, for m from j-1 down to 0,

* ``W[m][j] = 0`` when m or j is degenerate,
* else ``W[m][j] = narrow(-(s * y1_m * 2^h_m), 19, 24)`` with
  ``s = rne(sum over t = m+1 .. j of U[m][t] * W[t][j], 22)``. The products
  are in units of 2^-38 (U in 2^-22, W in 2^-16), so s is in 2^-16.

Orthonormal vectors
-------------------

For every row i and column j:

* degenerate j: ``Q[i][j] = 0``;
* else ``S = Yn[i][j] * 2^16 + sum over m < j of Yn[i][m] * W[m][j]``
  (units 2^-38), ``t = rne(S, 16)`` and
  ``Q[i][j] = narrow(t * y1_j * 2^h_j, 26, 16)``, Q1.15.

Q is the next V. Columns at or beyond K are zero.

Factor step program
-------------------

The factor works on one register file that holds Gn, then in place the pivots
and sums, U and W. One complex multiply-accumulate runs a fixed program of 33
issues, the same for every K, since columns at or beyond K arrive as zeros and
fall out as degenerate. An issue's result is written two steps later and can
be read by the issue after that. The inverse square root has its own
pipeline: a pivot is known two steps after its last Cholesky issue, and its
y1 can be used nine steps later. The Gram entries arrive one a step, the four
diagonals first, and step 0 is the step after Gn[0][0].

==== ============================= ==== ===============================
step issue                         step issue
==== ============================= ==== ===============================
9    scale U01 by y1_0             39   scale U23 by y1_2
10   scale U02 by y1_0             40   Cholesky U33, from U03
11   scale U03 by y1_0             41   Cholesky U33, from U13
12   Cholesky U11 (pivot 1)        42   Cholesky U33, from U23 (pivot 3)
13   Cholesky U12                  43   inverse W23
14   Cholesky U13                  44   scale W02 by y1_0
15   inverse W01                   45   scale U22 by y1_2
16   scale U00 by y1_0             46   scale W23 by y1_2
18   scale W01 by y1_0             49   inverse W13, from U12 and W23
24   scale U12 by y1_1             52   scale W13 by y1_1
25   scale U13 by y1_1             54   inverse W03, from U02 and W23
26   Cholesky U22, from U02        55   inverse W03, from U01 and W13
27   Cholesky U22, from U12        56   scale U33 by y1_3
     (pivot 2)
28   Cholesky U23, from U02, U03   58   scale W03 by y1_0
29   Cholesky U23, from U12, U13
30   inverse W12
31   scale U11 by y1_1
33   scale W12 by y1_1
36   inverse W02, from U01 and W12
==== ============================= ==== ===============================

The root of column 0 starts with Gn[0][0], whose pivot is the diagonal
itself. Mn is only known once the last diagonal has arrived, three steps
later, so column 0's degenerate flag is set at step 4 and its y1 is replaced
by zero then if the column is degenerate, before its first use at step 9. The
Q pass starts at step 56, and the program ends at step 60. Release 1.0 ran the
same order with a seven-step root: first scaling at step 7, Q pass at step 50
and the end at step 54.

Eigenvalues and convergence
---------------------------

The eigenvalue estimate of column k is ``L[k] = U[k][k] * 2^(sg/2)`` (32 bits
unsigned, units 2^-24 of the scaled covariance), and 0 for a degenerate
column. The true eigenvalue is ``L[k] * 2^(E - 33)``.

After every iteration, column k has converged when it is degenerate, or when
the tolerance p is not 0 and ``|L[k] - Lprev[k]| < floor(L[k] / 2^p)``.
Lprev starts at 0 for each subband of a report. The subband ends after the
iteration in which every column below K has converged, or after the
iteration limit.

Start vectors
-------------

A subband starts cold when its valid bit is clear, when the report's K differs
from the previous report's, or when a cold start is pending. Column k of a cold
start is the fixed vector ``V0[j][k] = (sr * 5793, si * 5793)``, where sr is -1
when bit 2(4j+k) of the constant ``0x5fa13e16ef528815e39dc4374722ace1`` is one
and +1 otherwise, and si likewise from bit 2(4j+k)+1. Every entry has magnitude
0.25, the four columns are linearly independent, and none is zero on any port.
A degenerate column takes its column of V0 as the start of the next iteration
and of the next report, so a later iteration can recover it; it is reported as
a zero vector.

Saturation flag
---------------

A subband's ``SAT`` flag is set when any narrowing of its covariance build,
scaling or product (in any of its iterations in this report) saturated. The
narrowings inside the Gram-Schmidt unit are not flagged.

Memories
========

All SRAMs run on ``core_clk``, and each sits behind a wrapper. The project
models both macros itself: a write replaces the word, and a read at the address
being written returns the old word.

=========================== ===================== ============================
instance                    macro                 contents
=========================== ===================== ============================
``u_inbuf0``, ``u_inbuf1``  ``fakeram_256x128``   one subband each, word 4n+b
``u_covbank0`` to ``4``     ``fakeram_256x128``   covariance, 68 words each
                                                  subband
``u_eigbank0``, ``1``       ``fakeram_256x128``   vectors and results, even
                                                  and odd subbands
``u_scratch``               ``fakeregfile_64x64`` two products, one a half
=========================== ===================== ============================

Covariance banks. Entry (i, j), i <= j, has the triangle index
``e = 16i - i(i-1)/2 + (j - i)``, from 0 to 135. Subband s keeps entry e in
linear word ``68s + floor(e/2)``, low 64 bits for even e, and the linear word w
lives in bank ``floor(w / 256)`` at address ``w mod 256``. Each 64-bit half
holds the real part in bits [31:0] and the imaginary part in [63:32].

Eigenvector banks. Subband s uses bank ``s mod 2`` and slot ``q = floor(s/2)``.
Row j of V is word ``16q + j``, with column k at bits [32k+31:32k] (real part
low). The subband's results are kept in two more words of the same bank:

==================== ===============================================
bits of word 144+q   field
==================== ===============================================
[31:0]               ``L[0]``
[63:32]              ``L[1]``
[95:64]              ``L[2]``
[127:96]             ``L[3]``
==================== ===============================================

and word ``160 + q`` holds, in bits [4:0], the exponent E, bits [8:5] the
degenerate flags of columns 0 to 3, bit 9 the ``SAT`` flag. Both words are
written when the subband's iterations end, so the formatter reads a report's
exponents from the eigenvector banks and never from the covariance side, which
the next build may already be rewriting.

Scratch. Slot z (0 or 1) keeps Y of the subband in flight there at words
``32z + 2i`` (columns 0 and 1) and ``32z + 2i + 1`` (columns 2 and 3), each
column 32 bits with the real part low.

Report format
=============

A report is one packet on the chain. Every word carries an 8-bit tag whose
bits [7:5] hold the carrier index (register ``CARRIER``) and bits [2:0] the
word kind. Bits [4:3] are zero.

====== ============ =========================================================
kind   name         data
====== ============ =========================================================
0      header       [15:0] length in words, header included; [20:16] S;
                    [23:21] K; [31:24] report sequence number (0 for the
                    first report after a core reset, then plus one, modulo
                    256); rest zero
1      result       one per subband and column: [31:0] L[k]; [36:32] E;
                    [37] degenerate; [38] SAT; [41:40] k; [52:48] subband;
                    rest zero
2      vector       rows of V: row j of subband s as ceil(K/2) words, each two
                    columns (even column in [31:0], odd in [63:32], zero where
                    the column is at or beyond K)
7      abort        zero data, with ``last``; see the report chain
====== ============ =========================================================

For each subband in order, its K result words come first and then its 16 rows.
The length is ``1 + S * (K + 16 * ceil(K/2))``, 649 words at S = 18 and K = 4.
The last word of the packet carries ``last``.

Report chain
============

Every chain port lands on a register or leaves from one, ``north_ready`` and
``south_ready`` included, and no combinational path joins a chain input to a
chain output. A north word accepted in cycle t is offered on the south port in
cycle t+2 when the block is not inserting and ``south_ready`` has been high.
The north side has a two-word skid buffer, so ``north_ready`` can be a register.

The block inserts its own report as one packet ending with ``last``, and north
traffic waits meanwhile. A bit that is set when a north word without ``last``
is sent south, and cleared when a word with ``last`` or an abort word is sent,
marks a north packet in progress, and insertion starts only while it is clear.
After its own packet, the block lets north traffic go first if any is waiting.

If a north word without ``last`` has been accepted and ``north_valid`` then
stays low for 512 consecutive cycles in which ``north_ready`` is high, the
block closes the packet. Once the packet's held words have left, it sends an
abort word (kind 7, ``last``) south in place of the missing end. The sink drops
the open packet. This keeps a copy working when the copy above it is reset in
mid-packet. A core reset drops the words held in the chain and can cut a packet
that is passing through.

Register port
=============

Four-phase request and acknowledge on ``cfg_clk``: the host raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, waits for
``cfg_ack``, takes ``cfg_rdata`` on a read, drops ``cfg_req`` and waits for
``cfg_ack`` to fall. Addresses are byte addresses of 32-bit registers.

========== ============== ====== ==============================================
address    name           access fields
========== ============== ====== ==============================================
0x000      ``ID``         RO     0x45564431
0x004      ``CTRL``       RW     [0] enable; [1] cold start (write 1 to set a
                                 pending cold start, reads as pending)
0x008      ``CARRIER``    RW     [2:0] carrier index
0x010      ``SUBBANDS``   RW     [4:0] S, 1 to 18
0x014      ``VECTORS``    RW     [6:0] N, 1 to 64
0x018      ``COLUMNS``    RW     [2:0] K, 1 to 4
0x01C      ``ITERS``      RW     [2:0] iteration limit, 1 to 4
0x020      ``TOLERANCE``  RW     [3:0] p, 0 (no early end) to 15
0x030      ``STATUS``     RO     [0] chain idle (no packet in progress, north
                                 or own, and nothing held); [1] busy (a report
                                 in any phase); [2] stager waiting for
                                 ``ce_first``
0x034      ``ERRORS``     RW1C   [0] LAST_EARLY; [1] LAST_MISS; [2] FIRST_MID;
                                 [3] FIRST_MISS
0x038      ``REPORTS``    RO     [7:0] reports sent since reset
========== ============== ====== ==============================================

A write of a value outside its range stores the nearest value in range. Reads
of unmapped addresses return 0, writes to them are ignored, and both are
acknowledged. Reset values are 0 for ``CTRL``, ``CARRIER``, ``TOLERANCE`` and
the counters, and 1 for the other settings.

Clocks, resets and modes
========================

============ ======= ================= ======================================
clock        period  uncertainty       domain
============ ======= ================= ======================================
``core_clk`` 1.0 ns  30 ps setup,      everything but the register port front
                     10 ps hold        end
``cfg_clk``  5.0 ns  150 ps, 10 ps     ``evd_cfg_port``
both         10 ns   as above          scan shift
============ ======= ================= ======================================

Each domain has an active-low reset, ``core_rst_n`` and ``cfg_rst_n``. It is
asserted asynchronously into a two-stage synchronizer, whose output passes two
more flip-flops without asynchronous reset, and only that last output resets
the domain's logic, synchronously. A reset edge therefore never reaches a data
input of the logic unsynchronized. In shift mode the synchronizers are bypassed
by ``scan_mode``.

What each reset alone does:

=================== ========================================================
reset               effect
=================== ========================================================
``core_rst_n``      clears settings, enable, errors and counters, every valid
                    bit, both iteration slots, the stager and the chain;
                    ``ce_ready``, ``north_ready`` and ``south_valid`` are low
                    while it lasts. An acknowledge already raised on the
                    register port is held, with its read data, until the
                    request falls. A request raised during the reset is
                    answered after it ends.
``cfg_rst_n``       clears the register port front end: ``cfg_ack`` falls and
                    the request toward the core falls, so the core side
                    returns to idle. The core keeps running.
=================== ========================================================

Modes: ``func``, and ``shift`` with ``scan_mode`` and ``scan_en`` high, both
clocks at 100 MHz, clock gates forced on and the reset synchronizers bypassed.
Chains 0 to 6 hold the core flip-flops, balanced, and chain 7 the ``cfg_clk``
flip-flops. No chain ends on a synchronizer's first stage.

Speed grades
------------

The block has two speed grades with the same RTL, function, outline, pins
and pin order: the 1.0 GHz grade of releases 1.2, 1.3, 1.6 and 1.7, and ``evd_1100``
(releases 1.4, 1.5 and 1.7) with ``core_clk`` at 909 ps (1.1 GHz) at SS. Every other
figure of the table above stands for both. A grade is one file that sets
``core_period`` in ps (``constraints/evd_grade_1000.sdc``,
``constraints/evd_grade_1100.sdc``), read before each mode's SDC. The
functional SDC takes ``core_clk``'s period from it, and both modes bound the
register port crossing, and ``func`` the raw resets, to one core period.
Port budgets are absolute and the same for both grades: 500 ps on the
channel estimate ports, 350 ps on the report chain and 2,500 ps on the
register port, from the mean clock arrival; scan shift and the scan ports'
budgets do not change. Each grade has its own memory clock windows (below),
derived the same way from its own routed memory paths.

Release 1.5 (``evd_1100_lkg``) is the 1.1 GHz grade's hand-off since: release
1.4's final database of the grade with its SLVT cells swapped in place to
their LVT twins wherever their paths keep a guard, timed on sign-off's own
extraction of that database. The guard: setup at least +15 ps at SS in
``func``, clock gating checks included, and at least +25 ps at SS on every
path into a memory input (data, address, mask and enables); scan shift setup
at least 0; hold at least +6 ps at SS, TT and FF in both modes; a swapped
cell's output slew at most 0.29 ns at SS; no slew, capacitance or fanout
violation. The clock network (the tree's buffers and inverters, the memory
root and the eleven memory clock gates) keeps its cells; flip-flops and the
gates' enable logic are candidates. Twins share their footprint and pins, so
no cell moves and no wire changes. Release 1.5 has its own memory windows
(``scripts/memory_windows_1100_lkg.tcl``, from its own memory paths), and its
models are written on sign-off's extraction, on which the guard was judged.

Release 1.6 (``evd_spare``) is the 1.0 GHz grade's hand-off since: release
1.3's final database with spare cell groups placed on fill, for metal-only
fixes. A group holds a ``TIELOx1`` and, in LVT, three ``INVx1``, a
``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``,
an ``XOR2x2`` and an ``SDFHx1``, every input on the tie cell's output and
every output open. Each 20 um tile with rows gets a group at the legal
empty site nearest its centre, off existing M2 wiring and outside the 7 um
pin corridor of each memory, and groups are added until every standard
cell lies within 25 um (Manhattan, centre to centre) of a spare of each
kind. Only fill and decap give way, no cell moves, and only the tie nets
are new wires. Spare flip-flops are in no scan chain and on no clock tree.
Release 1.6 keeps release 1.3's timing, memory windows, LEF, pin order and
SDCs. Its Liberty models are its own, and ``views/release-1.6/evd_spares.txt``
lists its spares.

Release 1.7 is each grade's hand-off since: release 1.6's database changed
in metal alone on two of its spares at 1.0 GHz (``evd_stager``), and release
1.5's with one new cell on fill at 1.1 GHz (``evd_1100_lkg_stager``). In both
the stager enters its wait for ``ce_first`` at the edge that judges a
report's last beat, if the enable bit is clear then, so a beat without
``ce_first`` at the edge after a write that cleared the enable on that last
beat is dropped. Each keeps its start's timing, memory windows, LEF, pin
order and SDCs, with Liberty models of its own, and ``views/evd_spares.txt``
lists the 1.0 GHz grade's spares that are left.

Memory clocks
=============

The memories' clock pins are not sinks of the register tree. Each memory
hangs on a branch of its own, and the scratch's ``wclk`` and ``rclk`` share
one. A branch is a buffer on a memory root, which keeps the branch's long
wire off the tree, and a buffer at the foot of the memory's pin channel,
which drives the clock pin at the macro's far edge, about 84 um away. The
memory root takes ``core_clk`` straight from the port, while the register
tree's root sits behind two more buffers, so every memory is clocked before
the flip-flops. Most of a branch's delay is wire, which changes little
between corners, so the lead is largest at SS.

We call that lead the offset: the mean flip-flop arrival less the memory
clock pin's arrival, both taken midway between early and late as sign-off
reads them. The window of each memory's offset at each corner comes from its
write and read paths on the routed block (``make report-memory-paths``, then
``python3 scripts/memory_windows.py`` on the three reports):

* The floor is where the tightest write input, counted without any hold cell
  on its path, would still meet the memory's 50 ps hold and the 10 ps
  uncertainty with 6 ps to spare, the margin the block keeps for a flat top,
  plus a guard band of 5 ps for the memories' typical-only view. With write
  hold slack S (hold cells' delay taken out) at offset O, the floor is
  O - S + 11 ps.
* The ceiling is where the earliest read data would still meet hold at the
  registers it reaches with 6 ps to spare: O + R - 6 ps for read hold slack R.
  The constraints' 10% derate on the memories already covers their
  typical-only view there. Write setup gives a second ceiling, O + W less the
  20 ps setup target and a 5 ps guard band, which lies at 372 ps or more at
  SS and higher at the faster corners, so it never binds.

The windows and offsets of run rc-1, which run release-1.2 reproduced, in ps:

============ ============ ====== ============ ====== ============ ======
memory       SS window    SS     TT window    TT     FF window    FF
============ ============ ====== ============ ====== ============ ======
u_covbank0   -31 to 210   158.0  0 to 201     111.1  19 to 194    85.1
u_covbank1   -35 to 194   154.7  -2 to 188    108.7  17 to 185    83.2
u_covbank2   -14 to 189   143.7  13 to 184    99.5   29 to 182    75.0
u_covbank3   -15 to 244   139.0  10 to 223    95.1   25 to 212    70.9
u_covbank4   -31 to 216   133.1  0 to 204     89.9   19 to 197    66.1
u_eigbank0   8 to 161     127.0  27 to 162    84.8   40 to 161    61.5
u_eigbank1   21 to 161    118.2  37 to 164    76.5   47 to 163    53.6
u_inbuf0     -8 to 168    151.5  15 to 170    105.8  29 to 168    80.4
u_inbuf1     -9 to 171    155.3  14 to 172    109.0  28 to 169    83.3
u_scratch    8 to 153     101.7  29 to 159    73.8   43 to 161    58.4
============ ============ ====== ============ ====== ============ ======

The 1.1 GHz grade's windows come from its own final database before the
clock gate ECO (``make grade-windows``, ``scripts/memory_windows_1100.tcl``);
``runs/release-1.4.rst`` gives them. At 909 ps the write setup bound still
lies at 289 ps or more at SS and never binds. Each windows file carries the
period it was made at, and the clock check fails on another grade's file.

``u_eigbank1`` is the tightest: it is the farthest from the memory root, so
its offset is the smallest, and its write data from ``u_eigstore.port_wdata``
arrives soonest. ``make check-clocks`` holds each of the eleven clock pins to
its window at every corner.

The flow picks each branch's tap at the tree stage, aiming 60 ps before the
flip-flop mean at FF on the placement's estimate, among the memory root and
the tree's own nets. The memory root is the earliest tap and every branch
but the scratch's takes it. The scratch, whose branch is the shortest, taps
the register tree's root net.

Memory clock gates
------------------

Since release 1.3 each memory clock pin runs only in the cycles that its
macro acts on. The SRAM wrappers put an ``evd_clock_gate`` in front of each
clock pin, enabled by the macro's own enable for that pin (``ce`` of a
256x128, ``ren`` for the scratch's ``rclk`` and ``wen`` for its ``wclk``), with
``scan_en`` on the test input as for every other clock gate of the block.
A macro acts only with that enable high and holds its read data otherwise,
so the function is unchanged. In the bench's workload the enables are high
in 2.7% (scratch) to 13.9% (input buffers) of the cycles.

The change is an ECO on release 1.2's routed database, whose RTL and scripts
stay as they are (``eco/`` holds the RTL patch). Each gate takes the place of
one buffer of its memory's branch, so no memory is clocked later than in
release 1.2 by more than the gate's own load on the memory root. The nine
single-port memories are gated at their taps, which stops the branch wire,
the foot buffer, the pin channel and the macro pin in every idle cycle. The
scratch's two pins share one foot, so two gates take the foot's place and
the tap buffer keeps running.

The gates are ICGx8DC in SLVT. Its clock-to-output delay is below that of
the BUFx12f that it replaces at SS and FF, but its clock pin loads the memory
root with 7.1 fF against the buffer's 2.8 fF, so nine of them slow the root.
The root is swapped in place to its SLVT twin, which gives that time back
but for about 3 ps at FF on the branches. ``u_eigbank1`` remains the
tightest memory and stays inside its window. A gate far from its enable's
driver takes the enable through a buffer beside the driver, which keeps the
gate's enable pin within the slew limit. The two eigenvector banks have one
each. The gate is clocked earlier than the flip-flops that launch its
enable, so the enable's setup is at least 165 ps at SS and its hold is large.


Reference model
===============

``model/evd_model.py`` is the bit-exact model of everything above, written in
plain Python 3 with the standard library only. It holds the block state of one
run (valid bits, stored vectors, previous K, sequence number) from a core reset
on, and turns each report's settings and channel beats into its south words.
The Gram-Schmidt step is a function of its own, ``gram_schmidt(y, columns)``,
which takes one product Y as integer pairs and returns the new vector rows,
the eigenvalue estimates L and the degenerate flags, so the unit can be tested
alone.

======================================== ===========================================================
command                                  does
======================================== ===========================================================
``python3 model/gen_cases.py``           writes every case into ``tests/cases``
``python3 model/evd_model.py run NAME``  replays a case and compares its words
``python3 model/evd_model.py gs K FILE`` one Gram-Schmidt step on 16 rows of ``y_data`` in hex
``python3 model/evd_model.py table``     prints the inverse square root's seed table
``python3 model/evd_model.py isqrt``     scans every mantissa of the inverse square root
``python3 model/eig_range.py``           the usable-range study of both releases, judged against targets
``python3 model/restart_attempt.py``     the rotated restart attempt on the study's draws
``python3 model/check_accuracy.py``      compares the model with a floating-point eigendecomposition
======================================== ===========================================================

A case is four files, all with one hex word a line after a comment line.
``NAME.cfg.hex`` gives eight 32-bit words per report (S, N, K, iteration
limit, tolerance, carrier, a pending cold start as 0 or 1, and a reserved 0),
``NAME.in.hex`` the 128-bit channel beats of all reports in order,
``NAME.out.hex`` the expected south words as 80 bits,
``{7'b0, last, tag[7:0], data[63:0]}``, and ``NAME.len.hex`` the number of
reports followed by the word count of each. Every case starts from a core
reset. ``tests/cases/README.rst`` lists the cases.

The accuracy check runs cold-started subbands with K = 4 and four iterations
on covariances whose second eigenvalue is at most a quarter of the first,
half of them block diagonal. It fails when the dominant eigenvector's sine
error or the dominant eigenvalue's relative error passes its bound, which is
the power-iteration term of the trial plus the rounding of the scaling, the
product, the vectors and the inverse square root (about 2.0e-3 for each).

Usable eigenvalue range
-----------------------

A column's pivot in the first iteration from a start vector is about
``(lambda_k / lambda_1)^2`` of its own diagonal, because its product is mostly
the dominant eigenvector leaking in. Release 1.0 compared the pivot with
``Gn[k][k] / 2^10``, so a column below about 1/32 of the dominant eigenvalue
fell under the floor, restarted from its column of V0 and met the same floor
in every later iteration. Release 1.1 compares the pivot with the subband's
largest diagonal (``Mn / 2^19``) and computes y1 to 20 bits, so a weak column
keeps its vector and turns towards its eigenvector.

``python3 model/eig_range.py`` measures both releases on the same draws. Each
draw takes 16 channel vectors, the columns of ``U sqrt(Lambda) Q^H``, where U
(16 x 4) and Q (16 x 4) have random orthonormal columns and the four
eigenvalues are spaced geometrically from the dominant one down to the
weakest. The largest real or imaginary part is scaled to 0.5 and rounded to
Q1.15, and the beats go through the build, the exponent and the scaling at
K = 4, four iterations and p = 0. The cold start is the first report after a
core reset, and the warm start is a second report on the same beats. A column
is found when it is not degenerate, the sine of its angle to the matching
eigenvector of the exact covariance of the Q1.15 samples is at most 0.1, and
its eigenvalue is within 10%. There are 50 draws for each weakest eigenvalue
(seed 1). The draws flagged degenerate are given in parentheses, and the last
column counts, for columns 0 to 3, the draws in which the column is neither
found nor flagged:

======= ===== ======= ======== ======== ======== ======== ==========
weakest start release column 0 column 1 column 2 column 3 neither
======= ===== ======= ======== ======== ======== ======== ==========
1/10    cold  1.0     41       29       26       38       9 21 24 12
1/10    cold  1.1     41       29       26       38       9 21 24 12
1/10    warm  1.0     50       50       50       50       0 0 0 0
1/10    warm  1.1     50       50       50       50       0 0 0 0
1/30    cold  1.0     50       49       49       47 (3)   0 1 1 0
1/30    cold  1.1     50       49       49       50       0 1 1 0
1/30    warm  1.0     50       50       50       47 (3)   0 0 0 0
1/30    warm  1.1     50       50       50       50       0 0 0 0
1/100   cold  1.0     50       50       49 (1)   16 (33)  0 0 0 1
1/100   cold  1.1     50       50       50       50       0 0 0 0
1/100   warm  1.0     50       50       49 (1)   16 (33)  0 0 0 1
1/100   warm  1.1     50       50       50       50       0 0 0 0
1/300   cold  1.0     50       50       37 (12)  3 (36)   0 0 1 11
1/300   cold  1.1     50       50       50       49 (1)   0 0 0 0
1/300   warm  1.0     50       50       38 (12)  3 (37)   0 0 0 10
1/300   warm  1.1     50       50       50       49 (1)   0 0 0 0
1/1000  cold  1.0     50       50       23 (27)  0 (44)   0 0 0 6
1/1000  cold  1.1     50       50       50       0 (50)   0 0 0 0
1/1000  warm  1.0     50       50       23 (27)  0 (44)   0 0 0 6
1/1000  warm  1.1     50       50       50       0 (50)   0 0 0 0
======= ===== ======= ======== ======== ======== ======== ==========

The median sine of the angle and relative eigenvalue error of the found
columns, from the same run:

======= ===== ======= ================ ================ ================ ================
weakest start release column 0         column 1         column 2         column 3
======= ===== ======= ================ ================ ================ ================
1/10    cold  1.0     3.8e-02, 2.6e-03 6.0e-02, 3.6e-03 6.4e-02, 3.4e-03 4.2e-02, 3.3e-03
1/10    cold  1.1     3.8e-02, 2.6e-03 6.0e-02, 3.5e-03 6.4e-02, 3.4e-03 4.2e-02, 3.4e-03
1/10    warm  1.0     1.9e-03, 6.4e-05 3.7e-03, 7.5e-05 4.6e-03, 1.4e-04 2.6e-03, 1.2e-04
1/10    warm  1.1     2.0e-03, 1.7e-05 3.7e-03, 2.9e-05 4.6e-03, 8.4e-05 2.7e-03, 1.0e-04
1/30    cold  1.0     1.2e-02, 8.1e-04 2.4e-02, 1.1e-03 2.1e-02, 7.3e-04 1.2e-02, 8.6e-04
1/30    cold  1.1     1.2e-02, 6.8e-04 2.4e-02, 1.1e-03 2.0e-02, 9.1e-04 1.2e-02, 6.7e-04
1/30    warm  1.0     1.7e-04, 3.4e-05 3.5e-04, 4.0e-05 6.6e-04, 7.4e-05 1.8e-03, 2.7e-04
1/30    warm  1.1     1.7e-04, 8.6e-06 3.3e-04, 2.9e-05 6.4e-04, 1.0e-04 1.8e-03, 3.0e-04
1/100   cold  1.0     2.7e-03, 1.5e-04 4.6e-03, 1.6e-04 4.2e-03, 3.1e-04 8.1e-03, 1.7e-03
1/100   cold  1.1     2.7e-03, 8.2e-05 4.6e-03, 1.5e-04 3.8e-03, 2.6e-04 6.6e-03, 9.8e-04
1/100   warm  1.0     7.7e-05, 2.9e-05 2.9e-04, 6.3e-05 1.2e-03, 1.7e-04 6.7e-03, 1.2e-03
1/100   warm  1.1     8.1e-05, 9.4e-06 2.8e-04, 3.7e-05 1.3e-03, 2.5e-04 5.5e-03, 1.6e-03
1/300   cold  1.0     4.7e-04, 5.2e-05 1.1e-03, 9.7e-05 2.8e-03, 3.4e-04 3.1e-02, 2.8e-02
1/300   cold  1.1     4.6e-04, 1.2e-05 1.1e-03, 6.2e-05 2.9e-03, 4.5e-04 1.7e-02, 8.1e-03
1/300   warm  1.0     7.7e-05, 3.8e-05 4.2e-04, 8.9e-05 2.5e-03, 3.6e-04 2.4e-02, 6.7e-04
1/300   warm  1.1     7.2e-05, 8.3e-06 3.8e-04, 5.5e-05 2.4e-03, 3.8e-04 1.7e-02, 7.6e-03
1/1000  cold  1.0     1.5e-04, 5.4e-05 6.4e-04, 9.7e-05 4.8e-03, 1.4e-03 none
1/1000  cold  1.1     1.4e-04, 1.1e-05 6.1e-04, 8.3e-05 5.4e-03, 1.4e-03 none
1/1000  warm  1.0     7.5e-05, 4.8e-05 5.4e-04, 8.6e-05 5.0e-03, 1.4e-03 none
1/1000  warm  1.1     7.5e-05, 8.5e-06 5.6e-04, 6.6e-05 5.5e-03, 1.3e-03 none
======= ===== ======= ================ ================ ================ ================

From a warm start every column down to 1/100 of the dominant eigenvalue is
found in every draw, and the weakest column at 1/300 in 49 draws of 50. At
1/1000 the weakest column is flagged in every draw. From a cold start at 1/10
the neighbouring eigenvalues are only 0.46 apart, so four iterations find each
column in only 26 to 41 draws, in both releases. Note that a degenerate column
is left out of the orthogonalization of the columns after it, so the next
column can converge to the lost eigenvector instead of its own (the table
counts it as not found). Software must therefore read the degenerate flags
rather than assume that column k holds eigenvector k.

The controls have eigenvalues with nothing behind the last columns: rank 3
(the 1/10 row with the weakest set to 0), rank 2 (1 and 1/300) and rank 1, a
line-of-sight channel, at K = 2 and K = 4. Each column with no eigenvalue
behind it should be flagged. The counts give, for those columns in order, the
draws in which they are flagged:

======= = ===== = ===== =========== ===========
control K limit p start release 1.0 release 1.1
======= = ===== = ===== =========== ===========
rank 3  4 1     0 cold  48          41
rank 3  4 1     0 warm  49          50
rank 3  4 1     4 cold  48          41
rank 3  4 1     4 warm  49          50
rank 3  4 2     0 cold  49          50
rank 3  4 2     0 warm  50          50
rank 3  4 2     4 cold  49          50
rank 3  4 2     4 warm  50          50
rank 3  4 4     0 cold  50          50
rank 3  4 4     0 warm  50          50
rank 3  4 4     4 cold  50          50
rank 3  4 4     4 warm  50          50
rank 2  4 4     0 cold  50 49       46 49
rank 2  4 4     0 warm  50 49       46 49
rank 2  4 4     4 cold  50 49       46 49
rank 2  4 4     4 warm  50 49       46 49
rank 1  2 4     0 cold  50          50
rank 1  2 4     0 warm  50          50
rank 1  2 4     4 cold  50          50
rank 1  2 4     4 warm  50          50
rank 1  4 4     0 cold  50 50 50    50 50 50
rank 1  4 4     0 warm  50 50 50    50 50 50
rank 1  4 4     4 cold  50 50 50    50 50 50
rank 1  4 4     4 warm  50 50 50    50 50 50
======= = ===== = ===== =========== ===========

Mean iterations of the controls with the tolerance p = 4 and an iteration
limit of 4:

======= = ===== =========== ===========
control K start release 1.0 release 1.1
======= = ===== =========== ===========
rank 3  4 cold  3.82        3.82
rank 3  4 warm  2.02        2.02
rank 2  4 cold  3.02        3.20
rank 2  4 warm  2.00        2.08
rank 1  2 cold  3.00        3.00
rank 1  2 warm  2.00        2.00
rank 1  4 cold  3.00        3.00
rank 1  4 warm  2.00        2.00
======= = ===== =========== ===========

The study fails when release 1.1 misses a target: the weakest column found in
at least 48 of 50 draws at 1/100 and 45 at 1/300, cold and warm; every column
with no eigenvalue behind it flagged in every control row; no count at 1/10 or
1/30 lower than release 1.0's; no count of columns neither found nor flagged
higher than release 1.0's; and no mean iteration count at p = 4 higher than
release 1.0's. Twelve rows miss their targets and are listed in the script
with the figures above, and the study also fails when one of them gets worse:

* The rank-3 control at an iteration limit of 1 from a cold start flags
  column 3 in 41 draws (release 1.0: 48). The first product from V0 is badly
  conditioned, and its 16-bit rounding tilts the span of columns 0 to 2, so
  column 3's pivot reads 2^-14 to 2^-19 of Mn instead of 0. Rounding Y is the
  limit here: with the exact Gram of the rounded product the pivot is
  already 2^-17 to 2^-24 of Mn.
* The rank-2 control flags column 2 in 46 draws and column 3 in 49 (release
  1.0: 50 and 49), and takes 3.20 and 2.08 iterations at p = 4 cold and warm
  (3.02 and 2.00). In those draws column 0 of V0 and column 1 of V0 lie so
  that column 1's part along the 1/300 eigenvector falls below the rounding
  of the first pivot. Column 1 is flagged, and a later column converges to
  the 1/300 eigenvector instead (counted as neither found nor flagged),
  which takes the extra iterations. A restart seldom brings column 1 back at
  this floor. After the first iteration column 0 is a unit vector and Mn is
  about the dominant eigenvalue squared. A restarted column is also of unit
  length, so its pivot is about (1/300)^2 of Mn times the share of its start
  vector's energy along the 1/300 eigenvector. That share is 1/16 on
  average, which puts the pivot near 2^-20.5 of Mn, below the floor of
  Mn / 2^19. In these draws ``python3 model/restart_attempt.py --pivots``
  reads the pivot as -1 to 3 LSBs against a floor of 2 to 7 LSBs. Only a
  start vector with more than about 0.17 of its energy along that
  eigenvector would pass, and a start vector chosen without the channel has
  that only by chance, as 15 of V0's 200 columns do over these 50 draws.
  Release 1.0 flagged columns 1 to 3 and found no second eigenvector.

Three changes were tried against these rows, and each is recorded with its
result: a y1 of 21 and 22 bits changed none of them, so the inverse square
root does not limit them; floors of ``Mn / 2^18`` and ``Mn / 2^20`` trade one
for the other (2^-18: rank 3 at limit 1 flagged in 45, rank 2 column 2 in 42;
2^-20: 34 and 47); and a higher floor, ``Mn / 2^12`` to ``Mn / 2^16``, in the
first iteration of a cold subband flagged column 3 of the rank-3 row in 50
draws at 2^-12 to 2^-14 and in 48 at 2^-15 and 2^-16, but found the weakest
column at 1/300 in only 9 to 32 draws.

A fourth attempt restarted a degenerate column from V0's column with its
rows rotated by the iteration, taking rows (j + 4t) mod 16 in iteration t,
so that each retry starts from another vector. It ran as ``python3
model/restart_attempt.py`` in 49 s and is recorded in
``runs/restart-attempt.rst``. The rotated restart flagged columns 2 and 3 of
the rank-2 control in 47 and 49 draws, and the cold mean iteration count
rose to 3.22, worse than the listed 3.20. Every other row of the study was
unchanged. The same run also tried the rotated restart with a floor of
Mn / 2^22 for restarted columns, which is 0 since Mn is below 2^22. With
that floor column 1 was found in every draw, but empty columns passed on a
pivot of one rounding LSB. The table gives the rows that got worse.

========================================== ===============
row                                        draws of 50
========================================== ===============
rank 2, columns 2 and 3 flagged            41 to 50
rank 3, column 3 flagged                   41 to 50
rank 1, columns flagged                    46 to 50
1/1000, weakest neither found nor flagged  11 cold, 7 warm
========================================== ===============

