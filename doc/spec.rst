==========================
Oyapock-EVD specification
==========================

Oyapock-EVD finds the dominant eigenvectors of the 16-port downlink channel
covariance for up to 18 subbands of one CSI report. It is hardened once as a
flat ASAP7 block, ``evd``, of about 50,000 placed standard cells and ten SRAM
macros, and the modem arrays four copies in a north-south column, one per
component carrier. The core clock runs at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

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
every subband of the new report start cold. The cold start takes effect when
the report's phase 2 begins, and it clears all 18 valid bits, those of
subbands beyond the report's S included.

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
``ce_ready`` high) until a beat with ``ce_first``, which starts a report.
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

For an integer x >= 1 of at most 23 bits, ``isqrt(x)`` gives a mantissa y1 and
a shift h with 1/sqrt(x * 2^-22) close to ``y1 * 2^(h - 16)``:

1. ``e = (23 - bitlen(x))`` rounded down to an even number, ``h = e / 2``,
   ``m = x * 2^e``. Then bitlen(m) is 22 or 23.
2. ``t = floor(m / 2^17)``, from 16 to 63, and ``y0 = T[t]``, where
   ``T[t] = round(65536 / sqrt((2t + 1) / 64))`` (17 bits unsigned; the
   table is generated by the model).
3. ``a = rne(y0 * y0, 16)``, ``b = rne(m * a, 22)``, ``c = 3 * 2^16 - b``,
   ``y1 = rne(y0 * c, 17)``.

Cholesky factor
---------------

For k = 0 to K-1, with U upper triangular (units 2^-22):

1. ``d = rne(Gn[k][k] * 2^22 - sum over m < k of |U[m][k]|^2, 22)``, where
   ``|u|^2 = u.re^2 + u.im^2``.
2. Column k is degenerate when ``Gn[k][k] = 0`` or
   ``d <= floor(Gn[k][k] / 2^10)``, negative d included. A degenerate column
   has ``U[k][k] = 0``, ``U[k][j] = 0`` for j > k, and no inverse.
3. Otherwise ``(y1_k, h_k) = isqrt(d)``,
   ``U[k][k] = rne(d * y1_k * 2^h_k, 16)`` and, for j > k,
   ``U[k][j] = narrow(s * y1_k * 2^h_k, 16, 24)`` with
   ``s = rne(Gn[k][j] * 2^22 - sum over m < k of conj(U[m][k]) * U[m][j], 22)``.

Column scaling of the inverse
-----------------------------

W is U^-1 with each column divided by its diagonal entry (units 2^-16, 24 bits):
``W[j][j] = 1`` and, for m from j-1 down to 0,

* ``W[m][j] = 0`` when m or j is degenerate,
* else ``W[m][j] = narrow(-(s * y1_m * 2^h_m), 16, 24)`` with
  ``s = rne(sum over t = m+1 .. j of U[m][t] * W[t][j], 22)``. The products
  are in units of 2^-38 (U in 2^-22, W in 2^-16), so s is in 2^-16.

Orthonormal vectors
-------------------

For every row i and column j:

* degenerate j: ``Q[i][j] = 0``;
* else ``S = Yn[i][j] * 2^16 + sum over m < j of Yn[i][m] * W[m][j]``
  (units 2^-38), ``t = rne(S, 16)`` and
  ``Q[i][j] = narrow(t * y1_j * 2^h_j, 23, 16)``, Q1.15.

Q is the next V. Columns at or beyond K are zero.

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
``python3 model/evd_model.py table``     prints the inverse square root table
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

The degenerate test of the Cholesky factor compares a column's pivot with the
column's own Gram diagonal. In the first iteration from a start vector that
diagonal is mostly the dominant eigenvector leaking in, so a column whose own
eigenvalue is a few percent of the dominant one can fall under the floor. It
then restarts from its column of V0 and meets the same floor in every later
iteration and report.

We measured this with ``python3 model/eig_range.py`` on rank-4 covariances.
Each draw takes 16 channel vectors, the columns of ``U sqrt(Lambda) Q^H``,
where U (16 x 4) and Q (16 x 4) have random orthonormal columns and the four
eigenvalues are spaced geometrically from the dominant one down to the
weakest. The largest real or imaginary part is scaled to 0.5 and rounded to
Q1.15, and the beats go through the build, the exponent and the scaling at
K = 4, four iterations and p = 0. The cold start is the first report after a
core reset, and the warm start is a second report on the same beats. A column
is found when it is not degenerate, the sine of its angle to the matching
eigenvector of the exact covariance of the Q1.15 samples is at most 0.1, and
its eigenvalue is within 10%. There are 50 draws for each weakest eigenvalue
(seed 1), and the draws flagged degenerate are given in parentheses:

======= ========================= ===== ======== ======== ======== ========
weakest eigenvalues               start column 0 column 1 column 2 column 3
======= ========================= ===== ======== ======== ======== ========
1/10    1, 0.464, 0.215, 0.1      cold  41       29       26       38
1/10    1, 0.464, 0.215, 0.1      warm  50       50       50       50
1/30    1, 0.322, 0.104, 0.0333   cold  50       49       49       47 (3)
1/30    1, 0.322, 0.104, 0.0333   warm  50       50       50       47 (3)
1/100   1, 0.215, 0.0464, 0.01    cold  50       50       49 (1)   16 (33)
1/100   1, 0.215, 0.0464, 0.01    warm  50       50       49 (1)   16 (33)
1/300   1, 0.149, 0.0223, 0.00333 cold  50       50       37 (12)  3 (36)
1/300   1, 0.149, 0.0223, 0.00333 warm  50       50       38 (12)  3 (37)
1/1000  1, 0.1, 0.01, 0.001       cold  50       50       23 (27)  0 (44)
1/1000  1, 0.1, 0.01, 0.001       warm  50       50       23 (27)  0 (44)
======= ========================= ===== ======== ======== ======== ========

The median sine of the angle and relative eigenvalue error of the found
columns, from the same run:

======= ===== ================ ================ ================ ================
weakest start column 0         column 1         column 2         column 3
======= ===== ================ ================ ================ ================
1/10    cold  3.8e-02, 2.6e-03 6.0e-02, 3.6e-03 6.4e-02, 3.4e-03 4.2e-02, 3.3e-03
1/10    warm  1.9e-03, 6.4e-05 3.7e-03, 7.5e-05 4.6e-03, 1.4e-04 2.6e-03, 1.2e-04
1/30    cold  1.2e-02, 8.1e-04 2.4e-02, 1.1e-03 2.1e-02, 7.3e-04 1.2e-02, 8.6e-04
1/30    warm  1.7e-04, 3.4e-05 3.5e-04, 4.0e-05 6.6e-04, 7.4e-05 1.8e-03, 2.7e-04
1/100   cold  2.7e-03, 1.5e-04 4.6e-03, 1.6e-04 4.2e-03, 3.1e-04 8.1e-03, 1.7e-03
1/100   warm  7.7e-05, 2.9e-05 2.9e-04, 6.3e-05 1.2e-03, 1.7e-04 6.7e-03, 1.2e-03
1/300   cold  4.7e-04, 5.2e-05 1.1e-03, 9.7e-05 2.8e-03, 3.4e-04 3.1e-02, 2.8e-02
1/300   warm  7.7e-05, 3.8e-05 4.2e-04, 8.9e-05 2.5e-03, 3.6e-04 2.4e-02, 6.7e-04
1/1000  cold  1.5e-04, 5.4e-05 6.4e-04, 9.7e-05 4.8e-03, 1.4e-03 none
1/1000  warm  7.5e-05, 4.8e-05 5.4e-04, 8.6e-05 5.0e-03, 1.4e-03 none
======= ===== ================ ================ ================ ================

A column whose eigenvalue is at least a tenth of the dominant one is found in
every draw from a warm start, with a median sine below 5e-3. From a cold start
at 1/10 the neighbouring eigenvalues are only 0.46 apart, so four iterations
find each column in only 26 to 41 draws of 50. Below about 5% of the dominant
eigenvalue the floor takes over, and a warm start does not help. A column at
3.3% of the dominant is found in 47 draws of 50, one at 2.2% in 37 or 38, one
at 1% in 16 to 23 and one at 0.33% or less in at most 3. Note that a degenerate
column is left out of the orthogonalization of the columns after it, so the
next column can converge to the lost eigenvector instead of its own (the table
counts it as not found). Software must therefore read the degenerate flags
rather than assume that column k holds eigenvector k.

The script also runs 50 rank-3 draws (the eigenvalues of the 1/10 row with
the weakest set to 0). Column 3 is degenerate in all of them, cold and warm,
and the script fails if such a column is ever counted as found.
