Top clock trunks with a double-width rule
=========================================

Run 24 is the third attempt at release 1.1's ``clk`` insertion target of
560 ps. Runs 20b (569.4 ps) and 21 (565.5 ps, kept by 22b) missed it. It
takes run 21's placement (the same database as the release build's, run 23)
and builds the clock tree, global and detailed routing and the final report
with ``PACKER_TRUNK_RULE=1``, in a flow variant of the working build folder,
on 4 threads for the tree and global routing and 3 for detailed routing,
beside the release build, from 22:06 (UTC).

Cause
-----

``make clock-stages`` on run 22b's sign-off netlists and parasitics (SS)
split the latest flop of each bank into its stages:

=========  ========  =========  =======  =====  =======  ========
bank       express   tap pads   tap      bank   latest   bank pin
=========  ========  =========  =======  =====  =======  ========
0 and 4    179.4     84.3 (4)   30.9     234.2  555.3    321.0
1 and 5    178.6     85.0 (4)   30.2     234.1  554.4    320.3
2 and 6    249.2     26.3 (1)   29.9     233.8  565.5    331.8
3 and 7    261.4     0          37.8     234.1  559.7    325.5
=========  ========  =========  =======  =====  =======  ========

(ps at SS; the root adds 26.3 ps to each). Banks 3 and 7 take no padding
and set the common arrival; banks 2 and 6 were padded by one stage on the
script's estimate and came last.

The express trunk to banks 2, 3, 6 and 7 takes 249 to 261 ps. Its stage
into bank 3 and 7's tap (``clk_express_9`` driving 210 um of wire, 151 um
of it on M4 and 59 um on M6) takes 42.6 ps in the driver and 36.1 ps in the
wire, against 42.6 and 14.8 ps for the next stage of 150 um on M6. Run
22b's trunk nets ran 125 to 151 um on M4 in five of the 19 express stages
and on M4 or M5 in nine register trunk stages, although the flow names M6
and M7 as the clock layers. The platform's global route set-up passes that
range to the router (the block reads 6 to 7), and a global route of run
21's tree with and without the range set again gave the same congestion,
the same clock guides on every layer and the same arrival at every bank
pin, so the router does not apply it to these nets. Nor did an incremental
route of five trunk nets, after reconnecting a pin of each, move them.

Estimate
--------

Run 22b's sign-off SPEF, with the resistance of the 59 trunk and root nets
halved, their ground capacitance raised by 30% and their coupling lowered by
30% (what a double width and spacing would roughly give), and timed again by
``make clock-stages`` (an estimate, not a routed layout):

=========  ===============  ================  ========  ==========
bank       express, 22b     express, scaled   latest    bank pin
=========  ===============  ================  ========  ==========
0 and 4    179.4            154.3             528.9     294.6
1 and 5    178.6            153.3             527.8     293.7
2 and 6    249.2            206.5             523.3     289.6
3 and 7    261.4            214.2             510.3     276.2
=========  ===============  ================  ========  ==========

The register trunk to the west strip fell from 179.8 to 165.6 ps and the
express trunk to the east strip from 357.0 to 302.1 ps. With the far banks
47 ps earlier and no other tap padded less, the latest sink would be about
542 ps before the taps are padded again to the lower arrival.

Change
------

With ``PACKER_TRUNK_RULE=1``, ``packer_clock_tree.tcl`` creates the rule
``CLOCK_TRUNK`` (double width and spacing on M2 to M7), puts it on the 71
nets of the trunks, the roots and the bank taps, and pads the taps with
clock wires estimated at half of M6's resistance. It was reviewed as
design review K18 to K33 before routing.

Results
-------

The tree stage put the rule on 71 nets and predicted a common arrival of
496.5 ps for ``clk`` and 370.9 ps for ``ring_clk`` (run 21: 530.8 and 406.0
ps, the same placement). Global routing ended with no overflow after 39
minutes (run 21: 19.5), and dropped the rule on four ``ring_clk`` bank taps
(``ring_clk_tap_6`` to ``ring_clk_tap_9``, warning GRT-0273), as it dropped
the tree builder's own rule on three leaf roots in run 21 too. The repair
after it took setup from -70.8 to +11.7 ps and hold from +3.7 to +8.0 ps,
with 238 hold buffers (run 21: from -56.3 to +10.3 ps, 67 buffers).

Detailed routing on 3 threads did not converge:

==================  ================  ================
iteration           run 21            run 24
==================  ================  ================
0                   7,263             10,485
1                   762               2,504
2                   311               2,003
3 to the end        11, 1, 0          (stopped)
==================  ================  ================

Of the 2,003 violations after the third iteration, 1,454 were "Rect Only"
(76 on M2, 39 on M3, 282 on M4, 962 on M5, 89 on M6, 6 on M7): the rule's
wide wires, where they join the default-width stubs at the pins and the
vias, make shapes that are not rectangles, which the kit's metal rules
forbid, and the router does not repair them. The next most frequent were
metal spacing (165) and end-of-line keep-out (143). The run was stopped
after 3 h 26 min of detailed routing, so its insertion delay on a routed
layout was not measured.

Verdict
-------

The third attempt missed the target: the trunk rule, which the estimate
says would take the far banks 43 to 47 ps earlier, cannot be routed clean
in this kit as written. The 560 ps target is listed in ``signoff/pending``
with its best figure, 565.5 ps (runs 21, 22b and 23). A rule limited to M6
and M7, where fewer shapes broke the rule, or a second, parallel trunk wire
on those layers would need a new review and a routed run; neither was tried.
The option stays in the clock tree script, off by default.
