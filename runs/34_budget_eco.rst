The bank budgets mended at the top's share, by the ECO
=======================================================

Run 33's top passed sign-off but missed the bank budgets on both halves.
Run 34 builds both levels again from an empty folder on a new machine and
gives the top's ECO a step that mends each miss at the top's share of the
path. Its top gets SIGNOFF PASS and passes ``make budget-check`` in both
modes at SS and FF, and every other project check.

Build
-----

``make -j2 signoff-packer`` in ``/work/main`` with an empty build folder,
first at 8164602 (14:41), which built the bank (33 minutes, synthesis to
views), the bank's sign-off (SIGNOFF PASS, 28 passed, every figure of
``runs/signoff.csv`` unchanged, so the bank repeats run 31's) and the top
from synthesis to its base GDS at 16:15. That make was stopped in the ECO's
routing step, since the ECO that it ran was the old one, and the same
command was started again at d1b4d95 (16:27), which ran the new ECO stage,
the bank's sign-off a second time (the same result) and the top's sign-off,
ending at 17:36. Thread counts were the make's defaults (12 for each flow,
3 and 10 for the sign-off runs).

The misses of the base
----------------------

``flow/scripts/packer_budget_misses.sh`` ran ``scripts/budget_check.tcl``
on the flat routed base (both levels' netlists and the flow's own
parasitics, one extraction for both corners) in func and shift mode at SS
and FF, four runs side by side in 4 min 34 s. The check wrote each pin that
misses, with its top endpoint and the top cells on its share:

==================  ==========  ================================================
run                 pins under  the worst
==================  ==========  ================================================
func, SS            44          bank 3 ``read_line[4]`` late -25.10 ps; bank 6
                                ``word_data[4]`` early -16.19 ps; bank 5's word
                                group, 33 pins early, down to -9.35 ps
shift, SS           40          the same early misses
func, FF            19          bank 2 ``word_data[4]`` -8.42 ps; bank 4's
                                ``ring_out`` (11 pins) and credits
shift, FF           19          the same
==================  ==========  ================================================

They are close to run 33's misses, which were read on another build of the
same flow after its ECO and on sign-off's parasitics (bank 3
``read_line[4]`` -25.10 against -25.0 ps, bank 6 ``word_data[4]`` -16.19
against -16.1 ps).

The ECO's budget step
---------------------

``flow/scripts/packer_eco_budget.tcl``, called by ``packer_eco.tcl``
before its timing repair, took the 56 pairs of pin and endpoint:

- Early misses, 52 top registers (flit registers behind banks 1, 2, 3, 5
  and 6, bank 4's ring registers, and credit registers behind banks 4 and
  5): a delay cell at the register's
  data pin, the smallest whose measured gain at each missed corner covers
  the miss and 5 ps, within the register's setup slack. 51 took an HB1xp67
  (+25.4 to +30.3 ps at SS, +11.6 to +13.4 ps at FF), bank 2's
  ``flit_data[132]`` an HB2xp67 (+28.6 and +20.6 ps). The least setup
  slack left at those registers was 252.8 ps.
- Late misses, ``read_line[4]`` and ``lane1_data[21]`` of banks 3 and 7:
  the top cells of the share, nearest the bank pin first, sized up or made
  faster where the path gained and hold through the cell and setup through
  its driver kept their margins. Six cells changed (``place10196`` to
  BUFx6f SLVT, ``place10197`` and ``place10198`` to BUFx4f SLVT,
  ``place11139`` to BUFx6f SLVT). Both banks' paths run through the same
  cells, so bank 7's pass sized three more cells after bank 3's had
  already closed most of its gap: the step over-mends shared paths
  (below).
- Nothing was left: ``52 delay cells inserted, 6 cells sized, 0 misses
  left``.

The ECO then ran as before: its hold repair added 3 delay cells, 1,566 nets
were routed (1,430 in run 33), 193 kept nets routed again, no violation.
The threshold stage made 15 hold swaps. The flow's final setup fell from
+21.9 ps on the base to +12.3 ps, on a path inside ``lane[0]``'s ingress
port that the budget step did not touch (a hold HB4xp67 and a placement
buffer on ``pin_tag[12]`` to ``skid_data[0][2]``), between the ECO's
timing on the base's parasitics and the threshold stage's on its own
extraction. What moved it was not traced.

Sign-off, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.3 ps at SS (goal +10 ps) and hold +10.7 ps at FF.

The picture is run 34's final top from ``make packer-picture`` with
``PICTURE_NETS`` naming the 52 delay cells' nets and the output nets of the
sized cells (cyan), scaled to 1,050 pixels by ImageMagick's ``convert``:
spare groups in yellow, the worst setup path at SS in red, the sized
``read_line[4]`` and ``lane1_data[21]`` chains along the spine. The delay
cells' nets are a few micrometres long, beside their registers, and hardly
show at this scale.

.. image:: ../doc/images/run34_budget_eco_marked.png

Checks
------

``make -j3 -k budget-check clock-slew checks hold-buffers power-groups``
on both sign-off runs, 17:37 to 18:07: 392 PASS lines, no FAIL.

===============================  ==============================================
check                            run 34
===============================  ==============================================
bank budgets, late half          met in func and shift at SS; least +3.4 ps
                                 (bank 3 ``lane1_data[10]``, func)
bank budgets, early half         met in func and shift at SS and FF; least
                                 +0.1 ps at SS (bank 5 ``word_data[27]``) and
                                 +0.5 ps at FF (bank 4 ``ring_out_data[27]``)
flat timing                      setup +12.3 ps (SS), +215.8 ps (TT), +298.7 ps
                                 (FF); hold +24.3 ps (SS), +17.5 ps (TT), +10.5
                                 ps (FF); the same hold in shift mode; every
                                 bank boundary met
clock insertion, ``clk``         569.7 ps (SS), 421.2 ps (TT), 336.9 ps (FF);
                                 skew 73.6, 47.9, 37.4 ps
clock insertion, ``ring_clk``    465.6 ps (SS), 341.3 ps (TT), 282.8 ps (FF);
                                 skew 46.6, 23.9, 28.7 ps
clock slew, every pin            ``clk`` 45.5 ps (SS), 39.1 ps (TT), 38.2 ps
                                 (FF); ``ring_clk`` 48.4, 44.0, 42.8 ps; the
                                 same in shift mode
views against flat timing        72 of 72 groups; views at most 2.6 ps
                                 optimistic in setup, 1.1 ps in hold
scan shift, four-state, SLVT     pass; SLVT top 12.7%, bank 7.7%
spare report                     bank 493, top 450, none in use
hold buffers, power of the top   2,637; 18.47 mW at TT
===============================  ==============================================

The top with ERRORS[4]
----------------------

``make -j2 signoff-packer-errors4 views`` then made the ERRORS[4] change on
run 34's top (17:37 to 18:43, beside the checks above): 16 spare cells, 32
nets with changed pins, no cell added, removed, moved or resized; its route
kept 26,214 wires and routed 124 kept nets again, with no violation. Its
sign-off, recorded in ``runs/signoff.csv``, fails one goal, as run 29b's
did::

    fail nets_rerouted: 172 (at most 80)
    SIGNOFF FAIL packer_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

with setup +12.2 ps at SS and hold +10.7 ps at FF. The make stopped there,
so ``make views`` and ``make -j2 -k views-errors4 checks-errors4`` were run
by hand after it (18:47 to 18:57); both passed, the base's 22 views and the
changed top's written.

``make checks-errors4`` runs ``make clock-slew`` and ``make budget-check``
on the changed top's sign-off run, into ``build/flat/errors4``, and ``make
signoff`` now runs it after ``make checks``. First with
``ERRORS4_CLOCK_SLEW_LIMIT=48``, a limit for this run alone, it failed as it
should (exit 2)::

    FAIL ring_clk slew: 1 pins over 48.0 ps, worst 48.4 ps at ring_clk_express_56/A (buffer)
    make: *** [flow/eco.mk:107: checks-errors4] Error 2

on ``clock-slew-func-SS`` and ``clock-slew-shift-SS``, while the base's runs
of the same check had passed against the constraints' 50 ps. With the
constraints' limit it passed: the clock network slew of the changed top is
the base's at every corner and mode (``clk`` 45.5, 39.1 and 38.2 ps,
``ring_clk`` 48.4, 44.0 and 42.8 ps), and both halves of the bank budgets
are met in both modes, the least +0.1 ps at SS (bank 5 ``word_data[27]``)
and +0.3 ps at FF (bank 4 ``ring_out_data[27]``); bank 1's ``lane3_credit``
fell from +2.3 to +0.4 ps at SS. Then the last step of ``make signoff``,
``make -j2 -k checks views-errors4 checks-errors4``, was run as such with
``ERRORS4_CLOCK_SLEW_LIMIT=48`` (19:01 to 19:47): every base check and the
changed top's views passed (464 PASS lines), and it failed with exit 2 on
the same two runs of the changed top alone. ``make checks-errors4`` was
then run again with the constraints' limit, and passed. A whole ``make
signoff`` was not run: it stops earlier, at the changed top's sign-off.

Weaknesses
----------

- The step mends only pins that miss on the flow's parasitics. Pins that
  pass there by less than the two extractions differ were not touched, and
  sign-off's parasitics put two of them at +0.1 ps (bank 5
  ``word_data[27]``, SS) and +0.5 ps (bank 4 ``ring_out_data[27]``, FF).
  A later change that moves those wires can miss by a few picoseconds. The
  check could list the pins under a margin as well; it was not changed.
- On a path shared by two banks' misses, each bank's pass measures its
  gain from where the other left it, so the second sizes cells that the
  first had already made enough (bank 7's ``read_line[4]``: +59.6 ps
  where 26.3 ps was wanted). Six cells were changed in all.
- The misses are read on the flow's one extraction for both corners, not on
  sign-off's extraction of each corner.

Probes
------

The list reader was shown to stop on a list without its header, with a
count that does not match its lines, with an unparsed line, with an
unknown side, on a missing file and on no list at all
(``tests/test_eco_budget_misses.tcl``, which CI runs), and that test fails
when the count check is taken out of the reader. ``packer_budget_misses.sh``
fails on a missing netlist. The placement, insertion, resizing and removal
calls were tried first on the bank's tree-stage database: an HB1xp67 at a
register's data pin added 37 ps at SS and 18 ps at FF there, an HB4xp67 79
and 43 ps, and ``remove_buffers`` gave the arrivals back exactly.
