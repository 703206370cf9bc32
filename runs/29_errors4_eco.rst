ERRORS[4] as a metal-only ECO on the base top
=============================================

Run 29 makes the ERRORS[4] change on run 28e's signed-off top, in run 28's
working folder, with the steps of ``make packer-errors4`` typed by hand, so
that the base's stale ECO stamp did not rebuild its ECO stage first. The
patched RTL's synthesis (the errors4 variant) was current.

29a: the first map
------------------

The map took 15 spare cells of the status, bridge and node 0 groups and
changed the pins of 30 nets, and the check that no cell was added, moved or
replaced passed. The timing of the new paths on the base's parasitics, with
the new wires estimated, left every new net with setup to spare::

    eco errors4: eco_errors4_flag_keep_n      setup   251.5 ps, hold    42.6 ps
    eco errors4: eco_errors4_hold_next        setup   502.8 ps, hold    42.0 ps
    eco errors4: eco_errors4_snapshot_next    setup   735.9 ps, hold    52.9 ps

The routing step ran at 4 threads, beside the release build, for 2 h 8 min.
It ripped up the 16 kept nets whose wire ends on their own pin at a gcell
line and reported no violations left::

    packer eco route: 0 violations left
    packer eco route: 26111 nets came with wires, 25969 kept them and 142 were routed again
    packer eco route: 18 nets came without wires, 0 nets left without

Sign-off of 29a (``signoff/packer_eco.toml``, 4 threads) was stopped after
its first 14 checks, with four failures:

- ``parasitics``: 12 nets had no parasitics, all of them nets that the map
  had created (``eco_errors4_flag_keep_n`` and 11 more). They had no wire.
  The map ran before ``global_route -start_incremental``, so the global
  router never saw the new nets and gave them no guides, and the detailed
  router left them alone. The routing step's own count only compared the
  nets that had wires before, so it missed them.
- ``electrical``: 4 pins over the 320 ps slew limit at SS, the worst
  ``spare_status_oa21x2_0/A1`` at 416.6 ps and
  ``u_release_control/place11942/A`` at 401.4 ps. Both sit on
  ``credit_pin``'s QN net, whose new branch runs 155 um from the flop at
  (122.1, 113.7) to the status group at (48.8, 196.0).
- ``crossings``: the holding bit (``spare_bridge_sdfhx1_1``, ``clk``) into
  the snapshot bit (``spare_bridge_sdfhx1_0``, ``ring_clk``) had no
  ``[[crossing]]`` entry.
- ``frozen``: the three ``except`` patterns matched no change, since no
  cell changed place or master. The five kept properties passed.

Placement, size, grid, structure, design, slack (30 of 30, on the
incomplete parasitics) and corners passed. Equivalence, bench, gate-level
simulation, routing, power, DRC and LVS were not reached.

The 161 nets whose wires differ between the base and 29a's final database
were listed by a probe: the 18 changed nets that had wires, and 143 kept
nets. Of those, 69 are clock nets, and 72 lie more than 50 um from any
changed net. On the clock net ``clknet_0_clk_tap_16_net`` only one pin's
M2 stub moved (from y = 207.045 to 206.865 um, same via stack), so the
router chose another access point for that pin. The detailed router
computes every pin's access again in each run, and a kept wire whose pin's
access point moves is routed again at that pin. Only 42 of the 143 lie
within 20 um of a change. The plan's bound of 80 nets routed again assumed
about 40 nets taken up beside the change, so this route would fail the
``nets_rerouted`` goal.

The fixes
---------

- The map now runs after ``global_route -start_incremental``, so that each
  new net is seen as it is created.
- The routing step now stops on any net of two or more pins without a wire.
  Run alone on 29a's routed database, that check reports the 12 nets; on
  run 28e's ECO database, none.
- ``credit_pin``'s QN drives the new branch through the open group's spare
  BUFx4 (``spare_open_bufx4_0``, 30 um from the flop), so the map takes 16
  spare cells in four groups and changes 32 nets.
- ``signoff/packer_eco.toml`` lists the holding bit with the bridge's
  ``qualified`` scheme and lists nothing under ``except``.

29b: the change with the fixes
------------------------------

The map took 16 spare cells in four groups and changed the pins of 32 nets:

======================  ==========================================================
group                   spare cells taken into use
======================  ==========================================================
status                  ``sdfhx1_0`` (the flag), ``oa21x2_0``, ``nor2x1_0``,
                        ``invx2_0``
bridge                  ``sdfhx1_1`` (holding bit), ``sdfhx1_0`` (snapshot bit,
                        ``ring_clk``), ``ao22x1_0``, ``aoi21x1_0``,
                        ``oa21x2_0``, ``invx2_0``, ``invx2_1``
node 0                  ``nand2x1_0``, ``nor2x1_0``, ``ao21x1_0``, ``invx2_1``
open                    ``bufx4_0``
======================  ==========================================================

The routing step ran at 8 threads, beside run 30, for 1 h 7 min, and the
finish and GDS stages took 7 minutes::

    packer eco route: 0 violations left
    packer eco route: 26110 nets came with wires, 25967 kept them and 143 were routed again
    packer eco route: 32 nets came without wires, 0 nets left without

Its sign-off (8 threads, 1 h 26 min) passed 29 checks, among them
``frozen`` with all five kept properties, ``equiv`` against the patched
synthesis, ``rtl``, ``crossings`` with the holding bit listed, ``bench``
with the new run, ``gatesim``, ``lvs``, ``routing`` and ``drc``. It failed
two::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 183 (at most 80)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for packer_eco: run once with --record, and commit it
    SIGNOFF FAIL packer_eco (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, faults

The run was started without ``--record``, so ``record`` had no row to read;
``make signoff-packer-errors4`` passes it. Before and after, from the two
sign-off runs (28e and 29b):

===============================  ==============  ==============
figure                           base (28e)      ERRORS[4] (29b)
===============================  ==============  ==============
setup at SS                      +23.1 ps        +23.1 ps
hold at FF                       +7.2 ps         +7.2 ps
cells added, removed, resized,   \-              0, 0, 0, 0
moved
nets routed again                \-              183
wire length                      458,213 um      458,549 um
M2 / M3 / M4                     170,243 /       170,166 /
                                 90,924 /        91,073 /
                                 127,033 um      127,288 um
M5 / M6 / M7                     35,488 /        35,489 /
                                 31,869 /        31,876 /
                                 2,657 um        2,656 um
vias                             249,879         250,159
``clk`` arrival at the port      503.4 ps        503.3 ps
registers, SS
clock skew (sign-off)            69.4 ps         69.2 ps
port register skew, SS           40.8 ps         40.6 ps
clock pin slew, TT               29.3 ps         29.3 ps
power (workload, TT)             233.55 mW       233.56 mW
IR drop                          1.71%           1.71%
===============================  ==============  ==============

The change adds 336 um of wire and 280 vias, on M2 to M7 (the frozen check
holds every layer below M1 and the cells' own M1). M3 and M4 carry most of
the new wire. M2 came out 77 um shorter, which was not traced to its nets.

The nets routed again
---------------------

Three ways to keep the router off the nets that the change does not touch
were tried, and none brought the count under the plan's 80:

- The routing step as it stands (29a, 29b): the detailed router computes
  every pin's access again and takes up each kept wire whose pin's access
  point moved, most of them far from the change. 143 kept nets were routed
  again in 29b (183 in sign-off's count, with the 32 changed nets and the
  other nets whose wires changed shape).
- Holding every other net as special wiring (a scratch trial on 29a's
  database): each kept net's wire was copied into special shapes, so that
  the router would route only the nets without wires. The router stopped
  with DRT-0218 on the held nets' guides, and OpenROAD's Tcl and Python
  interfaces give no access to the wires' patch rectangles
  (``dbWireDecoder getRect`` takes references), so 37,724 patches could not
  be held. The route was not run.
- ``detailed_route -no_pin_access``, so that the stored access points are
  used (a scratch trial on 29b's database): the router aborted right after
  reading the design.

The bound stays at 80. A route that holds the kept nets needs their wiring
from the DEF, where patches are written out, and a splice of the changed
nets' wiring back into the database; that was not done.
