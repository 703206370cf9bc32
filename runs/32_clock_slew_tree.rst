Clock network slew: the tree mended at its causes
=================================================

Run 31c left the top's clock networks over the 50 ps ``-clock_path`` limit
at SS (71.0 ps for ``clk``, 87.1 ps for ``ring_clk``, on the flow's
extraction). Run 32 builds the top from synthesis with four changes to the
tree, and run 32a rebuilds it from the tree stage with a fifth. Both use
run 31's bank, copied into a new build folder.

Causes found on run 31c's routed top
------------------------------------

The express stages were all 91 to 96 um long and on M6, yet their far ends
read 36 to 71 ps. The flow's SPEF shows why::

    net                 ground (fF)  coupling (fF)  resistance (ohm)  slew at load
    clk_express_4_net   9.5          2.6            1353              36.1 ps
    clk_express_5_net   4.8          16.5           1353              65.1 ps
    clk_express_6_net   4.2          16.9           1326              71.0 ps

The slow stages ran between signal wires in the north strip. The other
misses were the ``ring_clk`` column, which crossed bank 0 in one 105 um hop
(partly on M5, 2347 ohm); two spine nodes that drove a bank tap standing
48 um behind them as well as the next node 98 um ahead (147 um of wire);
and the tree builder's branch points where one BUFx16f drove 16 BUFx16f
(36 fF of pins) over a few um.

Changes
-------

=====================================  ==========================================
change                                 where
=====================================  ==========================================
``CLOCK_TRUNK_SPACING``, three times   ``packer_clock_tree.tcl``, on the 91 trunk,
the spacing on M4 to M7                root and bank tap nets
a trunk whose pin lies over the west   ``packer_clock_tree.tcl``, ``trunk``
bank column runs its column in the
west strip
a bank tap takes the nearest node      ``packer_clock_tree.tcl``, ``nearest``
between it and the trunk's column
BUFx8 for the builder's loads that     ``packer_post_cts.tcl``
drive registers alone within 25 um,
where one driver has more than 8
register and gate taps padded again    ``packer_post_cts.tcl`` (run 32a only)
on the built leaf trees
=====================================  ==========================================

The builder's own options did not serve for the last but one. On run 31c's
placement ``-tree_buf BUFx8`` and ``-sink_clustering_buffer BUFx8`` left
every branch buffer a BUFx16f, and ``-sink_buffer_max_cap_derate`` of 1.0
or 0.3 made BUFx4 the root buffer as well and put 379 and 421 pins over 50
ps at the placement's estimate (up to 81.2 ps at flit registers), since the
builder takes every level's buffer from its root buffer.

Run 32
------

``make packer-build`` at d4216a9 on 12 threads, 21:13 to 22:33. Global
routing took 27 minutes against 14 in run 31 and ended with no overflow; to
get there it dropped the spacing rule on the four ``ring_clk`` bank taps of
the outer strips and the builder's own rule on four leaf nets (GRT-0273).
Detailed routing reached 0 violations (8,017 after the first pass, run 31:
6,867). The ECO took hold from -13.0 to +12.0 ps and routed 1,351 nets
again with no violation; the flow's last figures were setup +5.1 ps and
hold +11.1 ps.

``make clock-slew`` on run 32's sign-off netlist and parasitics passes in
every corner and mode:

=======  =============================  =============================
corner   ``clk`` worst                  ``ring_clk`` worst
=======  =============================  =============================
SS       44.8 ps, a lane gate's leaf    44.8 ps, ``ring_clk_express_56/A``
         root (register pins 43.4 ps)   (the west column)
TT       39.1 ps                        39.9 ps
FF       38.2 ps                        38.4 ps
=======  =============================  =============================

The same figures hold in shift mode. ``make clock-insertion`` reads 570.5
ps at SS for ``clk`` (run 31: 569.7 ps), but a skew of 89.6 ps (run 31:
73.9 ps): the flit registers came at 480.9 ps, 60 ps before the target of
the tree script. Sign-off failed three items::

    fail port_skew/func/SS/clk: 0.048362 ns (at most 0.04444), u_flit_assembly/flit_data[32]$_DFF_P_/CLK at 0.4473, mean 0.4956; 222 of 1660 port registers over
    fail slew/func/SS: 5 pins over; worst eco_cross_20_b15660/A 0.343 ns (at most 0.32), u_release_control/_0645_/A2 0.3316 ns (at most 0.32)
    fail setup_slack_func_SS_ns: 0.007297 (at least 0.01)
    SIGNOFF FAIL packer (not signed off): 26 passed; failed: clocks, electrical, goals

The early flit registers come from the tree script's model, which the
trunks' coupling had hidden. The tap of the flit gate now sees its trunk
node 31 ps earlier than in run 31c, as the estimate expects, but the script
counts 55 ps for the gate, where the built tree takes 25.6 ps, and 87 ps for
its leaves, where they take 68 ps. The clustered trees of the lane skid
registers came up to 30 ps later than the model. The signal slew misses
are on nets that the ECO split at a bank row; its ``--record`` figures were
not kept in ``runs/signoff.csv``.

Run 32a
-------

After the builder, ``packer_post_cts.tcl`` now times each register and gate
tap's registers on the placement's estimate and moves the tap's padding
towards the target by their mean arrival, in two passes. On run 32's
placement the taps went from -30.5 to +18.2 ps of the target to a spread
of 516.9 to 558.9 ps in their means, with the flit gate at 535.8 ps.
