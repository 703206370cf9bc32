Top trial: flit load from the read delay line, to global route
==============================================================

After global routing, run 12 kept one setup miss that the repair could not
mend::

    final | ... | -84.967 | ... | 1 | u_flit_assembly/u_flit_gate/u_cell/ENA

The flit clock gate's enable is the AND of the eight banks' ``word_valid``
outputs. At the slow corner bank 7's clock pin is at 373 ps and its
``word_valid`` leaves 339 ps later, while the gate, at the root of its own
clock trunk, is clocked at 235 ps. The path from a far bank's output pin to a
gate that is clocked early cannot be bought back by sizing.

The top already has the answer in a register of its own: the read delay line
(``stage_valid``) marks the cycle in which the words arrive, and a simulation
assertion checks every ``word_valid`` against it. A trial took the gate's
enable and ``egress_valid`` from that register instead (one line in
``rtl/flit_assembly.sv``), in a separate work tree, and ran the top from
synthesis to global route on the run 10 bank's views with the same scripts as
run 12 (6 threads, ``/var/cache/packer-build/packer_b``).

=================================  ===============  ===============
figure, slow corner                run 12           trial
=================================  ===============  ===============
setup before the repair            -89.6 ps, 132    -41.2 ps
setup after the repair             -85.0 ps, 1      -15.3 ps, 1
worst endpoint after the repair    flit gate ENA    ``credit_pin``
hold after the repair, fast        +10.0 ps         +10.0 ps
=================================  ===============  ===============

The testbench passed on the trial RTL (design 14 of 14, bench 16 of 16). A
review of the changed specification against the requirements found no case
in which the flits, ``egress_valid`` or ``release_valid`` differ from the old
design within the protocol, and five minor faults in the documents:

- the reason given for the core reset's 4-cycle part of its minimum length
  (a flit loaded with no read behind it) no longer holds, though the length
  does, for credits and windows;
- the ``word_valid`` assertion needs a stated enable window, and is now the
  only check on ``word_valid``, so a bank ``word_valid`` stuck at 0 would
  pass unless the assertion stops the run;
- a repeater stage on the word return path would now shift the flit data by
  a line without any check failing, where before it delayed the flit;
- the plan must say that the clock script moves the gate away from its
  enable register and give that wire a budget;
- ``word_valid`` then drives nothing at the top but the assertion.

The change was not taken into run 12, which was already in detailed routing.
It is the first change for the next build, with the four document fixes and
a bench check for the assertion's window. The remaining miss, the
``egress_credit`` input into ``credit_pin``, is a port path of the east edge.

Not checked: detailed routing and sign-off of the trial.
