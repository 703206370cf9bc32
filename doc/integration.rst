=================
Integration Notes
=================

The packer is handed over as one hardened top level, ``packer``, that contains
eight placed instances of the hardened partition ``bank`` and 16
``fakeregfile_128x64`` macros. You integrate ``packer`` as a single block, and
the bank views are included so that you can run flat timing and physical checks
across both levels. Port behaviour and register map are given in the Packer
Interface Specification, and the floorplan, clocking and budgets in the Packer
Design Plan.

Views
=====

``make views`` gathers the hand-off views of both levels into
``build/views/bank`` and ``build/views/packer``. It reads only what the flow
and the two sign-off runs have built, and ``make signoff`` runs it after both
sign-off runs. You can run it again on its own once those results exist.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - View
     - ``build/views/bank``
     - ``build/views/packer``
     - Made by
   * - GDS
     - ``bank.gds``
     - ``packer.gds``, with the eight banks merged in
     - ``make bank-final`` and ``make packer-final``, copied by ``make views``
   * - LEF
     - ``bank.lef``
     - ``packer.lef``
     - ``make bank-abstract`` for the bank, ``write_abstract_lef`` in
       ``make views`` for the top
   * - Liberty
     - ``bank_SS.lib``, ``bank_TT.lib``, ``bank_FF.lib``
     - ``packer_SS.lib``, ``packer_TT.lib``, ``packer_FF.lib``
     - ``make bank-abstract`` for the bank, ``write_timing_model`` in
       ``make views`` for the top, one session for each corner
   * - netlist
     - ``bank.v``
     - ``packer.v``
     - ``make signoff-bank`` and ``make signoff-packer``, copied by
       ``make views``
   * - SPEF
     - ``bank_SS.spef``, ``bank_TT.spef``, ``bank_FF.spef``
     - ``packer_SS.spef``, ``packer_TT.spef``, ``packer_FF.spef``
     - ``make signoff-bank`` and ``make signoff-packer``, copied by
       ``make views``
   * - SDC
     - ``bank_func.sdc``, ``bank_shift.sdc``
     - ``packer_func.sdc``, ``packer_shift.sdc``
     - ``make views``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The GDS holds every register-file macro as an empty cell of its outline,
because the kit has no layout for the abstract macro.

Both Liberty views are timing models of the final layout with its extracted
parasitics. They are written from the flow's own constraints, which leave
``scan_en`` free, so they carry the functional and the scan arcs. The clock
drivers are left out of those constraints, and each clock pin carries the
level's clock tree as its clock tree path. The netlists are gate-level
Verilog with scan inserted, without taps, fill and decaps. ``packer.v``
instantiates ``bank`` eight times, so link it with ``bank.v`` for flat work or
with a bank Liberty view otherwise.

The top's SPEF covers the top's nets only. For flat timing, read the bank's
SPEF once for each instance with ``read_spef -path bank0`` to ``bank7``. The
kit has one extraction model, so the three corner files of a level hold the
same parasitics.

The SDC files are written by the timer from the mode constraints on the final
netlist, with clocks propagated, in ps. Each port budget counts from the
register nearest the mean clock arrival at the slow corner, which the files
name with ``-reference_pin``.

The first placed design gives a bank outline of 84.672 x 73.44 um and a die
of 423.36 x 211.68 um (Packer Design Plan, section Floorplan). The LEF of each
release carries the outline in force.

Pins
====

All top-level pins sit on the die edges, on M4 on the east and west edges and
on M5 on the north and south edges. Each interface was given a region of an
edge, as the table shows, and the pin placer orders the pins inside a region
by the cells they connect. The bits of a bus are therefore not in index order,
and pins of different buses of one region can alternate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Interfaces
   * - west
     - ``ingress0`` to ``ingress3`` from north to south, each in its own
       quarter of the edge
   * - north, west end
     - ``open_*``, ``ring_in_*``, ``ring_out_*`` and ``ring_clk``, within
       28.7 to 40.0 um
   * - north, east end
     - ``release_valid`` and ``release_line``
   * - east
     - ``egress_data[0:255]`` (banks 0 to 3) on the north half, then
       ``egress_valid``, ``egress_line`` and ``egress_credit`` at the middle,
       then ``egress_data[256:511]`` (banks 4 to 7) on the south half
   * - south
     - ``clk`` at the southwest corner (x = 6.0 um), then ``rst_n``,
       ``ring_rst_n``, ``scan_en`` and the top's scan chains 0 to 4 within 12
       to 30 um, then the scan chains of each bank column under that column

The Pin Order document lists every bus on each edge of the top and of the
bank, with its span and layer, and ``make pin-order`` generates it again from
the final databases. The LEF is the binding copy of every pin shape and
position.

Clocks and resets
=================

Drive ``clk`` at 888.8 ps into its pin at the southwest corner, where the die's
clock spine leaves the PHY, and ``ring_clk`` at 5 ns into its pin on the north
edge (x = 33.5 um). The two are asynchronous, and every crossing between them
is synchronized inside the packer. In scan shift both clocks run at 10 ns with
``scan_en`` at 1. The block is closed with 27 ps of setup and 8 ps of hold
uncertainty.

At the southwest corner you must match three things. The constraints drive
``clk`` from a BUFx8 (RVT), so your driver must be at least as strong. The
top's port budgets count from the register nearest the mean clock arrival of
the top's registers, which run 23's sign-off puts 492.0 ps after the edge at
the pin at the slow corner (520.5 ps in release 1.0). Your registers on the packer's ports must be
clocked at that arrival, or you must take the difference out of the port
budgets. Balance your tree to the ``clk`` and ``ring_clk`` pins only, with the
packer's own insertion delay taken from this section.

The insertion delay and skew below come from the flat routed design of run 23,
release 1.1 (both levels' sign-off netlists and extracted parasitics, latest
rising edge at every flop and register-file clock pin, ``make
clock-insertion``). The limits are 595 ps of insertion and 100 ps of skew
across both levels, and every figure meets them. The ``clk`` insertion at SS
is 29.5 ps inside its limit, at bank 6.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 22 28

   * - Clock, corner
     - All sinks
     - Skew
     - Top registers
     - Bank registers
   * - ``clk``, SS
     - 502.4 to 565.5 ps
     - 63.2 ps
     - 502.4 to 556.0 ps
     - 519.8 to 565.5 ps, banks 2 and 6 latest
   * - ``clk``, TT
     - 377.0 to 434.3 ps
     - 57.3 ps
     - 377.0 to 415.0 ps
     - 393.0 to 434.3 ps, banks 2 and 6 latest
   * - ``clk``, FF
     - 299.3 to 361.8 ps
     - 62.5 ps
     - 299.3 to 349.7 ps
     - 320.3 to 361.8 ps, banks 3 and 7 latest
   * - ``ring_clk``, SS
     - 392.6 to 440.5 ps
     - 47.8 ps
     - 392.6 to 440.5 ps
     - 402.4 to 438.2 ps, bank 5 latest
   * - ``ring_clk``, TT
     - 284.4 to 338.9 ps
     - 54.5 ps
     - 284.4 to 334.3 ps
     - 300.1 to 338.9 ps, bank 5 latest
   * - ``ring_clk``, FF
     - 224.2 to 281.5 ps
     - 57.3 ps
     - 224.2 to 274.1 ps
     - 238.1 to 281.5 ps, bank 5 latest

Each bank clock pin carries the bank's own tree as the clock tree path of the
bank's Liberty views of run 23 (``bank_slow.lib``, ``bank_typ.lib`` and
``bank_fast.lib`` from ``make bank-abstract``), which equal release 1.0's
there, since the bank's layout is the same. The figures are the rising
edges of the minimum and maximum clock tree paths.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``clk``
     - ``ring_clk``
   * - ``bank_slow.lib`` (SS)
     - 178.1 to 218.8 ps
     - 82.4 to 94.6 ps
   * - ``bank_typ.lib`` (TT)
     - 131.7 to 161.4 ps
     - 61.5 to 70.8 ps
   * - ``bank_fast.lib`` (FF)
     - 105.3 to 128.5 ps
     - 49.8 to 57.6 ps

The registers on the port paths of each level should share one arrival within
20 ps at every corner (Packer Design Plan, section Clocking). The bank's
sign-off of run 23 measured 12.2 ps on ``clk`` at SS. The top's sign-off of
run 23 measured 24.9 ps on ``clk`` at SS and 17.7 ps at TT, at a lane's
valid input register, and 27.5 ps at FF, at a flit data register, against
sign-off's limit of 44.4 ps (release 1.0: 24.2, 37.6 and 43.9 ps). On
``ring_clk`` it measured at most 35.5 ps, at the ring output register,
against a limit of 250 ps.

Every clock figure in this section is an estimate, because the register-file
clock pins are timed by the abstract macro model (typical timing only,
derated 10% each way) and count as sinks of both trees.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and may be driven
from any source. Hold each low, with its clock running, at least as long as
the interface specification requires (section Resets). After each reset the
readies stay low for the minimum time given in that section, so neighbours
must wait for them rather than count cycles. The core cannot start while
``ring_rst_n`` is held low, because it fetches its configuration through the
ring.

At power-up, start both clocks before either reset pin rises, and hold
``rst_n`` low until ``ring_clk`` has had three rising edges with
``ring_rst_n`` low. Before that third edge the ring side of the bridge can
answer the core's configuration fetch from its power-up state, and the core
would then run with the credit limits that the ring side's flops held at
power-up.

Power
=====

VDD and VSS micro-bumps alternate on a 40 um grid over the whole die, each with
a 20 um pad, and connect to the packer's M8 and M9 mesh. The packer takes the
whole 3% static IR limit per rail between its bumps and its cells, 2.2% at the
top and 0.8% in the banks, so hold the bumps at the nominal supply and budget
any drop ahead of them outside the packer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Top, from the bumps (run 23)
     - Bank (run 23)
     - Sum, against 3%
   * - VDD
     - 1.58%
     - 0.67%
     - 2.25%
   * - VSS
     - 1.70%
     - 0.67%
     - 2.37%

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Level
     - Power, workload, TT
     - Run
   * - each bank
     - 26.7 mW
     - run 23, the bank on its own
   * - top level without the banks
     - 17.8 mW
     - run 23 (release 1.0: 20.6 mW)
   * - packer with its eight banks
     - 231.1 mW
     - run 23, the top's sign-off, which counts each bank at 26.7 mW

The packer's figure counts every bank with the bank's own 26.7 mW, so the power
of each bank at its placement in the top's workload is not measured. All
power and IR figures are estimates, because each register-file macro is taken
at 2.5 mW from the abstract model, which has no layout.

Port budgets
============

The top-level ports were closed with the delays below. The driver of every
input is a BUFx4 (RVT) and the load on every output 4 fF. Minimum delays are 0
at every port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``ingress*`` (the channel controllers abut)
     - 355 ps
     - 355 ps
   * - ``open_*``, ``release_*`` (the issuer sits across the die)
     - 445 ps
     - 445 ps
   * - ``egress_*``
     - 400 ps
     - 400 ps
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``)
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in*``, ``scan_out*``, each on its chain's clock
     - 400 ps, 2 ns in shift
     - 400 ps, 2 ns in shift

``rst_n`` and ``ring_rst_n`` reach only their synchronizers, with the wire
bounded to 888.8 ps and no hold check.

The bank port budgets are set once, for all eight placements, and the bank's
constraints apply them. Each counts from the clock edge at the bank's port
registers, and its minimum delay is 0. Every input is driven by a BUFx4 (RVT)
and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Bank ports
     - Clock
     - Delay outside the bank
     - In shift (10 ns)
   * - ``lane*`` inputs, ``open_*``, ``read_*``, ``rst_n``
     - ``clk``
     - 0.65 T = 577.7 ps
     - 6.5 ns
   * - ``lane*_credit``, ``done_window``, ``word_*``
     - ``clk``
     - 0.65 T = 577.7 ps
     - 6.5 ns
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 2.5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 4
     - ``clk``
     - 0.70 T = 622.2 ps
     - 7 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 2.5 ns
     - 5 ns

``scan_en`` has a delay of 0, because it changes only between shift cycles
and both modes hold it constant.

``make budget-check`` holds every bank placement to both halves of these
budgets in the flat design at the slow and fast corners, in each mode. It
reads both levels' sign-off netlists and parasitics as the flat timing check
does, and takes the worst path through each bank pin, the longest for the
late half and the shortest for the early half. For an input the top's share
is the arrival at the bank's first cell, less the clock arrival at the bank's
port register, both late for the late half and both early for the early
half. For an output it is the path from the bank's driver to the capture
register on the top's side, plus that register's setup time for the late
half or less its hold time for the early half, and the difference of the
two late clock arrivals. A group fails where its worst pin's share is over
the late figure or under the early figure, where it matches no bank pin, or
where a pin that is neither constant nor unused has no timed path. Each
share counts from the bank's own port register, where the bank's sign-off
counts from the register nearest its mean clock arrival. Where the two are
clocked apart, one half of the check can read up to the bank's port register
skew better than the bank's sign-off assumes.

On the layouts of run 23, release 1.1, every group of every placement is
within its budget in functional mode at SS. The least slack of each group is
below (release 1.0's least was +8.1 ps, at bank 3's ``scan_out[0]``).
``word_valid`` drives no logic at the top, so it counts as unused.
``scan_en`` is constant in both modes and is not timed.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Group
     - Least slack
     - Placement
     - Worst pin
   * - ``read_*``
     - +29.9 ps
     - bank 3
     - ``read_line[6]``
   * - ``scan_in``, chains 0 to 4
     - +33.1 ps
     - bank 1
     - ``scan_in[2]``
   * - ``scan_out``, chains 0 to 4
     - +41.0 ps
     - bank 1
     - ``scan_out[0]``
   * - ``lane*`` inputs
     - +42.5 ps
     - bank 3
     - ``lane1_data[7]``
   * - ``done_window``
     - +99.6 ps
     - bank 7
     - ``done_window[0]``
   * - ``open_*``
     - +105.2 ps
     - bank 3
     - ``open_line[0]``
   * - ``word_*``
     - +176.4 ps
     - bank 0
     - ``word_data[7]``
   * - ``lane*_credit``
     - +281.0 ps
     - bank 3
     - ``lane0_credit``

The reset group keeps 304.6 ps and the ring and ring scan groups more than
1.8 ns. Run 12 measured
against the first split (0.60 T for the core ports, 0.50 T for the scan
ports) and found four groups over budget, with the flit clock gate's enable
as the worst path, which the top no longer takes from ``word_valid``.

SRAM model
==========

The macros are the kit's abstract ``fakeregfile_128x64`` model, with a
behavioural simulation model of the project's own. Every figure that rests on
it is an estimate: macro timing and the paths through the macro pins, clock
arrival at the macro clock pins, macro power and the IR drop that it causes.
Repeat those checks when the real macro views are available.

Neighbours
==========

The packer depends on its neighbours for the rules below. The interface
specification gives each in full (sections Line slots, Credits, Head-line
timeout, Register ring, Scan and Protocol limits).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - Obligations
   * - gather issuer
     - Opens lines in slot order, modulo 256, from line 0 after each core
       reset. After a core reset, opens no line until every gather that was
       outstanding at the reset has been returned or cancelled. Treats a flit
       with zeroed halves and a TIMEOUTS count as a lost element, and a
       dropped open as a fault that only a core reset clears.
   * - channel controllers
     - Return each element once, with its tag, in the same cycle as the open
       handshake of its line or later. Return or cancel outstanding gathers
       across a core reset, together with the issuer.
   * - egress receiver
     - Takes a flit in every cycle in which ``egress_valid`` is high, because
       egress cannot be held back. Returns one credit per flit and holds at
       least as many flits as the egress credit limit. Is reset with ``rst_n``
       and returns no credit before the packer has left reset.
   * - ring master
     - Presents a frame only while ``ring_in_ready`` is high and takes every
       frame from ``ring_out``. Reissues frames lost at a ring reset. Writes a
       credit limit while enable is 0 and then sets enable. Sets TIMEOUT
       longer than the longest gather return latency.
   * - test controller
     - Keeps ``scan_en`` at 0 in functional operation and changes it only
       while both clocks are stopped.
