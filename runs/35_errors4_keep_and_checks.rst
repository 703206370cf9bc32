ERRORS[4] within its routing bound, and every check on the changed top
======================================================================

Run 34's top with ERRORS[4] failed its sign-off goal on nets routed again
(172 against 80): the detailed router computes every pin's access again and
routes again each kept wire whose access point moved, most of them far from
the change. Run 35 builds both levels again from an empty folder with the
ERRORS[4] route's new step, which gives those nets their saved wires back,
and runs every project check of the final layout or RTL on the changed top
as well as on the base.

Build
-----

``make -j2 signoff-packer`` in ``/work/main`` with an empty build folder
(a link to ``/var/cache``), started at 4e4dcf8 at 06:13. It built the bank,
its sign-off (SIGNOFF PASS, 28 passed), the top to its final GDS at 11:04
and the top's sign-off (SIGNOFF PASS, 29 passed) at 11:45. Every figure of
``runs/signoff.csv`` for both levels came out as in run 34, so the base
repeats run 34. Thread counts were the make's defaults (12 for each flow, 3
and 10 for the sign-off runs). Commit 42c6865, which adds the new step,
changes only the ERRORS[4] route, so the base's inputs are the same there.

At 42c6865, ``make packer-errors4-synth`` (done at 09:31) and ``make
packer-errors4`` (13:49 to 15:05) made the change on the base's final top:
16 spare cells, 32 nets with changed pins, no cell added, removed, moved or
resized, as in run 34. The route took 67 minutes at 12 threads, with 384,
159, 146 and 0 violations after its four passes.

The route's new step
--------------------

``flow/scripts/packer_eco_keep.tcl`` copies every routed signal and clock
wire before the detailed route. After it, each kept net whose wire changed
gets its copy back, unless the copy lies within 1 um of new wiring (the
changed nets' and those of nets that stay routed again), which is tested
again until no net is added. From the route's log::

    packer eco keep: 26338 wires saved
    packer eco keep: 32 nets came without wires, 26191 kept nets kept theirs, 147 were routed again
    packer eco keep: 133 wires given back, 14 nets stay routed again (within 1.0 um of new wiring)
    packer eco route: 26338 nets came with wires, 26326 kept them and 12 were routed again

The 14 nets that stay routed again lie beside the change: the ``clk`` taps
18 and 25 and their first nets, ``ring_clk`` taps 1 and 4, and eight signal
nets of the ring bridge, the status counters and node 0. Two of them
differ from their old wire in vias alone, which the route's own count does
not see. Sign-off counts the 32 changed nets and these 14.

=======================================  ================  ================
ERRORS[4] top                            run 34            run 35
=======================================  ================  ================
kept nets taken up by the router         not counted       147
of them given their wire back            none              133
kept nets routed again, route's count    124               12
nets routed again (sign-off's goal, 80)  172               46
setup at SS, hold at FF                  +12.2, +10.7 ps   +12.3, +10.7 ps
sign-off                                 FAIL (goals)      PASS
=======================================  ================  ================

The picture is run 35's changed top from ``make errors4-picture`` with
``PICTURE_NETS`` naming the 32 changed nets and the 14 nets routed again
(cyan), scaled to 1,050 pixels by ImageMagick's ``convert``. Every cyan
wire runs between the spare groups at the ring bridge, the status counters,
node 0, release and the open group in the northwest corner.

.. image:: ../doc/images/run35_errors4_marked.png

Sign-off
--------

``make -j2 signoff-packer-errors4 views`` (15:08 to 15:48) passed 29 checks
and failed ``goals`` on one item only, ``nothing fails under the pending
row packer_eco:goals:nets_rerouted: remove the row``, since the goal was
met with 46 nets. The row was removed, and the same command (15:48 to
16:30) gave::

    goals nets_rerouted pass 46 (at most 80)
    SIGNOFF PASS packer_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +12.3 ps at SS, hold +10.7 ps at FF, ``frozen`` with no change
to the base's layers, placement, clock tree, pins or outline, no open,
short or routing violation, and LVS and DRC passing (the deck on 190 of
946 windows). Its figures are in ``runs/signoff.csv``. Both runs wrote the
base's 22 views.

Checks on the changed top
-------------------------

``make checks-errors4`` now runs every project check of the final layout or
RTL on the changed top: clock network slew, both halves of the bank
budgets, flat timing in func and shift mode at SS, TT and FF, clock
insertion and skew, the views against flat timing, the scan shift through
every chain of its final layout, the four-state reset simulation of release
1.2's RTL and of the bank netlist, its SLVT share and its spare report.

First, the last step of ``make signoff`` was run as such with a lower
insertion limit for the changed top alone (``make -j2 -k checks
views-errors4 checks-errors4 ERRORS4_CLOCK_INSERTION_LIMIT=560``, 16:30 to
18:31). Every base check and the changed top's 11 views passed (754 PASS
lines), and it failed with exit 2 on the changed top alone, while the
base's run of the same check passed against 595 ps::

    FAIL clk insertion: 569.7 ps at lane[2].u_ingress_port/skid_data[0][35]$_DFFE_PP_/CLK, limit 560 ps, SS
    make[1]: *** [scripts/checks.mk:75: clock-insertion-func-SS] Error 1
    make: *** [flow/eco.mk:115: checks-errors4] Error 2

The base's figures equal run 34's (flat setup +12.3 ps at SS, hold +10.5
ps at FF, ``clk`` insertion 569.7 ps at SS, 72 of 72 view groups, scan
shift 19 and 112 passed, SLVT 7.7% and 12.7%, spare cells 493 and 450, none
in use).

The same targets were run into other log folders beside it (``make -j6 -k``
with ``FLAT_LOGS=build/flat/errors4-preview`` and ``CHECK_SCRATCH`` set
alike, 16:48 to 17:23), and passed: 365 PASS lines, no FAIL. After the
demonstration, ``make -j8 checks-errors4`` with the requirement's limit
(18:31 to 18:49) passed with the same 365 PASS lines and the same figures,
which the table gives.

==============================  =============================================
check                           changed top, run 35
==============================  =============================================
flat timing                     setup +12.3 ps (SS), +215.8 ps (TT), +298.7
                                ps (FF); hold +24.3 ps (SS), +17.5 ps (TT),
                                +10.5 ps (FF); the same hold in shift mode;
                                every bank boundary met
clock insertion, ``clk``        569.7 ps (SS), 421.2 ps (TT), 336.9 ps (FF);
                                skew 73.6, 47.9, 37.4 ps
clock insertion, ``ring_clk``   465.6 ps (SS), 341.3 ps (TT), 282.8 ps (FF);
                                skew 46.6, 23.9, 28.8 ps
clock slew, every pin           ``clk`` 45.5 ps (SS), 39.1 ps (TT), 38.2 ps
                                (FF); ``ring_clk`` 48.4, 44.0, 42.8 ps; the
                                same in shift mode
bank budgets                    late half least +3.4 ps (bank 3 ``lanes``,
                                SS); early half least +0.1 ps at SS (bank 5
                                ``word``) and +0.5 ps at FF (bank 4
                                ``ring_out``)
views against flat timing       72 of 72 groups; views at most 2.6 ps
                                optimistic in setup, 1.1 ps in hold
scan shift                      112 passed, every chain of the top
four-state reset                release 1.2's RTL, top 10 and bank 8 passed;
                                bank netlist 8 passed
SLVT share, spare report        12.7%; 450 spares, 16 in use, logic within
                                62.1 um of a group
hold buffers, top's own power   2,637 (``make hold-buffers``); 18.48 mW at TT
                                (``make power-groups``), both run by hand
==============================  =============================================

Each figure equals the base top's of the same run but ``ring_clk``'s skew
at FF (28.8 against 28.7 ps). In run 34 the changed top read +0.3 ps at FF
on bank 4's ``ring_out`` and +0.4 ps at SS on bank 1's ``lane3_credit``,
where its route had moved kept wires.

Weaknesses and what was not run
-------------------------------

- The four-state check judges control outputs only. Run on a copy of
  release 1.2's RTL with ERRORS[4]'s reset taken out, it passed (10 of 10),
  so it does not see that flag's reset.
- The wires given back are checked by sign-off's routing, LVS and DRC, but
  the DRC deck ran on 190 of the die's 946 windows.
- The 1 um margin is a choice. No wire given back was found to break a
  rule, and no smaller margin was tried.
- A whole uninterrupted ``make signoff`` was not run: its steps were run
  in order on one build folder, the second twice (above).
