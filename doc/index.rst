====================
Gather Return Packer
====================

The gather return packer places the 4-byte and 8-byte elements of gather
returns from four pseudo-channel controllers into 64-byte lines, and sends the
finished lines in order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as
a top level with eight hardened bank partitions and 16 register-file macros.

* `Packer Interface Specification <interface.rst>`_ gives the ports,
  registers, pipelines, resets and protocol limits of both levels, for
  verification.
* `Packer Design Plan <plan.rst>`_ gives the structure, floorplan, clocking,
  power, port budgets and sizing.
* `Design Review <design_review.rst>`_ lists the failing cases found in the
  plan, the specification and the protocol models, with their fixes and the
  runs that cover them.
* `Integration Notes <integration.rst>`_ are for the chip integrator: views,
  pins, clocks, power and the duties of neighbouring blocks.
* `Pin Order <pins.rst>`_ lists the pins of the top and the bank along each
  edge, generated from the final databases.
