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

``make packer-build`` at 756f4a7, from the tree stage on run 32's
placement, 23:27 to 00:52 on 12 threads. After the builder,
``packer_post_cts.tcl`` times each register and gate tap's registers on the
placement's estimate and moves the tap's padding towards the target by
their mean arrival, in two passes::

    Clock clk leaves, pass 1: taps from -30.5 to +18.2 ps of the target, 16 taps changed
    Clock ring_clk leaves, pass 1: taps from -7.9 to +19.1 ps of the target, 3 taps changed
    Clock clk leaves, pass 2: taps from -12.5 to +26.2 ps of the target, 6 taps changed
    Clock ring_clk leaves, pass 2: taps from -7.9 to +4.7 ps of the target, 0 taps changed

Global routing again ended with no overflow (setup +10.2 ps, hold +9.6 ps
after its repair), and detailed routing with no violation. The ECO found
setup at -10.2 ps and hold at -2.7 ps on the routed top, and the flow's last
figures were setup -1.7 ps (``scan_in[43]`` into bank 6, a path that the
flow's constraints time with ``scan_en`` free) and hold +10.7 ps.

==========================  ==================  ==================
figure                      run 32              run 32a
==========================  ==================  ==================
``clk`` slew, SS / TT / FF  44.8 / 39.1 / 38.2  45.4 / 38.2 / 37.1
``ring_clk`` slew           44.8 / 39.9 / 38.4  48.2 / 43.6 / 42.4
``clk`` insertion, SS       570.5 ps            574.7 ps
``clk`` skew, SS            89.6 ps             79.4 ps
flit registers, SS          480.9 ps            496.0 ps (flow)
sign-off ``clocks``         port skew fails     passes
sign-off ``electrical``     5 pins over         9 pins over
setup, hold at sign-off     +7.3, +10.8 ps      +2.7, +8.5 ps
==========================  ==================  ==================

Slews are the worst pins of ``make clock-slew`` on the sign-off netlist and
parasitics, the same in func and shift mode; the clock figures are from
``make clock-insertion``. The re-padding took the top's port registers
within sign-off's 44.4 ps of their mean, but the flit registers still came
about 40 ps before the placement's estimate had them: with the spacing
rule the routed express trunk is faster than the estimate, which prices
every clock wire as plain M6.

Sign-off failed on slew: nine ECO buffers at up to 587 ps against 320 ps,
at every corner and mode::

    fail slew/func/SS: 9 pins over; worst eco_cross_34_b15466/A 0.5868 ns (at most 0.32), eco_cross_24_b15446/A 0.5812 ns (at most 0.32)

These are the buffers that the ECO places where a long net crosses a bank
row. Its log shows split points only 9.5 um apart across the east edge of
bank 3 (``split at x 395.6, y 192.1 and 182.6 um``), so the far buffer of a
pair may stand at the bank's edge rather than across the row. That was
read from the log and not traced further. The setup goal failed too, at
+2.7 ps against +10 ps (hold +8.5 ps)::

    SIGNOFF FAIL packer (not signed off): 27 passed; failed: electrical, goals

Not run
-------

``make flat-timing``, ``budget-check``, ``view-flat``, ``hold-buffers``,
``power-groups``, the scan shift and the ERRORS[4] stage were not run on
runs 32 or 32a, and neither ``--record`` run was kept in
``runs/signoff.csv``, which still holds the base.

Picture
-------

Run 32a's clock networks, from the flow's final report of the ECO variant
(``final_clocks.webp.png``), scaled to 800 pixels with ImageMagick
(``convert -resize 800x -colors 256``):

.. image:: ../doc/images/run32a_packer_clocks.png
