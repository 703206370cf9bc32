==================
Packer Design Plan
==================

The packer is built in ASAP7 at 1.125 GHz as one top level, ``packer``, holding
eight instances of one hardened bank partition, ``bank``, and 16
``fakeregfile_128x64`` register-file macros, two in each bank. Bank *k* owns
8-byte word *k* of every line, so the banks work in parallel on one line and a
finished line is read from all eight in one cycle. You will find the ports,
registers and cycle numbers in the Packer Interface Specification.

The packer must take four elements per cycle when they spread across the banks
and at least three per cycle under random bank mapping, and send one flit per
cycle. A line's flit must be valid at egress at most 10 cycles after its last
element is written.

Data flow
=========

Each of the four ingress ports registers its sector at the pin, selects the
element, decodes its bank and checks its tag. The element then waits in a
two-entry skid buffer until the top holds a credit for its bank and lane, and
leaves on lane N. A lane is broadcast to all eight banks as 74 common bits
(line, mask and data) with one valid per bank, so each bank sees a 75-bit lane.

In the bank, each lane fills its own queue. A round-robin arbiter picks one
queue head per cycle, checks it against the scoreboard (open, expected and
written halves for each of the 256 lines), aligns it and writes it into the
macro chosen by ``line[7]``. Each queue pop returns a credit to the top.

Each bank reports the done bits of its head line and the seven lines after it.
The top ANDs the eight windows, allows for the reads still in flight, and
releases the head line once it is done everywhere and an egress credit is
available. The same read command reaches every bank through the same number of
stages. Each bank reads its word, zeroes the halves not written and clears the
line. The top assembles the flit and frees the slot in the same cycle.

A register ring on ``ring_clk`` passes through the top and every bank, and a
four-phase bridge in each node moves configuration down to ``clk`` and counter
snapshots up to the ring.

Blocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Block
     - Place
     - Contents
   * - Ingress port (4)
     - top, west strip
     - pin register, element extraction, bank decode and checks, skid buffer,
       lane register
   * - Lane credits
     - top, west strip
     - 32 counters (8 banks x 4 lanes) and the credit pin registers
   * - Open path
     - top, west end of the spine
     - open pin register, slot pointer, open broadcast register
   * - Release
     - top, east strip
     - window pin registers, combined window register, head pointer, timeout, read register,
       egress credit counter
   * - Flit
     - top, east strip
     - line delay, flit register behind a clock gate whose enable is the
       line delay's last stage, release register
   * - Ring node 0 and bridge
     - top, west strip
     - ring pin and output registers, configuration registers, counter shadows
   * - Reset
     - top, south edge
     - two-flop synchronizers and two distribution registers per reset
   * - Lane input
     - bank, spine half
     - four lane pin registers and four queues
   * - Write path
     - bank, spine half
     - arbiter, W2 check, byte aligner, W3 register
   * - Scoreboard
     - bank, spine half
     - 256 entries of open, expected and written bits, head pointer, window
   * - Line memory
     - bank, outer half
     - two macros, read masking, word register
   * - Bank ring node
     - bank, outer edge
     - ring registers, DROPS and FULL_CYCLES, bridge

Floorplan
=========

::

   open, ring                                                         release
   +-------+--------------------- north strip ----------------------+-------+
   |       | bank0 R0  |  | bank1 R0  |  | bank2 R0  |  | bank3 R0  |       |
   | west  |------------------------ spine -------------------------| east  |
   | strip | bank4 MX  |  | bank5 MX  |  | bank6 MX  |  | bank7 MX  | strip |
   +-------+--------------------- south strip ----------------------+-------+
   clk at the southwest corner, resets and scan on the south edge

Banks 0 to 3 form the north row, west to east, in orientation R0, and banks 4
to 7 the south row in MX, so that every bank's spine edge faces the middle of
the die. Ingress enters on the west edge and egress leaves on the east edge.
The top routes no horizontal signal over a bank, because the banks use M1 to M6
and the top's M7 is vertical. All east-west top wiring therefore runs in the
spine and the strips, and the gaps between the banks in a row are plain
channels that hold only power and the macro halo.

Top nets that run north and south between the outer strips and the spine
cross a bank row on M7, over the bank. The global router takes no route over
a hardened block on the layer just above the block's highest obstruction, and
the bank's abstract obstructs M1 to M6. While the global router works, each
bank therefore takes a copy of its abstract without the M6 obstruction, and
the top gets that M6 box as an obstruction of its own
(``flow/scripts/packer_route_view.tcl``). The detailed router reads the bank's
own abstract, on which M7 is free. Without the copy such nets ran through the
0.5 um strips along the bank edges, up to 190 um on M2 and M3 (run 32a).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - height 216 um
     - 21 (north strip) + 76 (bank) + 22 (spine) + 76 (bank) + 21 (south
       strip)
   * - width 432 um
     - twice the height, for the 2:1 outline
   * - gaps 9.3 um
     - (432 - 26 (west strip) - 4 x 88 (banks) - 26 (east strip)) / 3, under
       the 12 um limit for plain channels
   * - die area 93,312 um2
     - of which the banks take 8 x 6,688 = 53,504 um2

These are first estimates. The first placed design set the bank outline to
84.672 x 73.44 um, which holds the bank's synthesized area at QUEUE_DEPTH 7
(3,133 um2 with its macros) at 53% of its core. The die follows from that
outline and the strip widths as 423.36 x 211.68 um, still 2:1, with the
height rounded up to a multiple of 4.32 um so that both the rows and the
bank grid fit it.

Channel widths
--------------

The widths follow from the nets that cross the busiest cut of each channel, at
18 usable tracks per um of M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Channel
     - Nets at the busiest cut
     - Width
   * - spine
     - at its west end: 4 x 74 common lane bits, 32 lane valids, 25 open
       broadcast, 9 read command, 32 credit returns, 1 reset, 395 in all
     - 395 / 18 = 21.9, so 22 um
   * - north and south strips
     - at the east end: 4 x 65 word bits, 4 x 8 window bits and one ring hop
       of 45, 337 in all
     - 337 / 18 = 18.7, so 19 um, plus 2 um for ``ring_clk``, scan and
       straps, 21 um
   * - west strip
     - about 2,200 flops of ingress logic take 12 um at half density, and at
       most 225 nets (two lanes with their valids, their credits and the ring)
       run north or south past any cut, 12.5 um
     - 24.5 um, so 26 um
   * - east strip
     - the 292 return nets of each outer strip turn toward the flit register
       along the east edge, 16 um, plus about 4 um of release and flit logic
     - 20 um, kept at 26 um for the repeaters of the read fan-out

The west end of the spine uses its tracks in full. If the first placement
shows overflow there, the spine can grow by 2 um, which makes the die 436 x 218
um with gaps of 10.7 um, still within the 12 um limit.

The ring runs east through banks 0 to 3, down the east strip, west through
banks 7 to 4 and up the west strip. A bank's ``ring_in`` and ``ring_out`` pins
sit together at the middle of its outer edge, so one netlist serves both row
directions, and one ring hop crosses any cut of an outer strip. This is what
keeps each busy east end at a single hop.

Bank
----

A bank is about 88 x 76 um at 53% starting utilization. With about 4,700 scan
flops (SDFHx1, 0.3645 um2), 15,300 other cells at an average of 0.10 um2 and
two macros of 8.36 x 33.6 um (281 um2 each), the area is

   (4,700 x 0.3645 + 15,300 x 0.10) / 0.53 + 2 x 281 = 6,681 um2,

which the 88 x 76 um outline (6,688 um2) covers.

The spine edge, the bank's south edge in its own coordinates, carries the lane,
open, read, lane credit and ``rst_n`` pins, with ``clk`` at its middle. The
outer edge carries the word, window, ring, ``ring_clk``, ``ring_rst_n`` and scan
pins. The two macros sit in the outer half, stood upright, with their M4 pin
edges facing each other across a logic channel that holds the read masking and
the W3 register. The queues and the scoreboard sit in the spine half, next to
the lane pins.

Clocking
========

This section gives the clock structure of release 1.1, which was reviewed
as design review K1 to K11, and K12 to K17 for the bank model and the
padding cell. The flow on the main branch builds it since run 22b, the
first top with it to pass sign-off (runs 20 to 22). Release 1.0 had one
flit gate drive its registers through a trunk of its own and padded the
register taps to 572 ps (runs 12 and 17). Both releases route the clock
nets on M2 to M7, wherever the global router puts them.

``clk`` enters at one pin at the southwest corner, where the die's clock spine
leaves the PHY. The first plan was a trunk of LVT BUFx12 and BUFx16 north
along the west strip on M5 and east along the spine on M6, with late branches
to the bank clock pins and to the strips.

Every flop and macro clock pin gets an insertion delay of at most 560 ps at
the slow corner, 35 ps under the 595 ps limit, with skew under 100 ps across
both levels. At each level the registers on port paths stay within 35 ps of
their mean arrival at every corner, and those on bank port paths within
20 ps of one another, which the port budgets count on. Flops and clock buffers are LVT, because an RVT tree at this span would
take about 580 ps to bank 3. SLVT is kept for timing repair, within 28% of the
cells.

The trunks are built by ``flow/scripts/packer_clock_tree.tcl`` before the
tree builder runs, and the builder makes only the leaves. For each clock the
script takes the sinks by query and sorts them into registers, clock gates and
bank clock pins. Two trunks of placed BUFx16f repeaters run from the clock
pin, north along the west strip and then east along the strips and the
spine. The express trunk, with a repeater every 100 um, reaches the bank
clock pins and the registers of any clock gate whose registers spread over
more than 150 um. The register trunk, with a repeater every 70 um, ends in a
tap for each group of registers and each local clock gate. The banks are
crossed only on M7, the one layer free over them.

The flow names M6 and M7 as the clock layers (``MIN_CLK_ROUTING_LAYER``,
which the platform's global route set-up passes to the router as the clock
layer range), and the script estimates the trunks on M6. The global router
does not hold clock nets to that range, though: in run 22b it put trunk
stages of 125 to 150 um on M4, which has 1.7 times M6's resistance, and the
leaf nets on M2 to M7. The express stage into banks 3 and 7 took 79 ps
there, banks 2 and 6 came 16 ps after the script's estimate, and banks 2, 3,
6 and 7 set the insertion delay (565.5 ps against the 560 ps aimed at).
Releases 1.1 and 1.2's base are built so, with express stages of 150 um.

The top's constraints limit every clock path to 50 ps of slew, and ``make
clock-slew`` reads it at every pin of both networks. Five measures in the
tree script and the flow keep the trunks under it:

- The express step is 100 um. A routed stage of 95 um on M6 reads 36 to 47
  ps at SS when its neighbours keep their distance.
- The global route is resistance-aware (``ENABLE_RESISTANCE_AWARE``), which
  puts the trunk nets on M6 and M7 where the clock layer range alone left
  some on M4 and M5.
- Every trunk net, root net and bank tap net carries the rule
  ``CLOCK_TRUNK_SPACING``, three times the minimum spacing on M4 to M7. In
  run 31c, without it, stages of equal length read 36 to 71 ps, because the
  slow ones ran between signal wires with six times the coupling
  capacitance. The global router may drop the rule on a net to relieve
  congestion (warning GRT-0273), which it did on the four ``ring_clk`` bank
  taps of the north and south strips in run 32.
- A trunk whose pin lies over the west bank column, as the ``ring_clk`` pin
  does, takes its column in the west strip with repeaters, since a column
  over a bank row is one hop of 95 um or more on M7.
- A bank tap hangs on the nearest node between it and the trunk's column,
  so that the node's wire runs past the tap to the next node instead of
  back from beyond it.

The tree builder stacks its levels in one spot where a tap's registers are
close together, so that one BUFx16f drives up to 16 others. After the
builder, ``packer_post_cts.tcl`` makes each such load a BUFx8 where it
drives only registers within a box of 25 um (half perimeter), which cuts the
driver's load to a third. In run 32 this applied to 110 buffers.

On run 32a's sign-off netlist and parasitics the worst pin at SS is 45.4 ps
for ``clk`` (a leaf root behind a lane clock gate) and 48.2 ps for
``ring_clk`` (the west column), with register clock pins at most 43.0 ps,
and the worst of both clocks is 43.6 ps at TT and 42.4 ps at FF.

With ``PACKER_TRUNK_RULE=1`` the script puts a non-default rule of double
width and double spacing on M2 to M7 on every net of both express and
register trunks, on the two clock roots and on each bank tap's net to its
two bank clock pins (71 nets on run 21's placement). The padding chains,
the register and gate taps' nets and the leaf nets below them keep the
default rule. The rule halves a wire's resistance on any layer that the
router takes but does not choose the layer. While it pads the taps, the
script then estimates clock wires at half of M6's resistance and at M6's
capacitance per um, on the view that the doubled spacing takes back about
what the doubled width adds; the repairs after the tree and after global
routing still estimate every clock net as a plain M6 wire, so they see the
far banks late, and the last repair on the extracted layout corrects that.
On run 22b's extracted layout, halving the trunk nets' resistance and
taking their ground capacitance up by 30% and their coupling down by 30%
brought the bank pins 25 to 47 ps earlier at SS, an estimate, not a routed
result. On run 21's placement the script then predicts a common arrival of
496.5 ps for ``clk`` and 370.9 ps for ``ring_clk`` (530.8 and 406.0 ps
without the rule). In run 24 global routing with the rule ended with no
overflow, and dropped it on four of the ``ring_clk`` bank taps, which gain
no needed margin from it, but detailed routing did not converge: the wide
wires, where they meet default-width stubs at pins and vias, break the
kit's rect-only rule (1,454 of 2,003 violations after three iterations).
The rule is therefore left off. The rule was reviewed as K18 to K33. The leaf nets
reach the flops' M1 clock pins through via stacks.

Each tap is padded in steps of about 20 ps, so that every tap lands on one
arrival at the slow corner. A padding stage drives only the next stage or
the tap's input, so it is an LVT BUFx3, which gives about the delay of a
BUFx12f for a quarter of its internal power; in run 20b the BUFx12f
padding drew 2.2 mW of the top's 19.4 mW. The delay that all register taps
need is placed once, at the root of the register trunk.

The padding rests on a model of the leaf trees and the clock gates, and
the model is off by up to 60 ps once the builder has made the leaves (run
32: the flit registers came 60 ps early, the lane skid registers up to 30
ps late). After the builder, ``packer_post_cts.tcl`` therefore times the
registers behind every register and gate tap on the placement's estimate
and moves the tap's padding by their mean arrival towards the target, in
two passes. Bank taps keep the count of the bank's view.

A bank counts as its pin arrival plus the midpoint of the clock tree paths
of its Liberty view, taken as the bank's flops see it from the top: late by
the constraints' 5% cell derate, and shifted by the pin's own slew as the
view's output arcs, indexed by clock slew, are shifted. The view gives 178
to 219 ps for ``clk`` at an ideal edge (SS); with a 25 ps pin slew the
script counts 216 ps, and flat timing of run 20b gave 202 to 237 ps, a
midpoint of 219 ps, over every sink of a bank, its register files' clock
pins included. Counted at the bare midpoint, 198 ps, the banks came
about 20 ps after the arrival aimed at, and set the insertion delay (569.4
ps against 560 ps in run 20b). For ``ring_clk`` the view gives 82 to 95 ps,
the script counts 96 ps at a 10 ps slew, and flat timing gave 98 ps.

A leaf tree under a tap is estimated from its sink count, by a model fitted
to the builder's own trees on this floorplan. The script then names the tap
nets in the builder's ``-clk_nets``.

The common arrival is set by the latest unpadded tap. In release 1.0 that
was the flit register's clock gate. Its registers lie in the north, south
and east strips, up to 590 um apart, and one gate drove them through a trunk
of its own, whose far taps came 590 ps after the clock edge, so every tap
was padded to 572 ps and the far banks' latest flops reached 594.9 ps
(run 17). A clock gate whose registers spread over more than 150 um is
therefore cloned, one copy for each express trunk node that its registers
hang on. Each copy sits at the middle of its registers, takes the same
enable, takes its test enable from the ``scan_en`` branch of its own
registers, and is tapped from the express trunk. A copy left on the
original gate's branch of ``scan_en`` saw a 1.7 ns slew there (run 20a). The flit
register's gate is the one such gate and gets eight copies. Cloning a clock
gate keeps the function, and the equivalence check proves clock gates as
enables. With the clock nets estimated on M6, the placed top of run 18
predicted a common arrival of 525 ps for ``clk`` and 399 ps for
``ring_clk``, and run 21's 530.8 and 406.0 ps.

A copy of the gate is clocked about 150 ps ahead of the common arrival (its
tap, its own delay and its leaf tree). Its enable is the last stage of the
top's read delay line, clocked at the common arrival, so the enable has
about 740 ps less 80 ps of clock-to-output, 27 ps of uncertainty, 45 ps of
derated clock spread and 40 ps of gate setup, about 550 ps, for up to 350 um
of buffered wire from the east strip to the farthest copy. Run 12 took the
enable from the AND of the eight banks' ``word_valid`` and missed setup by
127 ps at the slow corner.

The registers that capture straight from input ports, through buffers
alone, land 15 ps ahead of the common arrival at the slow corner
(``input_port_lead``), and every other register on a port path on it. A
register behind logic keeps the common arrival, because its input path has
setup but no hold to spare (``open_valid`` into the open control's claim
register missed setup by 1.3 ps with the lead in run 20a). The port delays count from the register nearest the mean
arrival of every register of the clock at the level, about 3,470 for
``clk`` at the top, and about a third of them capture from input ports, so
the mean moves about 5 ps earlier and the input registers sit about 10 ps
before it, the others about 5 ps after. All arrivals here are late arrivals,
with the 5% derate, as the flow reads the constraints. Sign-off holds the
registers on port paths within 44.4 ps of the mean at every corner, and this
release keeps them within 35 ps, which leaves room for gated groups, whose
gate delay scales less between corners than a buffer chain's. The earlier
capture lowers the hold that every input bit needs by about 7 ps at FF.

An input port's delay counts from the register nearest the mean arrival, at
the early end of its derated range, while the capturing register is taken at
the late end. At FF in release 1.0 this spread was 41 ps, to which the
uncertainty (8 ps), the register's hold time (about 5 ps) and the repair's
10 ps margin add, so each input bit needed 64 ps of path, of which its own
wire gave about 16 ps and five BUFx2 the rest (run 17). The spread shrinks
with the tree. The hold repair uses the kit's HB4xp67 delay cell in RVT,
which gives 45 ps at FF in 0.102 um2 where BUFx2 gives 17 ps in 0.073 um2,
so an input bit needs one cell. The repair keeps the flow's default buffer
limit. Detailed routing moves hold and setup by up to 15 ps from the global
routes' estimate on the ingress and bank paths, so the ECO stage repairs the
last misses on the extracted parasitics, setup to a margin of 5 ps and hold
to 8 ps, and then routes every signal net again from its guides. That route
moves setup and hold once more, by up to 32 ps on an input path into a
clock gate's enable (run 21), so a last stage mends the misses that it
leaves by threshold swaps alone: a cell on a failing path takes its own
master in another flavor, faster for setup and slower for hold, and the
driver of a net over 300 ps takes the fastest. Setup is mended to 3 ps and
hold to 10 ps, since sign-off read hold on input port paths up to 4.8 ps
under the flow's extraction (run 22). In this kit the flavors of a
cell share its size and pin shapes, so no wire changes; the stage refuses
any other swap. A route of only the changed nets, which would keep the
other wires, stopped with DRT-1231 on pins of untouched nets in every try
(runs 21 and 22).

Sign-off times each corner in a session of its own, and the constraints'
``at_mean_arrival`` then takes the register nearest that corner's mean
arrival as the budgets' reference. The flow loads the slow and fast corners
together, where the same call takes the one register nearest both means, and
up to run 27 it did so while the clock tree stage read the constraints, before
any wire estimate. Run 27's reference was a far spare flop, at the mean
without wires and 14.6 ps before the slow mean once routed, so the flow timed
the inputs about 16 ps earlier at SS than sign-off and read +15.8 ps on a path
that sign-off failed at -0.6 ps. From release 1.2 the flow's hooks define
``packer_budget_reference`` (``flow/scripts/packer_budget_reference.tcl``),
which the constraints call where it exists: it takes one register for the
inputs, no earlier than the slow mean and no later than the fast one, and one
for the outputs, the other way round, so that each budget is at least as
tight in the flow as in sign-off at the corner that decides it. The clock
tree stage calls it on the placement's wire estimate, and the ECO stage reads
the constraints again on the routed parasitics, so that its repairs see the
registers that sign-off will pick. On run 27's routed top the two registers
were within 1.4 and 2.4 ps of both means.

``ring_clk`` has its own pin on the north edge, over bank 0, and its own
trunks, which run from the pin into the west strip and from there along the
outer strips. Its bank pins hang on the express trunk and are balanced like
the taps, so that each bank's ring registers land with the top's.

Resets and scan
===============

The reset pins are on the south edge. Each reset is synchronized in its own
clock domain and reaches the banks through two registers, ``rst_n`` along the
spine and ``ring_rst_n`` along the outer strips. Every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one.

Scan is mux-D (SDFH), inserted by the project's own scripts, with each chain
in one clock domain and at most 1,200 flops. A bank has six chains, five on
``clk`` and one on ``ring_clk``. From the flop estimate below, its five ``clk``
chains hold about 830 flops each at QUEUE_DEPTH 7 and about 1,130 at 12. The
top has five chains, four on ``clk`` and one on ``ring_clk``, for its roughly
3,900 flops. That makes 5 + 8 x 6 = 53 scan ports. Clock gates are ICG cells
behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable.

Power
=====

The banks use M1 and M2 rails with M5 and M6 straps and have their supply pins
on M6. The M5 straps cross the macros' M4 supply rails. The top adds M1, M2, M5
and M6 in its strips and an M8 and M9 mesh over the whole die, joined to the
bank pins through M7.

VDD and VSS micro-bumps alternate on a 40 um grid, 11 columns by 5 rows over
the die. Each bump is modelled as a source where the M9 straps cross its 20 um
pad. The 3% static IR limit per rail is split as 2.2% at the top and 0.8% in
the bank, because the drops of the two levels add. Each macro is taken at 2.5
mW.

Port budgets
============

Every bank port is one flop-to-flop hop, with the bank's register next to its
pin. The budgets below are set at the top and apply to all eight banks, so
they must hold for the farthest placement.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Bank ports
     - Clock
     - Input delay
     - Output delay
   * - ``lane*``, ``open_*``, ``read_*``, ``rst_n``
     - ``clk``
     - 0.65 T = 578 ps
     -
   * - ``lane*_credit``, ``done_window``, ``word_*``
     - ``clk``
     -
     - 0.65 T = 578 ps
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 4
     - ``clk``
     - 0.70 T = 622 ps
     - 0.70 T = 622 ps
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns

T is the 888.8 ps period, and delays count from the clock edge at the port
registers. The minimum delays are 0, so each level meets hold on its own.
``scan_en`` is constant in each mode and set by case analysis.

In shift mode the periods are 10 ns and the budgets scale with them.

The top reads each bank through its Liberty view. In release 1.0 every check
in the view was one number for each pin, so the top's analysis ignored the
slew at the bank pin and left the 5% derates off the bank's own clock tree.
The views read hold up to 11.8 ps and setup up to 65 ps better than flat
timing, and the top padded every path behind a bank output to 25 ps of hold
to cover it. In release 1.1 the views hold setup and hold tables indexed by
the clock pin's and the data pin's slew, written from the routed bank with
its parasitics and with the derates applied inside the bank, since a check
arc is not derated at the top. Each output has a late and an early arc,
both nominal, because the top derates them as delays. The views must agree
with flat timing within 5 ps of hold and 15 ps of setup for every pin group
in all eight placements, or be pessimistic (``make view-flat``), and the top
then repairs its bank paths to the flow's own margin.

The top takes the larger share because it carries the wire. The longest top
wire runs from bank 0 or 4's window pins along the outer strip and down the
east strip to the release logic, about 470 um. A buffered M4 or M6 wire costs
about 70 ps per 100 um at the slow corner (BUFx4 driving 100 um of wire), so
the top's part of that path is about 80 ps of clock-to-output, 330 ps of wire,
27 ps of uncertainty and 20 ps of arrival spread, 457 ps. Inside the bank, a
pin buffer and the register's setup or clock-to-output take about 110 ps.
The first split was 0.60 T. On the routed top of run 12 the lane inputs of
banks 3 and 7, the farthest from the west strip, took 561 ps outside the
bank, because the lane registers' fan-out adds logic ahead of the wire, while
the bank's own run 10 left 95 ps of its 355 ps unused on the same inputs. The
split is therefore 0.65 T, which leaves the bank 311 ps, about three times
what it needs.

A scan port meets only the first or last flop of a chain inside the bank,
but on the top's side it can start at the top's scan input port, whose own
budget is 400 ps in functional mode, or at another bank's chain. Run 12 gave
up to 587 ps outside against the first split of 0.50 T, and the bank's side
left 244 ps unused. The scan ports of the ``clk`` chains therefore give the
top 0.70 T.

An input port drives its loads through one port buffer, and the hold repair
puts its delay cells on the port net, ahead of that buffer, whenever one
load misses hold. In release 1.1 that delayed the enable of lane 0's sector
clock gate by 186 ps of hold cells that only the valid's pin register
needed, and the gate is clocked about 170 ps before the registers, so the
top's worst setup path at SS (+6.6 ps) ran from ``ingress0_valid`` into that
enable. Before the first repair after the clock tree,
``flow/scripts/packer_port_split.tcl`` gives each such port buffer a twin
on the port net, which takes the loads whose logic reaches a clock gate's
enable within four gates. The repair moves only the loads that miss hold
behind a new delay cell, so the registers' delay never sits ahead of the
enable, which gets a delay of its own only if it misses hold itself. Two
rules by hold slack were tried first and failed. A twin for loads with
under 80 ps of setup slack and 60 ps of hold slack split only
``open_valid`` on the first placement of release 1.2. A twin for loads with
60 ps of hold slack left the enable of ``ingress0_valid`` (36 ps) with the
pin register (16 ps). On that placement the rule by enables splits the four
``ingress*_valid`` buffers, and its first version also split the
``ring_clk`` root buffer, since a clock port's net is a signal net in the
database, so clock ports are now left out.

Run 27 showed the same fault on a path that the rule by enables leaves:
``ingress1_valid`` reaches ``u_status_counters/stall_seen`` through four
cells, and sat behind an HB4xp67 and a BUFx4 (187 ps) that lane 1's pin
register, one AND gate behind the port buffer, needed; sign-off read -0.6 ps
there at SS. So the twin also takes each load whose every register and clock
gate lies at least three cells from the port buffer within the four gates
looked at: its own cells give it most of the hold delay that a pin register
needs. A load that reaches an output, a bank pin or more gates stays. A dry
run of the script on run 27's placed database moves one load more on each of
the four ``ingress*_valid`` buffers (on ``ingress1_valid`` the one toward
``stall_seen``, four cells on) and a second one on ``ingress2_valid``, and
splits no other port.

Release 1.2 asks for setup of at least +10 ps at SS in the top's sign-off,
and hold of at least +5 ps at FF at both levels and flat. Release 1.1's next
worst setup paths, after the enable, were at +10.3 to +15.6 ps (lane 3's
tag register into its skid buffer), so the ECO stage repairs setup to 15 ps
on its extraction and the threshold swaps after it to 13 ps. Sign-off read
hold 3.4 ps under the flow on a flit register's scan path (run 27: +4.6 ps
at FF against +8.0 ps), so from run 28 both stages repair hold to 12 ps.
A driver that the ECO sizes up has its net routed again, and two such nets
across a bank row came back longer in run 27 (354 and 321 ps of slew in
sign-off, over its 320 ps), so from run 28 each sized driver's net that
crosses a bank row is split there like the nets that stay over the limit.
A split puts only the loads beyond the row behind its two buffers, and it
also takes nets that run in a channel between two banks and nets driven by
an input port. The router gives a split's crossing piece, a short two-pin
net, the lowest layers it can, and where the strip beside the bank is full
it goes round to the next one (run 28: 245 um for a 76 um crossing, 438 ps).
Sign-off reads the same slews as the flow, so the ECO acts only on pins over
300 ps and leaves the rest of the routed wires alone. The hold repair is kept
off a split port's net and crossing, where a delay cell would drive the
split buffer's large input.

Sign-off times the top against the bank's views, which hold the bank's real
port delays, so it passes a top whose share of a bank path is over the late
figure or under the early one, as long as the bank's own part is short
enough. ``make budget-check`` reads each share in flat timing instead. An
early figure of 0 means that the top must meet hold on its own from the
clock edge at the bank's port register, so a top register clocked later
than that register needs as much delay on its side: on the flit registers,
which the express trunk clocks up to 80 ps after the banks' word
registers, the top's share fell to -16 ps at SS (run 33). The late misses
were on the far banks' ``read_line`` and ``lane`` inputs behind chains of
small placement buffers.

The ECO stage therefore mends the budgets first. ``make`` runs the budget
check on the flat routed base, with the flow's own parasitics, in func and
shift mode at SS and FF, and the check writes each pin that misses with the
top endpoint and the top cells of its worst path
(``flow/scripts/packer_budget_misses.sh``). The ECO
(``flow/scripts/packer_eco_budget.tcl``) puts a delay cell at the data pin
of each top register behind an early miss: the smallest of HB1xp67 to
HB4xp67 whose gain, measured on the path itself at each corner that missed,
covers the miss and 5 ps, as long as the register keeps 15 ps of setup. On
a late miss it sizes up or speeds up the top cells of the share, nearest the
bank pin first, keeping each change that shortens the path and leaves hold
through the cell and setup through its driver above their margins, until
the path has gained the miss and 5 ps. The step runs before the ECO's
timing repair, which then sees what it added. It mends only pins that miss
on the flow's parasitics: a pin that passes there by less than the two
extractions differ is left, and in run 34 two such pins read +0.1 and +0.5
ps in sign-off's.

Latency
=======

Of the 10 cycles allowed from the last element's write to the flit, the
pipeline uses 9, one register per step: the scoreboard write, the bank window,
the top's window pin register, the combined window register, the release
decision, the bank's read pin register, the macro read, the word register and
the flit register. The combined window register was added after the first
routed top, whose release decision (the AND of eight windows from both bank
rows, the head selection and the head pointer update) missed setup by 42 ps at
the slow corner. It adds one cycle to the read round trip as the top counts
it, so the top tracks the decisions of the last five cycles
(READ_TO_WINDOW = 5) and reads window bits 5 to 0. One cycle is left for a
repeater stage. Each such stage changes a package constant and the release
model. A stage on the word return path must also lengthen the top's read
delay line, whose last stage loads the flit register. The ``word_valid``
assertion compares the delay line with the bank outputs, not with the words
at the flit register, so it would not see a missing stage. The flit data
compare of run ``workload`` would.

Spare cells
===========

Both levels carry spare cells from release 1.2 on, so that a late change can
be made in the metal layers alone. A spare group is a small set of unused
gates and scan flops with their inputs tied low, placed beside the logic that
it is likely to serve. The count at each level is about 2% of its placed
cells, tie cells included, and 1.7% without them.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Level
     - Groups
     - Cells each
     - Spare cells
     - Placed cells of release 1.1
   * - bank
     - 17
     - 29
     - 493 (2.0%)
     - 24,773
   * - top
     - 30
     - 15
     - 450 (2.0%)
     - 22,799

The mix is taken from the kinds of cell that make up most of each level's
own logic without its repair buffers: scan flops, inverters, NAND2 and NOR2,
AOI21 and OAI21, AO21 and OA21, and OA211 in the bank. Wider gates such as
OR3 and OR5 are left out, because two small spares build one. ASAP7 has no
2:1 mux cell, so an AO22 with an inverter stands in for one. A late change
is most often a new register with a little logic, or a term added to an
existing one, so a group carries 4 or 2 flops, fewer than the logic's
share. Gates are RVT, as most of the logic
is, and flops are LVT SDFHx1, as every flop is. A spare cell can't change its
threshold in a metal-only change, so a late path that needs speed takes a
spare buffer rather than a faster gate.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 20 20

   * - Cell
     - Bank
     - Top
   * - SDFHx1 (LVT scan flop)
     - 4
     - 2
   * - INVx2
     - 3
     - 2
   * - BUFx4
     - 2
     - 1
   * - NAND2x1
     - 3
     - 2
   * - NOR2x1, AOI21x1, OAI21x1, AO21x1, OA21x2, AO22x1
     - 2 each
     - 1 each
   * - OA211x2
     - 1
     -
   * - TIELOx1
     - 4
     - 2

The top's groups are half the bank's, and there are more of them, because
the top's logic lies along some 1,700 um of strips where the bank's lies in
one 84 x 73 um block.

Groups are placed by ``flow/scripts/spare_cells.tcl``, with each level's own
list in ``bank_spares.tcl`` and ``packer_spares.tcl``. A group goes first
beside each unit of the data flow, at the unit's register nearest to the
centroid of its registers. The remaining groups go one at a time where the
logic is farthest from any group. This greedy choice keeps the greatest
distance from a logic cell to its nearest group small, though not always the
least that the count allows. The script prints that distance, and ``make
spare-report`` measures it on the final layouts.

.. list-table:: Groups placed by the data flow
   :header-rows: 1
   :widths: 14 60 26

   * - Level
     - Beside
     - Groups at the farthest logic
   * - bank
     - each of the four lane queues, the aligner (write path), the
       scoreboard, the read path and the ring node
     - 9
   * - top
     - each of the four ingress ports in the west strip, the lane credits
       in the spine, line open, release, the flit register at the east end,
       the status counters, the ring bridge and node 0
     - 19

On release 1.1's top placement the 30 groups leave no logic cell more than
53 um (Manhattan) from a group, 19 um on average, and the far groups land in
the spine, the outer strips and the east strip. In the bank, the 17 groups
leave no logic cell more than 22 um from a group, 10 um on average, after the
full global placement. At the top, the groups are made
after global placement, before the scan chains are stitched. In the bank
they are made after the placement without pins, where the chains are
stitched, and are moved to the points of the full global placement before
detailed placement, because the first placement does not yet see the pins.

Each gate input is tied to a TIELOx1 cell of its group, at most 16 loads a
tie cell, and each gate output is left open. A spare flop takes D from a tie
cell, ``scan_en`` on SE and its clock pin on ``clk``. The groups beside the
bank's ring node and the top's ring bridge and node 0 have half their flops
on ``ring_clk`` instead: two in the bank and two at the top. Spare gates,
tie cells and tie nets are marked dont_touch in the database, which every
later stage reads, so the resizer's design and timing repair, buffer
removal, the port split and the ECOs' threshold swaps leave them alone. The
global connection skips dont_touch cells, so the script connects their
supply pins first and stops if one is left open. The flops are not marked,
because the tree builder stops on a dont_touch sink. Their only timing path
is the scan shift path, so a repair can pad hold at their scan input, or
resize them or change their flavor, which does not matter to their later
use.

Spare flops are scan flops on the chains of their own clock, stitched in
place order like every other flop, so a flop taken into use stays on its
chain and full scan holds. The chain checks of ``make bank-check`` and
``packer-check`` and the scan shift simulations count and shift every flop
on a chain, spares included. The spare flops add 66 ``clk`` and 2
``ring_clk`` sinks in each bank (about 1.5% of its flops) and 58 and 2 at the
top. They join the nearest leaf clusters and taps, so insertion delay and
skew move by the leaf buffers' spread alone, which the flat insertion figures
of the first routed top show. Only the spare flops draw dynamic power, at
their clock pins and at their scan inputs, which the chain drives from the
flop before. At about 1.5 uW a flop at TT (the clock pin's energy from the
LVT Liberty at 1.125 GHz), the 586 ``clk`` spare flops of the die take about
0.9 mW, 0.4% of release 1.1's 231 mW.

Late changes
============

A functional change after the base layers are fixed is made as a metal-only
ECO on the routed top. The base layers are every GDS layer below M1 (wells,
fins, gate, active, the implant and threshold layers, local interconnect and
V0) and the cells' own M1. M1 changes only where the router lands a via on a
pin. No cell is added, removed, moved, resized or given another threshold.
Only wires and vias change, and spare cells are taken into use by rewiring
their pins from the tie nets.

You derive the patch as follows. The changed RTL is synthesized by the top's
own synthesis, and its registers are matched by name with the base netlist,
which synthesis keeps. The new registers and those whose next-state logic
changed define the patch. Whole fan-in cones would rebuild logic that the
base already has (a 6-bit compare, a 9-way read mux), which would take more
spares than a group holds, so the patch is the difference at nets that both
netlists share: a register output, an enable, a decoded address, or the
output of the base's own gate for a term of the new logic. These nets are
found by the names of the registers around them, and the new logic between
them and the changed registers is mapped by hand onto spare cells of the
nearest groups. The map is a readable script that connects each spare pin
to a found net, checked against the resynthesized netlist by the sign-off
equivalence check, which compares the two register by register. It clears
dont_touch on each spare that it takes and on that spare's tie net, rewires
them, and marks the spares dont_touch again, so that no later repair of the
ECO resizes them.

The first change, ERRORS[4] (Interface specification, Registers of node 0),
maps on release 1.1's netlist as follows, which sets the count of nets that
its route may touch. The base nets were found in that netlist by the
registers around them, and ``credit_accept`` by simulating the release
logic on random values of its registers and ports (``scripts/equal_net.py``),
since synthesis merged it into the counter's update.

.. list-table:: ERRORS[4] on spare cells
   :header-rows: 1
   :widths: 34 36 30

   * - New logic
     - Spare cells
     - Base nets that it reads
   * - sticky flag on ``clk``, set when ``credit_pin`` is high and
       ``credit_accept`` low, cleared by reset or counter clear
     - SDFHx1, OA21, NOR2, INV, beside the status counters, and a BUFx4 of
       the open group, 30 um from ``credit_pin``, that drives the 130 um
       branch to them
     - ``credit_pin``'s QN, the OA31 output that equals ``credit_accept``
       (``u_release_control/_0417_``), the status counters' reset-or-clear
       NAND2 (``u_status_counters/_0696_``)
   * - holding bit on ``clk``, loaded with the bridge's request
     - SDFHx1, AO22, 2 INV, beside the ring bridge
     - the holding registers' keep term (the NAND2 of the request and the
       synchronized acknowledge)
   * - snapshot bit on ``ring_clk``, loaded with ``up_strobe``, cleared by
       the ring reset
     - SDFHx1 (``ring_clk``), AOI21, OA21, beside the ring bridge, and an
       INV beside node 0
     - the inverted strobe and the buffered ring reset that bit 0 uses
   * - ERRORS[4] in the read data of node 0
     - NAND2 and NOR2 for the snapshot under the read of ERRORS, and AO21
       ahead of the OA21 that drives the data register's D pin, beside
       node 0
     - the two address terms under which bits 0 to 3 of ERRORS are read,
       the old input of the OA21 ahead of ``node_data[4]``

That is 16 spare cells in four groups, with 3 flops of which one is on
``ring_clk``, and 32 nets whose pins change, tie nets included
(``flow/scripts/packer_eco_errors4.tcl`` on run 28e's final top). The
longest new wires run from the release logic to the status counters. Without
the buffer, the branch from ``credit_pin``'s QN took that net's loads to 416
ps of slew at SS, over the 320 ps limit (run 29a).

The map runs with incremental global routing already open, so that the
global router sees each new net as it is created and gives it guides. Nets
created before ``global_route -start_incremental`` got no guides, and the
detailed router left all 12 of them without wires (run 29a). The routing
step now stops on any net of two or more pins that has no wire.

The ECO then routes only the nets whose pins changed, with the other wires
kept, by the timing ECO's routing step (``flow/scripts/packer_eco_route.tcl``,
run 26). That step also routes again the few kept nets whose wire ends on
their own pin exactly at a gcell line, which stopped release 1.1's
incremental routes with DRT-1231. The detailed router computes every pin's
access again and routes again each kept net whose access point moved, most
of them clock nets far from the change. So the ERRORS[4] route saves every
wire before it routes, and afterwards gives each such net its saved wire
back, unless that wire lies within 1 um of new wiring, which is tested again
until no net is added (``flow/scripts/packer_eco_keep.tcl``). In run 35 the
router took up 147 kept nets, and 133 got their wires back. The result is timed at
the sign-off corners, and any miss is mended with metal and spare cells alone:
a spare buffer on a long wire, or another spare gate nearer its loads. Its
sign-off configuration freezes the base's final database (``base_layers``,
``placement``, ``clock_tree``, ``pins`` and ``outline``). No cell changes
place or master, so nothing is listed under ``except``, and the spare cells
taken into use are listed in the run record. A goal bounds the nets routed
again at 80, the patch's 32 with room for the router's, so that an ECO that
routes everything again fails. The holding bit crosses to ``ring_clk`` like
the bridge's own holding registers and is listed with their scheme.

The functional change travels as a patch in ``eco/``, which ``make``
applies to a copy of ``rtl/`` and ``tb/`` in the build folder. The
repository's ``rtl/`` and ``tb/`` stay the base design, so a clean checkout
rebuilds the base layout from its own sources, with no repository history,
and the ECO's synthesis, bench and sign-off read the patched copy, which is
also the release's RTL for hand-off (``make eco-sources`` writes it to
``build/eco/src``). The base commit is the commit at which the base layout
was signed off.

The bank's spares are held for a later bank change. No bank ECO flow exists
yet: a change there gives one new bank layout for all eight placements, new
timing views and a new flat timing, which this plan does not cover.


Sizing
======

QUEUE_DEPTH is 7, and you can set it from 6 to 12. The credit round trip R is
6 cycles, so a depth of 6 is the least at which one lane can feed one bank in
every cycle. The plan first took a depth of 8. The first synthesis of the bank
gave 20,932 cells at depth 8 and 19,222 at depth 7, so the depth was set to 7,
which is nearer the estimate of 20,000 cells and still at least R. At 12 the
bank's scan chains still stay under 1,200 flops.

The throughput model of the ingress credit loop gives, at depth 7, 4,000
elements per 1,000 cycles for spread traffic and 3,999.8 for random bank
mapping, against the 4,000 and 3,000 required. The model has no egress
backpressure, so these figures are an upper bound.

.. list-table:: Flops per bank at QUEUE_DEPTH 7
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Flops
   * - scoreboard, 256 x 5
     - 1,280
   * - queues, 4 x 7 x 74, and pointers
     - 2,108
   * - lane, open and read pin registers
     - 320
   * - W2, W3, word and read registers
     - 285
   * - head, window, credit and arbiter registers
     - 22
   * - counters, bridge holding registers and ring shadows
     - 198
   * - ring input and output registers
     - 90
   * - reset pin registers
     - 2
   * - total
     - 4,305

At depth 8 the same list gives 4,605 flops, and the first synthesis of the
bank gave 4,549. The outline carries 4,700 scan flops per bank, which leaves
room for control flops that the list misses.

.. list-table:: Cell estimates and first synthesis
   :header-rows: 1
   :widths: 28 14 16 14 28

   * - Level
     - Flops
     - Other cells
     - Cells
     - First synthesis, cells
   * - bank
     - 4,700
     - 15,300
     - 20,000
     - 19,222
   * - top
     - 3,900
     - 12,100
     - 16,000
     - 16,101 with the banks as black boxes, of which 3,903 flops
   * - die (8 banks and top)
     -
     -
     - 176,000
     - 169,877

The top's flops are mostly the four ingress pin registers (1,092), the skid
buffers and lane registers (944) and the flit register (521).

Figures that rest on the abstract ``fakeregfile_128x64`` model (macro timing,
clock arrival at the macro pins, macro power and IR drop) are estimates.
