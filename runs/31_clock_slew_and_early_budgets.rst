Clock network slew and the early bank budgets
=============================================

Run 31 adds two checks that ``make checks`` (and so ``make signoff``) did not
make, and runs them on release 1.2's base rebuilt from an empty folder on a
new machine. It also tries, at global route, three ways to bring the top's
clock trunks under the slew limit.

Build
-----

``make -j2 signoff-packer`` at 80cac93 from an empty build folder, 15:14 to
18:30 (UTC) with nothing else running until 16:30. Both levels repeat runs
27 and 28e: the bank got SIGNOFF PASS with 28 passed (setup +20.5 ps, hold
+10.3 ps), the top SIGNOFF PASS with 29 passed, and ``runs/signoff.csv`` is
unchanged by either ``--record`` run. ``make clock-insertion`` reads 569.7
ps for ``clk`` at SS, as in run 28e.

Clock network slew
------------------

The top's constraints set ``set_max_transition -clock_path 50`` for the
flow, where the tree builder and repair see it. Sign-off's ``clocks`` check
reads only register clock pins, at TT and against 60 ps, and its
``electrical`` check reads the func and shift constraints, which leave the
line out. So no check read the trunk.

``scripts/clock_slew.tcl`` (``make clock-slew``) reads the top's sign-off
netlist and parasitics with the bank's Liberty view of the same corner and
the mode's constraints, and takes the worst of the rising and falling slew
at every pin that ``clk`` or ``ring_clk`` reaches. The limit comes from the
``-clock_path`` line of ``flow/constraints/packer.sdc``. A clock fails
where any pin is over it, or where its network reaches no register or not
all eight bank clock pins. Its first run counted the bank pins as
registers, since the view marks them as register clock pins, and failed
with "0 of 8 bank clock pins reached". With that fixed it fails at every
corner:

=======  ======  ==================  ==================  ============================
mode     corner  ``clk`` worst (ps)  ``ring_clk`` (ps)   pins over 50 ps
=======  ======  ==================  ==================  ============================
func     SS      122.7               101.1               17 and 14
func     TT      119.7               98.1                7 and 5
func     FF      119.0               97.9                7 and 5
shift    SS      122.7               101.1               17 and 14
shift    TT      119.7               98.1                7 and 5
shift    FF      119.0               97.9                7 and 5
=======  ======  ==================  ==================  ============================

The worst ``clk`` pins at SS are all inputs of express trunk repeaters and
of the first padding stage of a tap::

    122.7  buffer    clk_express_15/A
    101.2  buffer    clk_express_7/A
     95.7  buffer    clk_express_10/A
     84.1  buffer    clk_express_9/A
     72.0  buffer    clk_express_11/A
     64.0  buffer    clk_tap_35_delay_1/A

Register clock pins reach 33.5 ps, clock gate pins 44.0 ps and bank clock
pins 26.4 ps (SS). The slew is set by the wire, so it hardly changes with
the corner. With ``CLOCK_SLEW_LIMIT=125`` the same run passes (5,511
``clk`` pins within 125 ps), so the check can pass.

Early budgets
-------------

``make budget-check`` now times the shortest path through every bank pin
beside the longest, at FF as well as SS, and holds the top's share to the
group's early figure (0 ps for every group): an input's share counts from
the early clock arrival at the bank's port register, an output's from the
late arrivals, less the top register's hold time
(``doc/integration.rst``, Budgets). A budget file whose early figures were
raised to 50 ps made it fail 33 items in func mode at FF, for example::

    FAIL bank0 lanes early: top side 26.1 ps at lane2_data[48], under the early 50.0 ps budget by 23.9 ps

On the base every group of every placement meets its early figure:

=======  ======  ===========================================
mode     corner  least early slack
=======  ======  ===========================================
func     SS      +4.6 ps, bank 4 ``ring_out_data[41]``
func     FF      +6.0 ps, bank 4 ``ring_out_data[41]``
shift    SS      +4.6 ps
shift    FF      +6.0 ps
=======  ======  ===========================================

The late half is as in run 28e: four groups over in func mode at SS
(bank 3 ``scan_in[0]`` by 57.6 ps, ``read_line[4]`` of banks 3 and 7 by
20.7 and 17.0 ps, bank 3 ``scan_out[0]`` by 11.0 ps), none at FF or in
shift mode. Both misses are rows of ``signoff/pending``.

Cause of the trunk slew
-----------------------

The express trunk places a BUFx16f every 150 um along the strips and the
spine. The pieces come out at 115 to 150 um, and a node where taps branch
off drives up to 210 um. A query of the base's global routes shows where
they went, although the block holds clock nets to M6 and M7::

    clock layers: 6 7
    clk_express_6_net   guides: M4 127 M5 2
    clk_express_9_net   guides: M4 203 M5 9 M6 6 M7 2
    clk_express_10_net  guides: M6 151 M7 4
    ring_clk_root_net   guides: M5 95 M6 12 M7 10

Each of these nets drives only buffers. A 150 um stage on M6 gives 60 to 75
ps at its end, and the same on M4, with 1.7 times the resistance, 100 to
124 ps. So two things put the trunk over 50 ps: stages too long for the
limit even on M6, and the global router's choice of M4 and M5.

Attempts at global route
------------------------

Each attempt took the base's placement (or its tree), ran the flow's tree
step and global route (with its repair) on 3 threads in a scratch folder,
and timed the result at SS on global-route parasitics (an estimate, with
``set_wire_rc -clock -layer M6`` for the tree script's own estimate). The
latest sink is the latest top register clock pin, read the same way.

=====  ======================================  ===========  ============  ===============  ============
run    change                                  worst slew   pins over 50  latest top reg   bank pin
=====  ======================================  ===========  ============  ===============  ============
base   none                                    124.0 ps     104           589.0 ps         358.8 ps
31a    express step 75 um                      69.8 ps      86            633.6 ps         392.8 ps
31r    resistance-aware global route           79.2 ps      105           571.2 ps         335.3 ps
31c    express step 100 um, resistance-aware   57.3 ps      90            573.3 ps         335.1 ps
=====  ======================================  ===========  ============  ===============  ============

Run 31a brought every ``clk`` express input under 50 ps, but the tree
script's target rose from 540.8 to 580.3 ps and the latest sink at global
route by 44.6 ps, which would take the routed insertion of 569.7 ps past
the 595 ps limit: the east end then needs twice as many BUFx16f stages, and
each costs more than the shorter wire saves. What stays over are
hops of 96 to 106 um at the ``ring_clk`` root and down the west strip
(58.0 to 69.8 ps), and the tree builder's leaf nets, where one BUFx16f
drives 16 others (51 to 54 ps).

Run 31r sets the flow's ``ENABLE_RESISTANCE_AWARE`` (global_route
``-resistance_aware``) on the base's tree. Every trunk net then runs on M6
and M7 (``clk_express_6_net`` 127 um on M6, ``ring_clk_root_net`` 105 um
on M7), the worst slew falls from 124.0 to 79.2 ps, and the latest sink
comes 17.8 ps earlier. The 150 um stages on M6 stay over the limit.

Run 31c combines the two with a step of 100 um. Its express stages run 93
to 98 um on M6 and M7 at 45 to 47 ps, the tree script predicts the same
``clk`` target as the base (540.7 against 540.8 ps), and the latest top
register at global route comes 15.7 ps earlier than the base's. Global
routing ended with no overflow, and the repair after it left setup at
+15.9 ps and hold at +9.3 ps (base +11.3 and +9.9 ps). Still over 50 ps:

- the ``ring_clk`` root and register root nets, 105 and 106 um long (55.7
  and 57.3 ps). Run 31d gave the script's hop from the clock pin to the
  trunk's first column the trunk's step instead of one piece, and every
  figure at global route came out equal to 31c's. The loads show why: the
  ``ring_clk`` pin sits at x = 31 um, over bank 0's column, so the trunk's
  column there crosses the north bank row in one hop on M7 (210.5 to 106.0
  um), which no step can split. A column in the west strip would take
  repeaters;
- two spine nodes that drive the first padding stage of a bank tap, which
  stands at the two bank pins' midpoint up to 95 um away, beside the next
  node (143 and 147 um of wire, 53.4 and 56.5 ps). The first stage would
  belong beside the node;
- the tree builder's first leaf level under the flit clock gate and two
  register taps, where one BUFx16f drives 16 others (51 to 55 ps).

Routed
------

Run 31c was then routed in detail and finished on 8 threads in the scratch
folder: detailed routing ended with no violation, and the flow's final
report reads setup +0.18 ps before the ECO (the base +0.22 ps). On the
flow's own extraction (not sign-off's), with the bank's sign-off netlist
and parasitics, ``scripts/clock_slew.tcl`` and ``clock_insertion.tcl`` read
at SS, func mode:

=======================  ======================  ======================
figure                   base (run 31's flow)    run 31c
=======================  ======================  ======================
``clk`` worst slew       122.7 ps, 13 pins over  71.0 ps, 20 pins over
``ring_clk`` worst slew  101.1 ps, 12 pins over  87.1 ps, 9 pins over
``clk`` insertion        569.7 ps                575.7 ps
``clk`` skew             73.7 ps                 62.2 ps
``ring_clk`` insertion   439.8 ps                463.4 ps
=======================  ======================  ======================

The worst ``clk`` pins are now ``clk_express_7/A`` (71.0 ps),
``clk_express_6/A`` (65.1 ps) and the first leaf level under register tap
22 (59.6 to 64.7 ps), and the worst ``ring_clk`` pins the column over bank 0
(87.1 ps) and its register trunk (80.7 and 84.9 ps). The far banks come 14
ps earlier, but the latest sink, a skid register of lane 2, 6 ps later.

The flow takes run 31c's two changes (``express_step`` 100 in
``packer_clock_tree.tcl`` and ``ENABLE_RESISTANCE_AWARE`` in the top's
``config.mk``), which more than halve the slew over the limit. The items
above are the next work: a column in the west strip for ``ring_clk``, the
bank taps' first padding stage beside its node, and a lighter first leaf
level.

Not run
-------

Only run 31c was routed in detail, and none was signed off, so none of
their figures is a sign-off figure. The flow now builds run 31c's tree, which no
full build has made yet: the table's release 1.2 figures come from the
tree of runs 28e and 31. The ERRORS[4] stage, ``make views`` and the rest of ``make checks``
were not run on this build.
