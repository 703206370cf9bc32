==============================
Packer Interface Specification
==============================

The gather return packer takes gather returns from four pseudo-channel
controllers, places each 4-byte or 8-byte element at its position in a 64-byte
line, and sends finished lines, in the order in which they were opened, as
512-bit flits. The top level ``packer`` holds eight instances of one hardened
partition ``bank``. Bank *k* stores 8-byte word *k* of each of the 256 lines
that can be in flight, in two 128x64 register-file macros. A register ring on
its own clock carries configuration and counters through the top and every
bank.

Constants in capitals, such as QUEUE_DEPTH, come from the package
``packer_pkg``, and the testbench takes them from there.

Conventions
===========

``clk`` runs at 888.8 ps (1.125 GHz) and ``ring_clk`` at 5 ns. The two clocks
are asynchronous. A transfer on a valid/ready pair takes place in each cycle in
which both are high, and you can raise or drop valid in any cycle because no
ready depends on its valid. Cycle numbers count ``clk`` cycles. A register that
loads at the end of cycle *c* shows its new value in cycle *c*\ +1.

A rule that a run of the testbench shows names that run by its test, for
example run ``ring_reset``, and the phase that the run prints when it has
several. Tests ``errors`` and ``timeout`` are made in one run, one after the
other, and each of them starts from both resets.

Ports
=====

Top level
---------

Every output is driven straight from a register. The resets are asynchronous
at the top pins and active low.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - core clock and register ring clock
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - core reset and ring reset
   * - ``ingressN_valid``, ``ingressN_ready``
     - in, out
     - 1
     - sector handshake of port N (N = 0 to 3)
   * - ``ingressN_data``
     - in
     - 256
     - sector, 4-byte word *i* in bits 32\ *i*\ +31 to 32\ *i*
   * - ``ingressN_tag``
     - in
     - 16
     - element tag (see `Elements`_)
   * - ``open_valid``, ``open_ready``
     - in, out
     - 1
     - line-open handshake from the gather issuer
   * - ``open_line``, ``open_mask``
     - in
     - 8, 16
     - line number, and bit *h* set for each expected half *h*
   * - ``release_valid``, ``release_line``
     - out
     - 1, 8
     - the line's slot is free and the line may be opened again
   * - ``egress_valid``, ``egress_line``
     - out
     - 1, 8
     - one flit per cycle in which ``egress_valid`` is high
   * - ``egress_data``
     - out
     - 512
     - the line, bank *k*'s word in bits 64\ *k*\ +63 to 64\ *k*
   * - ``egress_credit``
     - in
     - 1
     - one flit credit returned per cycle in which it is high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 44
     - ring frame in (``ring_clk``)
   * - ``ring_in_ready``
     - out
     - 1
     - ring input may take a frame (``ring_clk``)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 44
     - ring frame out (``ring_clk``), never held back
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 53
     - scan chains (see `Scan`_)

Bank
----

Every bank input is registered next to its pin and every output comes from a
register, so each path across the boundary is one flop-to-flop hop. The bank
has no parameters, and all eight instances are the same netlist. Both resets
arrive already synchronized and are synchronous to their clocks. In the module
header the lane ports are grouped by lane: ``lane0_valid``, ``lane0_line``,
``lane0_mask``, ``lane0_data`` and ``lane0_credit``, then the same five for
lanes 1, 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - as at the top
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - resets from the top's distribution registers
   * - ``laneN_valid``
     - in
     - 1
     - an element of lane N for this bank (N = 0 to 3)
   * - ``laneN_line``
     - in
     - 8
     - line of the element
   * - ``laneN_mask``
     - in
     - 2
     - ``01`` lower half, ``10`` upper half, ``11`` both
   * - ``laneN_data``
     - in
     - 64
     - 8-byte element, or a 4-byte element in bits 31:0
   * - ``laneN_credit``
     - out
     - 1
     - one pulse per element that leaves lane N's queue
   * - ``open_valid``, ``open_line``
     - in
     - 1, 8
     - line open
   * - ``open_mask``
     - in
     - 2
     - expected halves of this bank's word
   * - ``read_valid``, ``read_line``
     - in
     - 1, 8
     - read and clear a line
   * - ``done_window``
     - out
     - 8
     - bit *k* set when line head + *k* is done in this bank
   * - ``word_valid``, ``word_data``
     - out
     - 1, 64
     - the word of the line read (``word_valid`` is checked in simulation
       and unused at the top)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 44
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 44
     - ring frame to the next node
   * - ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - the bank's scan chains

Elements
========

Each ingress transfer carries one element, described by its tag.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:8
     - line
     - line number
   * - 7
     - size
     - 1 for an 8-byte element, 0 for a 4-byte element
   * - 6:4
     - *s*
     - source offset in the sector, in 4-byte units
   * - 3:0
     - *h*
     - destination half of the line, in 4-byte units

The element goes to bank *h*\ [3:1]. An 8-byte element is taken from sector
bits 32\ *s*\ +63 to 32\ *s* and travels with lane mask ``11``. A 4-byte
element is taken from bits 32\ *s*\ +31 to 32\ *s* and travels in lane bits
31:0 with the upper bits at 0, with lane mask ``10`` when *h*\ [0] is 1 and
``01`` otherwise. The bank moves an element with mask ``10`` to bits 63:32
before it writes it, so half *h* of a line always appears in ``egress_data``
bits 32\ *h*\ +31 to 32\ *h*.

Ingress checks
--------------

The checks are made on the ingress pin register. An element that passes both
is counted in ELEMENTS.

.. list-table::
   :header-rows: 1
   :widths: 45 20 15 20

   * - Condition
     - Action
     - Counter
     - Flag
   * - Misaligned: size is 1 and *s*\ [0] or *h*\ [0] is 1
     - dropped
     - INGRESS_DROPS
     - ERRORS[0]
   * - Line not open (see below)
     - dropped
     - INGRESS_DROPS
     - ERRORS[1]

A line passes the line check when it is open at the top and has not yet been
chosen for release, or when it equals the line of the open held in the open pin
register in the same cycle and that open is for the next slot. An element can
therefore arrive in the same cycle as its line's open handshake, or in any
later cycle until the line is chosen for release. A misaligned element for a
line that is not open is counted once and flags ERRORS[0] alone.

The open lines are those from the head pointer up to the open pointer. Both
pointers are 9 bits wide, one bit more than a line number, so that 256 open
lines with none chosen are told apart from no open line, and the check compares
the line's distance from the head with the span between the pointers at the
same width. The copy of the head pointer at the ingress ports is one cycle
late, so the check also compares the line with the read register, which holds
the line chosen in the previous cycle. An element checked in any cycle after
its line's release decision is therefore dropped at ingress.

Line slots
==========

The packer holds 256 line slots, and the issuer must open lines in slot order,
modulo 256, starting at line 0 after a core reset. An open whose line equals
the next slot is accepted. It is counted in OPENS and the next slot advances.
Any other open is dropped, counted in OPEN_DROPS and flagged in ERRORS[2], and
the next slot stays where it was, so only a core reset brings an issuer that has
skipped a slot back in step. Bank *k* receives bits 2\ *k*\ +1 and 2\ *k* of
``open_mask``. A bank in which no half of the line is expected finds the line
done as soon as it is open.

Lines are released in slot order, one per cycle at most. The head line is
released when it is open at the top, every bank reports it done and an egress
credit is available, or when its timeout expires (see `Head-line timeout`_),
but never while a load is pending (see `Load points and idle`_). A line is
thus never released before its last expected half has been written, unless it
times out (run ``elements``, phase every line waits for its last element, once
for each line number after power-up). While the head
line and the lines after it are done and egress credits are available, a line
is released in every cycle (run ``workload``, phase drain, 200 lines in 200
consecutive cycles).
Each release reads the line from every bank, clears its scoreboard entries,
and sends the flit. ``release_valid`` and ``release_line`` are raised in the
same cycle as ``egress_valid`` for the same line, and the slot is free from that
cycle on. Every half that was not written, expected or not, reads as 0 in the
flit.

Ready rules
-----------

The core is *running* once it has left reset, the reset has reached every
bank, the configuration has been fetched through the ring bridge and the credit
counters have been loaded. While a load of credit limits is pending (see
`Load points and idle`_) the core is running but takes nothing in.

``ingressN_ready`` is a register. It is high in the next cycle when the core is
running, enable is 1, no load is pending, and the port's skid buffer entries in
use plus its pin register, as they will stand in the next cycle, number at most
one. A port thus takes one element per cycle for as long as lane credits for
its elements' banks are available, and the two-entry skid buffer never
overflows.

``open_ready`` is a register. It is low in reset, until the configuration has
been fetched, while enable is 0 and while a load is pending. Otherwise it is
high in the next cycle when the slots claimed at the end of the current cycle,
less a slot known to be freed in the next cycle, number at most 255. Slots
claimed are the accepted opens less the ``release_valid`` pulses, plus one
while an open waits in the open pin register. This allows one open per cycle
while slots are free. When all 256 are in use, ``open_ready`` is high in the
cycle of each ``release_valid``, so you can reopen the freed line in that same
cycle.

``ring_in_ready`` is described in `Register ring`_.

Pipelines
=========

The tables give the earliest cycles, with nothing else pending. Each row names
the registers that hold the item in that cycle. Cycle *c* is the cycle of the
ingress or open handshake.

.. list-table:: Element from ingress to line memory
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - *c*
     - ingress handshake
   * - *c*\ +1
     - ingress pin register, extraction, bank decode and checks. At the end of
       the cycle the element loads the lane register, or the skid buffer when
       the buffer is not empty or the lane credit counter for its bank is 0.
       The skid buffer's head always goes first, so the port keeps its order.
   * - *c*\ +2
     - lane register, ``laneN_valid`` at the bank inputs
   * - *c*\ +3
     - bank lane pin register, written into lane N's queue at the end of the
       cycle
   * - *c*\ +4
     - queue head, picked by the round-robin arbiter
   * - *c*\ +5
     - W2, the scoreboard check. On acceptance the written halves are set at
       the end of the cycle.
   * - *c*\ +6
     - W3, the byte-aligned write into macro ``line[7]`` at address
       ``line[6:0]`` at the end of the cycle

From the ingress handshake to W2 takes INGRESS_TO_WRITE = 5 cycles. In W2 the
bank accepts an element when the line is open in the bank, every half in its
mask is expected and none is written yet, and the read pin register does not
hold the same line. Otherwise the element is dropped and counted in the bank's
DROPS.

Queue N of a bank holds the elements of ingress port N for that bank, and the
bank's arbiter takes one queue head per cycle in round-robin order. In each
cycle in which any queue holds an element, it grants the first such queue
after the one it granted last, counting up modulo 4. The last grant is kept
through cycles in which no queue holds an element, and a core reset sets it to
queue 3, so that queue 0 goes first. Elements that reach the heads of several
queues in the same cycle thus pass W2 in this order (run ``elements``, phase
arbiter order after idle cycles).

.. list-table:: Line open
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - *c*
     - open handshake
   * - *c*\ +1
     - open pin register. An accepted open marks the line open at the top and
       loads the open broadcast register.
   * - *c*\ +2
     - ``open_valid`` at the bank inputs
   * - *c*\ +3
     - bank open pin register. The scoreboard entry is set at the end of the
       cycle (open, expected halves from the mask, no half written). At the
       top the release decision sees the line open from this cycle on.

.. list-table:: Release, from W2 of a line's last element (cycle 0)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - W2 holds the last element, written halves set at the end of the cycle
   * - 1
     - the scoreboard shows the line done in the bank
   * - 2
     - bank ``done_window`` register, at the top inputs
   * - 3
     - top window pin registers
   * - 4
     - top combined window register (the AND of the eight windows), release
       decision
   * - 5
     - top read register, ``read_valid`` at the bank inputs
   * - 6
     - R0, bank read pin register. The macro is read and the written halves
       captured, leaving out the halves of a W3 write to the same line that is
       suppressed in this cycle. At the end of the cycle the scoreboard entry
       is cleared and the bank head set to ``read_line`` + 1.
   * - 7
     - R1, read data masked by the captured halves
   * - 8
     - bank word register, ``word_valid`` at the top inputs. The flit register
       loads at the end of the cycle in which the top's read delay line
       shows the read arriving, which is the cycle of the eight
       ``word_valid``.
   * - 9
     - top flit register, ``egress_valid`` and ``release_valid``

From W2 to ``egress_valid`` takes WRITE_TO_FLIT = 9 cycles, so an element that
completes its line in an idle packer gives ``egress_valid`` 14 cycles after its
ingress handshake.

Because one flit leaves per cycle, lines that become done in the same cycle
queue behind one another in slot order. With egress credits available, the
flit of a line whose last W2 is in cycle *w* is valid in the later of cycle
*w* + WRITE_TO_FLIT and the cycle after the previous line's flit. The latency
limit of 10 cycles from the last write to the flit applies to the first term
only, that is to a line that does not wait behind an earlier line's flit. Three
lines with their last W2 in cycle *w* thus give flits in *w*\ +9, *w*\ +10 and
*w*\ +11, and eight give flits in *w*\ +9 to *w*\ +16 (run ``workload``,
phase lines done in one cycle, with 1, 2, 3, 4 and 8 lines).

From ``read_valid`` at a bank to ``word_valid`` takes
READ_TO_WORD = 3 cycles. After a release decision in cycle *t*, the read is in
flight in cycles *t*\ +1 to *t*\ +5 (READ_TO_WINDOW = 5). The bank's
``done_window`` shows the new head in *t*\ +4, the top's window pin registers
in *t*\ +5 and the combined window from *t*\ +6. The top finds the head line
in combined window bit *n*, where *n* is the number of decisions in the last
five cycles. Since *n* is at most 5, the top uses window bits 5 to 0 only. All eight banks receive the read command
through the same number of stages. ``egress_valid`` and the flit register's
load come from the last stage of the top's read delay line. ``word_valid``
drives no logic at the top. It is kept as a check output: a simulation
assertion at the top compares each of the eight ``word_valid`` inputs with the
delay line in every cycle, except while the top's core reset has not yet been
held for eight cycles and while ``scan_en`` is high, and a mismatch fails the
run. ``release_valid`` and ``release_line`` are the same registers as
``egress_valid`` and ``egress_line``.

Credits
-------

The top holds one lane credit counter of CREDIT_BITS bits for each bank and
lane, 32 in all. The default build has QUEUE_DEPTH = 7 and CREDIT_BITS = 3. A
counter is decremented when the lane register loads an element for its bank
and incremented when the bank's ``laneN_credit`` pulse has passed the top's
pin register. Both can happen in one cycle. A bank pulses ``laneN_credit`` in
the cycle after an element leaves lane N's queue.

.. list-table:: Lane credit round trip
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - *x*
     - decision to load the lane register, counter decremented
   * - *x*\ +1
     - lane register
   * - *x*\ +2
     - bank lane pin register
   * - *x*\ +3
     - queue entry, taken out at the end of the cycle when picked
   * - *x*\ +4
     - ``laneN_credit`` high
   * - *x*\ +5
     - top credit pin register, counter incremented at the end of the cycle
   * - *x*\ +6
     - the credit can be used again

The round trip R = CREDIT_ROUND_TRIP = 6, and QUEUE_DEPTH >= R is checked by
a static assertion, so one lane can feed one bank in every cycle when the
lane credit limit is at least R. The lane credit limit is QUEUE_DEPTH at most,
so the queues never overflow.

The egress credit counter is decremented by each release decision and
incremented by each cycle of ``egress_credit``, after its pin register, so a
credit at the pin in cycle *c* is counted at the end of cycle *c*\ +1. The
counter never exceeds the loaded limit. A release decision in cycle *t* gives
``egress_valid`` in *t*\ +5, and a credit returned in the same cycle as that
flit can be used in *t*\ +7. To send one flit per cycle, the egress limit must
therefore be at least 7 plus the cycles that the receiver takes from
``egress_valid`` to ``egress_credit``.

A credit that finds the counter at the loaded limit is a surplus credit, with
no flit behind it. It is ignored, and ERRORS[4] is set at the end of cycle *c*\ +1 (see `Registers
of node 0`_). The flag is sticky and changes no flit and no credit. The
cases below follow from this rule.

* While flits are out, a surplus credit cannot be told from a genuine one. It
  is counted, so the packer can send one flit more than the receiver has
  room for. A later credit then finds the counter at the limit, at the
  latest the credit of the last flit out, and is ignored and sets ERRORS[4].
  Once every flit has its credit back, the counter stands at the loaded limit
  again, and ERRORS[4] is set whenever more credits came back than flits went
  out (run ``surplus_credits``, phases surplus credit in traffic and surplus
  credit with flits held).
* A write of EGRESS_CREDITS changes nothing until the next load (see `Load
  points and idle`_). After you lower it, the credits of the flits out count
  up to the old loaded limit and set no flag. The load takes place at idle,
  with every credit back, and from then on the new limit applies (run
  ``surplus_credits``, phase egress credit limit lowered).
* A load takes place only with the counter at the loaded limit. A credit in
  the cycle of a load is therefore ignored and sets ERRORS[4], as in the
  cycles before and after it, and the counter takes the new limit (run
  ``surplus_credits``, phase surplus credit around a load).
* A core reset sets the loaded limit and the counter to 0. Until the first
  load, which comes with the configuration fetch at least ten cycles after
  the core has left reset, every credit is ignored and sets ERRORS[4] (run
  ``surplus_credits``, phase surplus credit before the first load).
* A credit that reaches the pin register while the core is in reset (see
  `Resets`_) is ignored and sets nothing, and the reset clears ERRORS[4] (run
  ``surplus_credits``, phase surplus credits during a core reset).

Head-line timeout
=================

The top counts the cycles in which the head line is open for the release
decision and not released, and restarts the count from 0 whenever the head
moves on. The count saturates at 65535. When TIMEOUT is not 0 and the count is
at least TIMEOUT, the line is released at the first cycle with an egress
credit, done or not, so a TIMEOUT lowered at run time below the current count
takes effect at once.

The count is 0 in cycle *s*, the first cycle in which the line is the head and
the release decision sees it open, and rises by one in every cycle from *s* on.
For a line opened in cycle *c*, *s* is cycle *c*\ +3 of the line open table, or
the cycle after the previous line's release decision when that comes later.
The earliest timeout decision is therefore in cycle *s* + TIMEOUT, and its flit
is valid five cycles later. With nothing else in flight and no element sent, a
line opened in cycle *c* gives ``egress_valid`` in *c*\ +9 with TIMEOUT = 1
and in *c*\ +10 with TIMEOUT = 2. A second line opened in *c*\ +1 follows in
*c*\ +11 and *c*\ +13 (run ``timeout``, phase timeout count start).

A timeout release is counted in TIMEOUTS and flagged in ERRORS[3] only when
the top does not see the line done in every bank in the decision cycle. The
top sees a line done four cycles after its last W2 (see the release table), so
for a timeout decision in cycle *t* a line whose last W2 is in *t*\ -4 is an
ordinary release, and one whose last W2 is in *t*\ -3 is counted as a
timeout, although its flit holds every half (run ``timeout``, phase line done
next to its timeout). The missing halves of a timeout release read as 0. A lost
element or a dropped open thus costs one line instead of stopping the packer.

The timeout must be longer than the longest gather return latency. Otherwise a
genuine element that is still on its way when its line times out can land in
the reopened line, in the same way as a stale duplicate (see `Protocol
limits`_).

Meeting cases
=============

The table lists every case in which two requests meet on one line, half, slot,
memory address, register, counter or credit, with its outcome and the run that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Run
   * - An element's handshake in the same cycle as its line's open handshake
     - The element is accepted. The open sets the bank's scoreboard entry at
       the end of cycle *c*\ +3, and the element's W2 is in *c*\ +5 at the
       earliest.
     - ``elements``, elements next to their open
   * - An element's handshake before its line's open handshake, or after the
       line has been chosen for release
     - Dropped at ingress (ERRORS[1]).
     - ``errors``, elements of closed lines
   * - An element for a half that is not expected, or already written (an
       8-byte element with either half written included)
     - Dropped in the bank and counted in DROPS. The line is unchanged.
     - ``errors``, duplicates and unexpected halves
   * - Two elements for the same half reach one bank
     - The first one through the arbiter is written and the other dropped as
       a duplicate. Elements that reach the queue heads in the same cycle go
       in the arbiter's order (see `Pipelines`_).
     - ``errors``, duplicates and unexpected halves. ``elements``, arbiter
       order after idle cycles
   * - Elements for both halves of one word in consecutive W2 cycles
     - Both are written.
     - ``elements``, elements next to their open
   * - A late element against a timeout release of its line (release decision
       in cycle *t*)
     - An element whose W2 cycle is *t* or earlier is in the flit. An element
       checked at ingress after *t* is dropped there (INGRESS_DROPS,
       ERRORS[1]). Any other element with its W2 cycle after *t*, and before
       the bank has seen the line opened again, is dropped in the bank and
       counted in DROPS, and its half reads as 0 in the flit. A W2 in *t*\ +1
       sets the written bit, but its W3 write meets R0 and is suppressed, and
       R0 leaves that half out of the captured halves. A W2 in *t*\ +2 meets
       R0 and is dropped, and after the clear the line is closed. Both drops
       can fall in one cycle, so DROPS can rise by 2. An element that waits in
       the packer until the line has been opened again is taken as an element
       of the new line (see `Protocol limits`_).
     - ``timeout``, late element sweep. The last sentence is shown by no run.
   * - A write and a read of one line
     - Never in the same cycle. The line memory asserts this.
     - ``timeout``, late element sweep
   * - A write and a read of two different lines in one cycle
     - Both take place, because each register file has a write port and a
       read port.
     - ``timeout``, writes against the read of a line one bit away
   * - An open and a read clear of one line
     - The clear always comes first. A slot is freed only at ``release_valid``,
       after the clear has been applied in every bank.
     - ``full``, reopen as lines are freed
   * - A line becomes done at the top in the cycle its timeout expires
     - Ordinary release, not counted as a timeout. A line seen done one
       cycle later is counted (see `Head-line timeout`_).
     - ``timeout``, line done next to its timeout, and late element 0
   * - An egress credit returned in the same cycle as a release decision
     - Both count, and the counter keeps its value.
     - ``workload``, drain
   * - A surplus egress credit, with the counter at the limit, in the same
       cycle as a release decision
     - The decision counts and the credit is ignored, so the counter falls by
       one and ERRORS[4] is set.
     - None aims at the cycle
   * - A lane credit returned in the same cycle as a load for the same bank
       and lane
     - Both count.
     - ``credits``, four ports into one bank
   * - A credit returned in the cycle of a load of the credit limits
     - A genuine credit cannot be, because a load takes place only at idle,
       when every credit has come back. A surplus egress credit in that cycle
       is ignored and sets ERRORS[4], and the counter takes the new limit.
     - ``credits``, lane credit limit (asserted). ``surplus_credits``,
       surplus credit around a load
   * - Events of several ports in one cycle
     - Each is counted, so ELEMENTS can rise by 4 in one cycle, and so can
       INGRESS_DROPS. STALL_CYCLES counts the cycle once.
     - ``credits``, four ports into one bank
   * - A ring write of a configuration register lands in the ring cycle in
       which the bridge takes the configuration
     - The bridge takes the old value, and the new one a round later (see
       `Ring and core bridge`_).
     - ``ring``, enable write in the cycle of a bridge capture
   * - A ring write of a credit limit reaches the core in the cycle of a load
     - The order is free for each limit on its own, so one load can take the
       old lane limit and the new egress limit.
     - None, the order being free
   * - Two writes of a clear reach node 0 before the bridge takes either
     - They are applied as one clear, after both writes.
     - ``ring``, two clears in one bridge round
   * - A counter clear, or a bank counter write, in the cycle of a counted
       event or error
     - The clear wins, and the event is not counted.
     - None aims at the cycle
   * - An open for a slot other than the next one
     - Dropped (ERRORS[2]). The next open is compared with the same slot.
     - ``errors``, open out of order
   * - A ring frame in flight at a ring reset
     - Lost, including a frame taken in the first three ``ring_clk`` cycles of
       the reset (see `Resets`_).
     - ``ring_reset``, ring reset at its minimum with frames streaming

Elements accepted at ingress are either written or counted in one bank's
DROPS, so once the packer has drained, ELEMENTS equals the elements written
plus the sum of the banks' DROPS.

Register ring
=============

The ring runs on ``ring_clk`` from the top's ``ring_in`` pin register through
node 0 at the top, then banks 0 to 3 and 7 to 4, and back to the top's
``ring_out`` register. Every node has a register stage, and a bank registers
the ring at its input and at its output. A frame leaves ``ring_out`` 19
``ring_clk`` cycles after its ``ring_in`` handshake, in the order in which it
entered. ``ring_out`` is never held back.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 43
     - write
     - 1 for a write, 0 for a read
   * - 42
     - taken
     - set by the node that acted on the frame
   * - 41:38
     - hop
     - node number of the target, counted down on the way
   * - 37:32
     - address
     - register address in the node
   * - 31:0
     - data
     - write data, or read data on return

.. list-table:: Ring nodes
   :header-rows: 1

   * - Node
     - 0
     - 1 to 4
     - 5 to 8
   * - Holder
     - top
     - banks 0 to 3
     - banks 7 to 4

A node that receives a valid frame with taken at 0 acts on it when hop is 0 and
otherwise passes it on with hop decremented. To act, it returns the register
value in data for a read (0 for an unknown address), or stores data into a
writable register for a write, leaving data unchanged. It sets taken in both
cases. A frame with taken at 1 passes unchanged. A frame that leaves with taken
at 0 addressed no node.

``ring_in_ready`` is a register. It is low while the top's synchronized ring
reset is asserted and for RESET_STAGES + 1 = 3 ``ring_clk`` cycles after it
ends, until the reset has reached every bank, and high otherwise.

Registers of node 0
-------------------

Bits not listed read 0. Counters are 32 bits wide and wrap. The configuration
registers take their reset values at a ring reset. ERRORS and the counters
belong to the core, are cleared by a core reset and by a counter clear, and are
read as snapshots (see `Ring and core bridge`_).

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 12 40

   * - Addr
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - MODE
     - 0
     - rw
     - 1
     - enable (while 0 the core takes no element or open)
   * -
     -
     - 1
     - write 1, reads 0
     - 0
     - clears every top counter and ERRORS once
   * - 0x01
     - LANE_CREDITS
     - 3:0
     - rw
     - QUEUE_DEPTH
     - lane credit limit. The whole field is compared: a write of 0 stores 1,
       and a write above QUEUE_DEPTH stores QUEUE_DEPTH.
   * - 0x02
     - EGRESS_CREDITS
     - 5:0
     - rw
     - 32
     - egress credit limit. A write of 0 stores 1.
   * - 0x03
     - TIMEOUT
     - 15:0
     - rw
     - 65535
     - head-line timeout in cycles, 0 to disable
   * - 0x04
     - ERRORS
     - 4:0
     - ro, sticky
     - 0
     - [0] misaligned element, [1] element for a line not open, [2] open out
       of order, [3] head-line timeout, [4] egress credit ignored at the limit
       (see `Credits`_)
   * - 0x10
     - ELEMENTS
     - 31:0
     - ro
     - 0
     - elements that passed the ingress checks
   * - 0x11
     - FLITS
     - 31:0
     - ro
     - 0
     - flits sent
   * - 0x12
     - OPENS
     - 31:0
     - ro
     - 0
     - opens accepted
   * - 0x13
     - INGRESS_DROPS
     - 31:0
     - ro
     - 0
     - elements dropped at ingress
   * - 0x14
     - OPEN_DROPS
     - 31:0
     - ro
     - 0
     - opens dropped
   * - 0x15
     - TIMEOUTS
     - 31:0
     - ro
     - 0
     - head-line timeouts
   * - 0x16
     - STALL_CYCLES
     - 31:0
     - ro
     - 0
     - cycles, with the core out of reset, in which some ``ingressN_valid`` is
       high and its ready low

Each top counter and ERRORS bits 0 to 3 take an event at the end of the
cycle after the event's cycle. For an element, an open and their drops that
is the cycle of the pin register, for a flit the cycle of ``egress_valid``,
for a timeout the cycle after the release decision, and for STALL_CYCLES the
stall cycle itself. An element handshaken in cycle *c* is therefore counted at
the end of *c*\ +2, one cycle after a surplus credit at the pin in *c* sets
ERRORS[4].

A write to a read-only address changes nothing. A write of MODE also sets
enable from bit 0, so give bit 0 the enable you want when you clear the
counters.

ERRORS[4] is new in release 1.2, which adds it as a metal-only change. In
release 1.1 and earlier the bit reads 0.

Registers of a bank node
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 12 40

   * - Addr
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - DROPS
     - 31:0
     - ro, a write clears
     - 0
     - elements dropped in the bank
   * - 0x01
     - FULL_CYCLES
     - 31:0
     - ro, a write clears
     - 0
     - cycles in which any of the four queues is full

A write with any data clears that counter once in the core. Both counters
are core state, read as snapshots and cleared by a core reset.

FULL_CYCLES reads 0 in normal operation and is kept as a safety counter. With
the lane credit limit at most QUEUE_DEPTH a queue can never fill, because the
round-robin arbiter pops every non-empty queue at least once in four cycles.

Ring and core bridge
--------------------

The top and every bank pass values between ``ring_clk`` and ``clk`` by a
four-phase handshake that the core starts. In each round the core publishes a
snapshot of its counters and error flags to the ring, and takes a copy of the
configuration and of any pending clear requests from the ring. Request and
acknowledge cross through two-flop synchronizers, and each holding register
stays stable while the other side reads it. The core's acknowledge
synchronizer resets to 1, so an acknowledge left over from before a core reset
is not taken as new, and the core starts its first round only once it has seen
the acknowledge low. On the ring side the strobe that takes the core's values
is decoded from two flops (the synchronized request and the acknowledge).

In each round the ring side takes the configuration, the pending clears and
the core's snapshot at one rising ``ring_clk`` edge, the capture edge, and
raises the acknowledge there. A counter read at node 0 shows the new snapshot
from the frame whose ``ring_in`` handshake is at the capture edge. The core
applies the configuration at the third rising ``clk`` edge after the capture
edge, once the acknowledge has passed its synchronizer, or at the fourth when
the synchronizer resolves late. A change of enable therefore moves the
readies at the fifth or sixth ``clk`` edge after the capture edge. A write
whose ``ring_in`` handshake comes two or more ``ring_clk`` cycles before a
capture edge is taken at that edge, and one a cycle later waits for the next
round (run ``ring``, phases enable write before a bridge capture and enable
write in the cycle of a bridge capture).

A counter clear sets the top counters and ERRORS to 0 at the fifth rising
``clk`` edge after the capture edge, and counts that would land at that edge
are lost. A lowered TIMEOUT can release a line from the cycle that starts at
the fourth edge. The core takes its snapshot at the third rising ``clk`` edge
after the acknowledge falls, from the counts that landed at earlier edges. The
acknowledge falls three ``ring_clk`` cycles before the capture edge that
publishes that snapshot. Each of these ``clk`` edges comes one later when the
synchronizer resolves late.

The core answers each change of the acknowledge within three ``clk`` cycles,
less than one ``ring_clk`` cycle, so at the stated clocks a round takes exactly
six ``ring_clk`` cycles (30 ns) and the capture edges are six cycles apart
(every run that probes the bridge). From this follow the bounds you can rely
on:

* A counter read returns the snapshot of the latest round, which can be up to
  nine ``ring_clk`` cycles old, except in the first round after a ring reset
  (see Resets).
* A configuration write reaches the core within two rounds.
* Each write of a clear clears the counters in the core after the write.
  Clears written before the bridge takes either are applied as one (run
  ``ring``, phase two clears in one bridge round).
* A ring read never waits for the core clock or for a core reset. During a core
  reset it returns the last snapshot (run ``ring``, phase ring during a core
  reset).

Resets
======

Both reset pins are asynchronous. The top passes each through a two-flop
synchronizer in its own clock domain and then through RESET_STAGES = 2
registers to the bank pins, where the bank registers it once more. Every flop
in the design has a synchronous reset, and only control flops are reset. The
top's flops therefore take the reset at the third rising edge of their clock
after the pin falls, or the fourth when the synchronizer resolves late, and
every bank three edges after the top. A reset ends in the same way after the
pin rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core (``clk``)
     - Ring (``ring_clk``)
   * - ``rst_n`` alone
     - Every queue is emptied and all 256 slots are freed. Scoreboards,
       pointers (the next slot and the head return to line 0), the top and
       bank counters, error flags, timers and credit counters are cleared.
       ``ingressN_ready`` and ``open_ready`` stay low until the core is
       running again, and the core then works with the configuration that
       the ring holds (run ``core_reset``).
     - Registers keep their values and frames pass. Counter reads return the
       last snapshot until the core publishes again (run ``ring``, phase ring
       during a core reset).
   * - ``ring_rst_n`` alone
     - The core goes on with its loaded configuration. The register defaults
       reach it through the bridge as a write. Enable and TIMEOUT take effect
       on arrival, and the credit limits at the next load point. With enable
       at 1 the ring reset does not lower the readies, so the core goes on
       taking transfers, in the first cycle after the reset too (run
       ``ring_reset``, phase transfers in the first cycle after a ring
       reset). A counter
       clear that the bridge took before the reset reached the top's ring
       registers is applied in the core. One that it had not taken is lost
       (run ``ring_reset``, phase ring reset across a bridge round).
     - Registers return to their reset values and frames in flight are lost.
       ``ring_in_ready`` is low until every node is out of reset. Counter
       reads return 0 until the next round of the bridge (run
       ``ring_reset``). That round can publish the snapshot that the core
       took before the reset or as it began. From the round after it, the
       bound in Ring and core bridge holds.
   * - both
     - As ``rst_n`` alone. The configuration fetch waits until the ring has
       left reset, so the core starts with the register defaults (run
       ``both_resets``).
     - As ``ring_rst_n`` alone.

No port takes a transfer while the logic behind it is in reset.
``ingressN_ready``, ``open_ready``, ``egress_valid`` and ``release_valid`` are
reset with the top's core flops, and the readies rise only once every bank is
out of reset and the core is running. ``ring_in_ready`` and ``ring_out_valid``
are reset with the top's ring registers, and ``ring_in_ready`` rises only once
every bank's ring node is out of reset. Each of them can still be high in the
cycle in which its reset pin falls and in the two cycles after it, and is low
from the third rising edge on (the fourth when the synchronizer resolves
late). A transfer taken in those cycles is lost, like every element, open,
flit and frame in flight. The testbench checks the readies and valids in every
later cycle of each reset and for the times in the table below (runs
``core_reset`` and ``ring_reset``, and every run that resets).

Note that a ring reset alone sets enable back to 1. If enable was 0, the core
sees it rise and loads the default credit limits at the next idle.

The core cannot start while the ring is held in reset, because it cannot fetch
its configuration. Once both resets have ended, ``ingressN_ready`` and
``open_ready`` rise within two rounds of the bridge.

.. list-table:: Minimum time the readies stay low after a reset
   :header-rows: 1
   :widths: 30 30 40

   * - Reset pin rises
     - Ready
     - Low for at least
   * - ``rst_n``
     - ``ingressN_ready``, ``open_ready``
     - 10 ``clk`` cycles (reset distribution and configuration fetch)
   * - ``ring_rst_n``
     - ``ring_in_ready``
     - 3 ``ring_clk`` cycles

Minimum lengths
---------------

Hold ``rst_n`` low for at least 11 ``clk`` cycles and ``ring_rst_n`` low for at
least 5 ``ring_clk`` cycles, with the clock running, because every flop resets
synchronously.

At power-up, start both clocks before either reset pin rises. Keep ``rst_n``
low until ``ring_clk`` has had three rising edges with ``ring_rst_n`` low,
because before its third edge in reset the ring side of the bridge can answer
the core's configuration fetch from its power-up state.

Each figure is what the top needs, plus one cycle, because the
synchronizer can shorten the pulse by one cycle when it resolves late at both
ends. The banks enter and leave reset three cycles after the top, so whatever a
bank sends in its last cycle before its reset reaches the top's registers
three cycles after the top's reset began, and the top must still be in reset
then.

* For ``ring_rst_n``, a frame that leaves the last bank in that cycle meets
  node 0's ``ring_out`` register one cycle later. Node 0 must be in reset for
  4 cycles, 5 at the pin. With 3 cycles the frame leaves ``ring_out`` after
  the reset.
* For ``rst_n``, the same holds for the credits and windows that the banks
  send, which needs 4 cycles at the top. With 3 cycles a credit that a bank
  returns in its last cycle is counted after the top's reset, so the lane's
  credit count exceeds its limit and the packer never becomes idle for a
  load. The words need nothing, because the flit register loads only from the
  top's read delay line, which the reset clears. The bridge needs more. Its ring side
  sees the core's request fall up to two ``ring_clk`` cycles (10 ns) after the
  reset reaches the core, and until then it can still answer the old request
  and take the core's holding register. The core loads that register and
  raises a new request at the third ``clk`` edge after its reset ends, so it
  must be in reset for 10 cycles (12 cycles of 888.8 ps exceed 10 ns), 11 at
  the pin. Even at these lengths the ring side can answer the request made
  before the reset just after the reset ends. The core then takes that answer
  as its first fetch, and the snapshot published with it is the one that the
  core held before the reset. A shorter reset can let the core load its
  holding register while the ring side reads it.

The runs apply each reset at its minimum and one cycle shorter, as a
synchronizer that resolves late makes it, in mid-traffic (run ``core_reset``,
phases core reset at its minimum in a release burst and core reset one cycle
short of its minimum, and run ``ring_reset``, phases ring reset at its minimum
with frames streaming and ring reset one cycle short of its minimum). They also start each reset at
every edge of one bridge round (run ``core_reset``, phase core reset across a
bridge round, every ``clk`` edge, and run ``ring_reset``, phase ring reset
across a bridge round, every ``ring_clk`` edge). Power-up from random flop
values is run with both clocks running from the start and both resets at
their minimum, so that at the stated clocks ``rst_n`` rises after the second
``ring_clk`` edge (run
``both_resets``), with ``rst_n`` at its minimum and ``ring_rst_n`` longer (run
``random``, seed 1), and the other way round (run ``random``, seed 2).

Load points and idle
--------------------

The lane and egress credit counters are loaded from the configured limits at a
load point only, so a write of a limit during traffic never changes credits in
flight. A load becomes pending at two load points:

* the end of a core reset, at the first configuration fetch,
* a rise of enable from 0 to 1 in the core.

The load then takes place at the first idle. The packer is idle when every lane
credit counter equals the loaded lane limit, the egress credit counter equals
the loaded egress limit, and every skid buffer and ingress pin register is
empty. Idle thus means that every lane and egress credit has come back, so no
outstanding credit is issued twice by the load. A core reset sets the loaded
limits and the counters to 0, so the first load after it finds the packer idle
at once.

While a load is pending, ``ingressN_ready`` and ``open_ready`` stay low and no
release is decided, so the egress credit counter cannot move between its idle
check and the load. The idle flags lag by a cycle, and a transfer taken as the
readies fall lags by one more, so the load takes place in the third
consecutive pending cycle at the earliest, and only in a cycle in which idle is
seen. To change a credit limit, write it while enable is 0 and then write
enable to 1.

Note that at the stated clocks the skid buffers and pin registers are always
empty when a load becomes pending, so that part of idle never decides it and no
port sequence can show it. Enable changes only once per bridge round, so it
stays 0 for at least 33 ``clk`` cycles before it can rise, while a port whose
ready has fallen empties within about 20 (two elements waiting for lane
credits of one bank at a limit of 1, each for at most R plus three arbiter
cycles). After a core reset the ports start empty.

Scan
====

Scan is mux-D with each chain in one clock domain. ``scan_in[i]`` and
``scan_out[i]`` for *i* below TOP_SCAN_CHAINS = 5 are the top's own chains.
Index TOP_SCAN_CHAINS + 6\ *k* + *j* (BANK_SCAN_CHAINS = 6) is bank *k*'s
chain *j*, wired straight to that bank's ``scan_in[j]`` and ``scan_out[j]``.
Before scan insertion the RTL ties every ``scan_out`` to 0.

``scan_en`` selects the scan path in every flop and drives the test enable of
every clock gate. It is static in both modes and is not timed as a path, so you
must keep it at 0 in functional operation, change it only while both clocks
are stopped, and shift with both clocks at 10 ns.

Protocol limits
===============

The packer relies on its neighbours for the following.

* The channel controllers return each element once. A duplicate or an
  unexpected half is dropped and counted wherever it is detected while its line
  is open.
* A stale duplicate that reaches a bank after its line has been released and
  opened again cannot be told from an element of the new line. It is written if
  its half is expected and not yet written, and the genuine element is then
  dropped as a duplicate. No generation bit guards against this, because the
  lane is fixed at 75 bits.
* After a core reset the issuer must open no line until every gather that was
  outstanding at the reset has been returned, and so dropped, since every line
  is closed, or has been cancelled in the channel controllers.
* The egress receiver is reset with ``rst_n``, returns no credit before the
  packer has left reset, returns one credit per flit, and can hold as many flits
  as the egress credit limit. A credit returned beyond that is flagged in
  ERRORS[4] (see `Credits`_).
