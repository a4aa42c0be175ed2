=====================
Oyapock-EVD interface
=====================

The block ``evd`` takes channel estimates on its ``ce_*`` port, is set up
through a request and acknowledge register port, and sends one report packet
per CSI report south on the report chain. The packets that reach it from the
copy to its north pass through on their way south. Everything runs on
``core_clk`` except the front end of the register port, which runs on
``cfg_clk``. This document describes what a testbench sees at those ports. The
arithmetic behind the report words is in the Oyapock-EVD specification,
section Number formats, and every timing and ordering rule below is taken from
the RTL.

A few conventions hold throughout. A transfer takes place at a rising edge of
the port's clock at which valid and ready are both high. Cycles are numbered
by the edge that ends them, so a word accepted in cycle t was sampled at edge
t. Where a count of edges follows an asynchronous input (a reset, or a signal
crossing between the two clocks), it assumes that the input changes well
clear of the clock edge. One that lands inside an edge's setup window can add
one cycle.

Ports
=====

Every output leaves a register, and no combinational path joins an input to
an output. The reset value of an output is its value while the output's clock
domain is in reset. The last column names the RTL register that an input lands
on or that an output leaves from.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 14 45

   * - port
     - dir
     - width
     - clock
     - reset value
     - register
   * - ``core_clk``
     - in
     - 1
     -
     -
     - clock of every register outside the register port front end
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - clock of ``u_cfg_port`` and of scan chain 7
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - first two stages of ``u_core_reset_sync`` (asynchronous clear)
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - first two stages of ``u_cfg_reset_sync`` (asynchronous clear)
   * - ``ce_valid``
     - in
     - 1
     - ``core_clk``
     -
     - ``u_stager.beat_valid``
   * - ``ce_data``
     - in
     - 128
     - ``core_clk``
     -
     - ``u_stager.beat_data``, loaded at every edge at which ``ce_ready`` is
       high
   * - ``ce_first``
     - in
     - 1
     - ``core_clk``
     -
     - ``u_stager.beat_first``
   * - ``ce_last``
     - in
     - 1
     - ``core_clk``
     -
     - ``u_stager.beat_last``
   * - ``ce_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - ``u_stager.ce_ready``
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     -
     - ``u_cfg_port.state`` and ``u_cfg_port.req_hold``, through the state
       logic
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     -
     - ``u_cfg_port.write_hold``
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     -
     - ``u_cfg_port.addr_hold``
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
     - ``u_cfg_port.wdata_hold``
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - ``u_cfg_port.cfg_ack``
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 0
     - ``u_cfg_port.cfg_rdata``
   * - ``north_data``
     - in
     - 64
     - ``core_clk``
     -
     - ``u_chain.skid_data``, two slots
   * - ``north_tag``
     - in
     - 8
     - ``core_clk``
     -
     - ``u_chain.skid_tag``, two slots
   * - ``north_last``
     - in
     - 1
     - ``core_clk``
     -
     - ``u_chain.skid_last``, two slots
   * - ``north_valid``
     - in
     - 1
     - ``core_clk``
     -
     - skid buffer pointers and count, ``u_chain.north_ready``,
       ``u_chain.open_in`` and the time-out counter ``u_chain.wait_count``
   * - ``north_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - ``u_chain.north_ready``
   * - ``south_data``
     - out
     - 64
     - ``core_clk``
     - not reset; it may load the word that was due at the first edge of a
       core reset, and then keeps it
     - ``u_chain.south_data``
   * - ``south_tag``
     - out
     - 8
     - ``core_clk``
     - 0
     - ``u_chain.south_tag``
   * - ``south_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - ``u_chain.south_last``
   * - ``south_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - ``u_chain.south_valid``
   * - ``south_ready``
     - in
     - 1
     - ``core_clk``
     -
     - load enable of the south registers, the chain's packet state and skid
       read pointer, and the formatter queue's read pointer
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     -
     - test enable of every clock gate, and scan enable of the scan
       flip-flops
   * - ``scan_mode``
     - in
     - 1
     - static in each mode
     -
     - bypass of both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - bit 7 on ``cfg_clk``, the others on ``core_clk``
     -
     - first flip-flop of scan chain i
   * - ``scan_out``
     - out
     - 8
     - as ``scan_in``
     - 0 in the RTL
     - last flip-flop of scan chain i, once the layout has stitched the chains

Channel estimates
=================

A beat is accepted at an edge where ``ce_valid`` and ``ce_ready`` are both
high. The block reads ``ce_valid``, ``ce_first``, ``ce_last`` and ``ce_data``
only at such edges, so a source may change or withdraw a beat that has not been
taken.

Beat b of vector n carries ports 4b to 4b+3, and sample q sits at bits
[32q+31:32q] with the real part in the low 16 bits and the imaginary part in
the high 16 bits, both Q1.15. A subband is exactly 4N beats and a report
exactly S subbands, with N and S from the report's settings. Framing follows
this count alone. ``ce_first`` and ``ce_last`` are only checked against it, and
a mismatch sets a sticky bit in ``ERRORS`` at the second edge after the edge
that took the beat:

============== ====================================================
error bit      set when
============== ====================================================
``LAST_EARLY`` ``ce_last`` on a beat that is not the last of its subband
``LAST_MISS``  the last beat of a subband without ``ce_last``
``FIRST_MID``  ``ce_first`` on a beat inside a report
``FIRST_MISS`` a beat that starts a report without ``ce_first``
============== ====================================================

The stager waits for ``ce_first`` after a core reset, and again whenever the
enable bit is clear between reports (after the last beat of a report has been
taken and before the first beat of the next). While it waits and the enable bit
is set, ``ce_ready`` is high as long as an input buffer is free, and every beat
without ``ce_first`` is taken and dropped, without an error. A beat with
``ce_first`` starts a report. If the enable bit stays set from one report to
the next, the stager does not wait, so the very next beat starts the next
report whether or not it carries ``ce_first`` (and sets ``FIRST_MISS`` if it
does not).

``ce_ready`` is low while the core is in reset and while the enable bit is
clear, and it follows the bit one edge late. Clearing the bit in the middle of
a report pauses the report, and setting it again continues the same report
with its next beat. ``ce_ready`` also falls whenever both input buffers hold a subband
that the covariance build has not read yet. A report's build starts only after
the previous report's iterations have ended, so ``ce_ready`` can stay low for
that whole iteration phase.

The settings of a report (S, N, K, iteration limit, tolerance, carrier index
and a pending cold start) are the register values held just after the edge
that takes its first beat. A register write lands on one ``core_clk`` edge,
described under Register port below. A write that lands on or before the first
beat's edge applies to that report, and one that lands later applies to the
next. Seen from the host, a write acknowledged before the first beat is offered
always applies to that report, and a write requested after the first beat has
been taken always applies to the next.

Register port
=============

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable, waits for ``cfg_ack``, takes ``cfg_rdata`` on a read, drops
``cfg_req`` and waits for ``cfg_ack`` to fall.

The front end takes a request at a ``cfg_clk`` edge at which ``cfg_req`` is
high, the front end is idle, and the core's acknowledge of the previous access
has fallen (as seen through its synchronizer). It stores ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` at that edge and ignores them until the next
request. The request crosses to ``core_clk`` on a two-flop synchronizer, and
the core serves it on the following edge. At that edge a write lands, a read
samples the register, and the core raises its acknowledge. The acknowledge
crosses back on a two-flop synchronizer. With the rated clocks ``cfg_ack``
rises at the third ``cfg_clk`` edge after the edge that took the request, and
``cfg_rdata`` is loaded at the same edge. The front end drops its request
toward the core at that edge too, and ``cfg_ack`` falls at the first edge at
which ``cfg_req`` is low. A host that answers at once gets one access every six
``cfg_clk`` cycles.

``cfg_rdata`` keeps its value until the next acknowledge. After a write it
repeats the data of the last read, which is unknown if no read has been made
since power-up. A request dropped before its acknowledge is still carried out,
and ``cfg_ack`` is then high for one cycle.

Addresses are byte addresses of 32-bit registers, and all 12 bits are decoded,
so an address that is not a multiple of 4 is unmapped. Reads of unmapped
addresses return 0, and writes to them or to read-only registers are ignored.
Every access is acknowledged.

Registers
=========

================= ============== ====== =========== ================================================
address           name           access reset       fields
================= ============== ====== =========== ================================================
0x000             ``ID``         RO     0x45564431  [31:0] identifier
0x004             ``CTRL``       RW     0           [0] enable, [1] cold start pending
0x008             ``CARRIER``    RW     0           [2:0] carrier index, 0 to 7
0x010             ``SUBBANDS``   RW     1           [4:0] S, 1 to 18
0x014             ``VECTORS``    RW     1           [6:0] N, 1 to 64
0x018             ``COLUMNS``    RW     1           [2:0] K, 1 to 4
0x01C             ``ITERS``      RW     1           [2:0] iteration limit, 1 to 4
0x020             ``TOLERANCE``  RW     0           [3:0] p, 0 (no early end) to 15
0x030             ``STATUS``     RO     0b101       [0] chain idle, [1] busy, [2] waiting for ``ce_first``
0x034             ``ERRORS``     RW1C   0           [0] ``LAST_EARLY``, [1] ``LAST_MISS``, [2] ``FIRST_MID``, [3] ``FIRST_MISS``
0x038             ``REPORTS``    RO     0           [7:0] reports sent since the core reset, modulo 256
================= ============== ====== =========== ================================================

Bits outside the fields read as 0. A value written to a setting is taken as a
whole unsigned 32-bit number and stored as the nearest value in the field's
range. For example, 0x20 written to ``SUBBANDS`` stores 18, 0 stores 1, and 8
written to ``CARRIER`` stores 7.

Every write to ``CTRL`` writes the enable bit from bit 0. Writing bit 1 as 1
sets a pending cold start, and writing it as 0 leaves a pending cold start as
it is, so a host that requests a cold start while the block runs writes 0x3.
The pending bit clears when a report takes it with its first beat.

The bits of ``STATUS`` mean the following.

* Chain idle is 1 when the chain holds no word (skid buffer empty and
  ``south_valid`` low), no north packet is open on either side of the chain, no
  abort is pending and the block is not sending a packet of its own. Chain
  idle follows the chain's state at the same edge.
* Busy is 1 while a report is being received, built, iterated or formatted, or
  a subband waits in an input buffer. Busy rises at the second edge after the
  edge A that takes a report's first beat. After a report it clears at the
  second edge after the report's last word has entered the south output
  register, where that word may still wait for the sink.
* Waiting for ``ce_first`` is 1 while the stager drops beats as described under
  Channel estimates, including while the enable bit is clear between reports.
  It is 0 while a report is paused. It falls at the edge after A and rises at
  the edge after the stager starts to wait.

``REPORTS`` counts a report at the edge after its last word enters the south
output register.

A write takes effect at the edge where it lands, with these consequences:

==================================== ==========================================
write                                effect
==================================== ==========================================
``CTRL`` enable                      opens or closes the ``ce_*`` port
``CTRL`` cold start                  pending until the next report takes it
                                     (see Simultaneous requests)
``CARRIER``                          the tags of the next report, and of abort
                                     words from the next edge on
``SUBBANDS`` to ``TOLERANCE``        the next report whose first beat is taken
                                     after the write
``ERRORS``                           clears the bits written as 1
==================================== ==========================================

Report chain
============

A word that is due (a waiting north word, the block's next word or an abort
word) is loaded at every edge at which the south registers are free, that is
with ``south_valid`` low or ``south_ready`` high. A north word accepted in
cycle t is thus offered on the south port in cycle t+2 when the block is not
sending a packet of its own and ``south_ready`` has been high. Words keep
their order, data and tag. ``south_valid`` stays high with its word until the
sink takes it, and the south registers change only when a new word is loaded.

``north_ready`` is high while the two-word skid buffer can take a word, so it
stays high under a sink that takes a word every cycle. When ``south_ready``
stays low, the block holds at most three words (one in the south registers and
two in the skid buffer) before ``north_ready`` falls.

The block sends its own report as one packet ending with ``last``, and starts
it only between north packets. A bit on the sending side is set when a north
word without ``last`` is sent south, and cleared when a word with ``last`` or an
abort word is sent. The block's packet may start only while the bit is clear.
Once started, it goes out without a north word in between, and north words wait
in the skid buffer meanwhile. After the block's last word, a north word that is
already waiting goes first. Otherwise the block's next packet may follow at
once.

A second bit, on the accepting side, is set when a north word without ``last``
is accepted and cleared by one with ``last``. If it is set and ``north_valid``
stays low for 512 consecutive cycles in which ``north_ready`` is high, the
block closes the packet with an abort word. A cycle with ``north_ready`` low
restarts the count, so a stalled sink never makes the block cut a packet. The
abort word goes south once the words of the open packet have left the skid
buffer and the block is not sending a packet of its own. With t the cycle of
the last accepted north word, ``north_ready`` is low from cycle t+513 through
the first cycle in which the abort word is offered (t+514 with ``south_ready``
high). A late word of the cut packet that arrives after the abort is passed on
as the start of a new packet, so the sink drops words until the next header.

Report packet
=============

Every word carries an 8-bit tag, with the carrier index in bits [7:5], zero in
bits [4:3] and the word kind in bits [2:0]. The block's own words take the
carrier index from the settings of their report. Abort words take it from
``CARRIER`` as it stands when the abort is sent.

====== ======== =============================================================
kind   name     data
====== ======== =============================================================
0      header   [15:0] length in words, header included; [20:16] S; [23:21]
                K; [31:24] sequence number; rest zero
1      result   [31:0] ``L[k]``; [36:32] exponent E; [37] degenerate; [38]
                ``SAT``; [41:40] k; [52:48] subband; rest zero
2      vector   row j of a subband as ceil(K/2) words, column 2m in [31:0] and
                column 2m+1 in [63:32] of word m, real part in the low 16 bits
                of each column, zero where the column is at or beyond K
7      abort    zero, with ``last``
====== ======== =============================================================

A packet is a header, then for each subband in order its K result words (k
from 0) followed by rows 0 to 15 of its vectors. Its length is
1 + S(K + 16 ceil(K/2)) words, so S = 2 and K = 1 give 35 words. The last word
carries ``last``. The sequence number is 0 for the first report after a core
reset and counts up by one per report, modulo 256. With ``south_ready`` high
and no north traffic the packet goes out one word a cycle, except that at
K = 1 the block leaves one idle cycle before each subband after the first.

The time from a report's last beat to its header depends on S, N, K, the
iteration limit and convergence, and is not fixed to the cycle. A testbench
checks the words, their order and the packet boundaries.

Resets
======

Each reset input is asserted asynchronously into a synchronizer of its own
clock. The domain keeps running on the first two edges of its clock after the
input falls, and its logic is reset from the third edge on. After the input
rises, the domain stays in reset through the fourth edge and runs again from
the fifth. A pulse shorter than two cycles still resets the domain for two
edges. Outside power-up the two resets are independent, and their order is
free.

Core reset alone
----------------

=========================== ==================================================
port or state               effect of ``core_rst_n``
=========================== ==================================================
``ce_ready``                low during the reset, and after it until ``CTRL``
                            enable is written 1. The stager then waits for
                            ``ce_first``.
``north_ready``             low during the reset. It rises at the first edge
                            out of reset, so the first north word can be
                            accepted at the edge after it.
``south_valid``,            low and 0 during the reset. ``south_data`` may
``south_tag``,              load the word that was due at the first edge of
``south_last``              the reset, and then keeps it.
``cfg_ack``, ``cfg_rdata``  an acknowledge that the core has raised is held
                            with its read data until the request falls. A request that reaches the
                            core during the reset waits, and is served at the
                            first edge out of reset, on top of the reset
                            values.
registers                   reset values as in the register table.
report state                every valid bit, the previous K, both iteration
                            slots and the sequence number clear, so the first
                            report after the reset starts cold with sequence
                            number 0.
=========================== ==================================================

A core reset in the middle of traffic has these outcomes:

* A report in any phase is dropped, together with the beats taken on the two
  edges after the fall.
* A packet that the block is sending is cut without ``last``. The copy below
  closes it with an abort word after its time-out.
* Up to three words of a north packet passing through are lost. The rest of
  that packet arrives later as a packet without a header.
* A write served on the two edges after the fall is overwritten by the reset,
  and a read served then returns the value from before the reset.

Register port reset alone
-------------------------

``cfg_rst_n`` resets only the front end. ``cfg_ack`` falls, ``cfg_rdata``
reads 0, and the request toward the core falls. The core keeps running, and the
registers, the ``ce_*`` port, the chain and any report in progress are
untouched.

A request that the front end had taken before its reset is carried out by the
core exactly once, because with the rated clocks the request stays up for at
least one ``cfg_clk`` cycle, which the core always sees. Its acknowledge and
read data are lost. When the reset ends, the front end takes a request again at
its first running edge, but only once the core has dropped the acknowledge of
the cut access, so that acknowledge is never taken for a new one. A host that
still holds ``cfg_req`` when the reset ends has its access carried out a second
time.

Because the front end keeps serving on the two edges after ``cfg_rst_n`` falls,
a host must hold ``cfg_rst_n`` low for at least two ``cfg_clk`` cycles. After a
shorter pulse it must wait two cycles after the release, and for ``cfg_ack`` to
be low, before it raises ``cfg_req``.

At power-up both resets are applied with both clocks running, and
``core_rst_n`` rises no earlier than the third ``cfg_clk`` edge after
``cfg_rst_n`` falls. The core's acknowledge register has no reset of its own,
and it settles only once the front end's reset has dropped the request. A core
reset released before the front end's reset has acted can let the core serve a
stale request from the front end.

Simultaneous requests
=====================

Below, W is the ``core_clk`` edge at which a register write lands and A the
edge that takes a report's first beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a write to ``ERRORS`` and an error event at the same edge
     - The event's bit is set. The write clears only bits without an event.
   * - a read and a change of the register at the same edge
     - The read returns the value from before the edge.
   * - a write of a setting and a report's first beat
     - The report gets the new value if W is at or before A, and the old
       value otherwise.
   * - a cold-start write and a report's first beat, with no cold start
       pending before
     - If W is at or before A the report starts cold and nothing stays
       pending. If W is later, the cold start stays pending for the next
       report.
   * - a cold-start write and a report's first beat, with a cold start
       already pending
     - If W is at or before A+1 the report starts cold and both commands
       are used up by it. If W is A+2 or later (including the edge at which
       the report clears the pending bit) the new command stays pending for
       the next report.
   * - a write that clears the enable bit and a beat
     - A beat at the edge after W is still taken. Between reports it is
       dropped unless it carries ``ce_first``.
   * - the block's packet ready to start and a north word, in the same cycle
     - The block's packet goes first, unless its previous packet was the last
       one sent and the north word is already in the skid buffer, in which
       case the north word goes first. A word still at the north port always
       waits.
   * - the formatter starting a report while words of the previous one are
       still queued or held in the chain
     - The new packet follows the previous one in order and never starts
       before the previous one's last word has been sent. A north word already
       waiting may go between them.
   * - an abort due while the block sends its own packet or north words wait
       in the skid buffer
     - The block's packet and the waiting words go first, then the abort.
   * - the time-out and a north word
     - They cannot meet, since a cycle with ``north_valid`` high restarts the
       count.
   * - a register request raised during a core reset
     - Served at the first edge out of reset, on top of the reset values.
   * - a core reset after the core has acknowledged an access
     - The acknowledge and the data read before the reset are kept until the
       request falls.
   * - a register port reset during an access
     - The core carries the access out once. The acknowledge is lost, and a
       request still held after the reset is carried out again.

Test ports
==========

In functional use ``scan_en`` and ``scan_mode`` are held low. In shift mode
both are high, every clock gate is open and both reset synchronizers are
bypassed, so ``core_rst_n`` and ``cfg_rst_n`` drive their domains directly and
are held high while shifting. Chains 0 to 6 hold the ``core_clk`` flip-flops
and chain 7 the ``cfg_clk`` flip-flops. The RTL ties ``scan_out`` to 0, and the
chains are stitched in the layout.
