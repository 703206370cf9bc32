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

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents, for ``packer`` and for ``bank``
   * - GDS
     - full layout, with each macro as an empty cell of its outline, since
       the kit has no layout for the abstract macro
   * - LEF
     - outline, pins, obstructions and supply pins
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast corner
       (FF)
   * - netlist
     - gate-level Verilog with scan inserted
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - one set per mode, ``func`` and ``shift``

The first placed design gives a bank outline of 84.672 x 73.44 um and a die
of 423.36 x 211.68 um (Packer Design Plan, section Floorplan). The LEF of each
release carries the outline in force.

Pins
====

All top-level pins sit on the die edges, on the layers that the LEF gives.
Bits of a bus are in ascending order, from north to south on a vertical edge
and from west to east on a horizontal edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Interfaces, in order
   * - west
     - ``ingress0`` to ``ingress3`` from north to south, two ports on each
       side of the spine, each port in the order ``valid``, ``ready``,
       ``tag``, ``data``
   * - north, west end
     - ``open_*``, then ``ring_in_*``, ``ring_out_*`` and ``ring_clk``
   * - north, east end
     - ``release_valid``, ``release_line``
   * - east
     - ``egress_data[255:0]`` (banks 0 to 3) on the north half, then
       ``egress_valid``, ``egress_line`` and ``egress_credit`` at the middle,
       then ``egress_data[511:256]`` (banks 4 to 7) on the south half
   * - south
     - ``clk`` at the southwest corner, then ``rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``

Clocks and resets
=================

Drive ``clk`` at 888.8 ps into its pin at the southwest corner, where the die's
clock spine leaves the PHY, and ``ring_clk`` at 5 ns into its pin on the north
edge. The two are asynchronous, and every crossing between them is
synchronized inside the packer. In scan shift both clocks run at 10 ns with
``scan_en`` at 1. The block is closed with 27 ps of setup and 8 ps of hold
uncertainty. Balance your tree to the ``clk`` and ``ring_clk`` pins only. The
figures below come from the first routed top (flat, with both levels'
extracted parasitics). They are estimates, because the register-file clock
pins are timed by the abstract macro model.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock, corner
     - Insertion delay, earliest and latest sink
     - Skew
     - Bank 3 and bank 7 sinks
   * - ``clk``, SS
     - 442.1 to 555.1 ps
     - 113.0 ps
     - 472.0 to 504.0 ps, 492.8 to 524.7 ps
   * - ``clk``, FF
     - 295.6 to 390.1 ps
     - 94.5 ps
     - 318.1 to 337.9 ps, 332.3 to 352.2 ps
   * - ``ring_clk``, SS
     - 281.5 to 465.9 ps
     - 184.4 ps
     - 405.2 to 412.5 ps, 409.1 to 416.4 ps

The skew of both clocks is over the 100 ps target, so these figures will
change in the next release.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and may be driven
from any source. Hold each low, with its clock running, at least as long as
the interface specification requires (section Resets). After each reset the
readies stay low for the minimum time given in that section, so neighbours
must wait for them rather than count cycles. The core cannot start while
``ring_rst_n`` is held low, because it fetches its configuration through the
ring.

Power
=====

VDD and VSS micro-bumps alternate on a 40 um grid over the whole die, each with
a 20 um pad, and connect to the packer's M8 and M9 mesh. The packer takes the
whole 3% static IR limit per rail between its bumps and its cells, 2.2% at the
top and 0.8% in the banks, so hold the bumps at the nominal supply and budget
any drop ahead of them outside the packer. Each macro is taken at 2.5 mW.

On the first routed top the workload draws 233.8 mW at the typical corner,
each bank counted with 26.9 mW. The static drop is 1.60% on VDD and 2.12% on
VSS at the top and 0.56% inside a bank, 2.68% in all on the worse rail. Both
figures are estimates, because the macro power is the abstract model's.

Port budgets
============

The top-level ports were closed with the delays below. The driver of every
input is a BUFx4 (RVT) and the load on every output 4 fF. The bank port budgets
are internal and are given in the plan (section Port budgets).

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

Minimum delays are 0 at every port.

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
