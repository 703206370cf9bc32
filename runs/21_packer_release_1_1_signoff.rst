Release 1.1 top to sign-off
===========================

Run 21 is the top built by make on 12 threads from its clock tree stage on,
with the changes that run 20b called for: the clock tree script counts a
bank at its derated arrival and pads with BUFx3, and the ECO stage splits
the nets that its sizing leaves over the slew limit and repairs hold to
8 ps. Synthesis, floorplan and placement are run 20b's, which the content
stamps kept, and the bank is run 16's layout with run 20's views and
sign-off. The build folder is a working one, not an empty one, so this is
not the release build.

Clock tree and routing
----------------------

The script measured 19.8 ps a padding stage with BUFx3 (18.6 ps with
BUFx12f in run 20b, 27.6 ps with BUFx4 in a trial that was stopped at the
tree stage). Counting the banks at their derated arrival took one padding
stage from each bank tap and raised the common arrival from 525.5 to
530.8 ps for ``clk`` and from 398.7 to 406.0 ps for ``ring_clk``, since a
bank tap with no padding now sets it:

==============  ==============  ===============  ===============
tap             run 20b         run 21           kind
==============  ==============  ===============  ===============
clk_tap_27      1 stage         0 stages         bank clock pins
clk_tap_28      2 stages        1 stage          bank clock pins
clk_tap_29      5 stages        4 stages         bank clock pins
clk_tap_30      5 stages        4 stages         bank clock pins
==============  ==============  ===============  ===============

Global routing again needed about a hundred extra iterations and ended with
no overflow. Detailed routing took 41 minutes and ended with no violation.
The flow's report on the routed database gave setup +18.5 ps and hold
+2.1 ps, with 218 pins over the flow's 220 ps slew target (the worst
431.7 ps at ``bank7/ring_in_data[39]``).

ECO
---

The ECO sized 73 drivers to BUFx12f. 25 nets stayed over its 280 ps limit
and each was split at its bank crossing. Its repair found no setup miss and
19 hold endpoints under 8 ps, inserted 18 hold buffers and stopped at
+7.2 ps (``u_open_control/pin_mask[4]``, RSZ-0064), with setup at
+14.5 ps.

The first two attempts routed only the changed nets again (316), then
those nets and every net of a cell within 1 um of a new, moved or resized
cell (1,666). Both stopped at the start of the second optimization
iteration of detailed routing:

    [ERROR DRT-1231] Pin lane\[1\].u_ingress_port/pin_tag\[13\]$_DFF_P_/D does not have access point

The flop was not beside a changed cell: a replay of the ECO to its
placement found no new, moved or resized cell within 6 um of it along its
row or in the rows above and below, and its D net (from ``input540``) was
untouched. The router had ripped up that net for a violation nearby and
found no access point for the pin. The likely cause, not shown, is that an
incremental route computes access points only for the nets that it starts
with. A retry that read the failing pin
from the log found the log not yet written and stopped. The third attempt
destroys every signal net's wire and routes them all from their guides,
with the clock nets' wires kept.

The third attempt routed all 23,963 signal nets in 50 minutes and ended
with no violation. The flow's report on that database::

    tns max -15.47
    worst slack max -13.27    ingress0_valid to lane[0].u_ingress_port/u_sector_gate/u_cell
    hold violation count 1    open_valid to u_open_control/pin_valid (-1.08 ps)
    max slew violation count 35    scan_out[11] 396.0 ps, bank7/ring_in_valid 367.4 ps

The ECO's sizing, split and repair were judged on the routes of the base
database, and the full reroute made new routes for every net, so they no
longer held. An ECO that routes every net again needs its repairs judged
after that route, or a route that keeps the untouched wires.

Sign-off
--------

The top's sign-off was run on the ECO's database without ``--record``, on
10 cores, in its own folder (``--out build/signoff/packer21``)::

    FAIL  electrical   slew/func/SS: 3 pins over; worst u_release_control/_0645_/B 0.3286 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.017841 ns, ingress0_valid to lane[0].u_ingress_port/u_sector_gate/u_cell/ENA; 4 of 10764 endpoints miss
                       hold/func/FF: -0.001715 ns, open_valid to u_open_control/pin_valid$_SDFF_PN0_/D; 1 of 10762 endpoints miss

The split nets no longer appear among the slew misses, which fell from 8
pins up to 407 ps in run 20b to 3 pins up to 329 ps on other nets.

The verdict was ``SIGNOFF FAIL packer (not signed off): 27 passed; failed:
slack, electrical, record``, ``record`` failing because a new top's
figures differ from release 1.0's on record. DRC, LVS, IR and every other
group passed. Its figures beside run 20b's:

====================================  ==============  ==============  ==============
figure (sign-off)                     run 16 (1.0)    run 20b         run 21
====================================  ==============  ==============  ==============
setup, SS                             +22.4 ps        +17.9 ps        -17.8 ps
hold, FF                              +2.0 ps         +4.7 ps         -1.7 ps
port register skew, clk, SS/TT/FF     43.9 at FF      29.3/22.8/22.7  24.9/17.7/27.5
clock pin slew, TT                    \-              24.2 ps         23.4 ps
placed cells (sign-off's count)       28,452          23,165          22,799
cell area                             3,703.8 um2     3,390.3 um2     3,309.3 um2
====================================  ==============  ==============  ==============

Clock figures
-------------

``clock_insertion.tcl`` was run on the ECO's database with the flow's
netlist and extraction of the top and the bank's sign-off netlist and
parasitics, as in run 20:

====================================  ==============  ==============  ==============
figure                                run 16 (1.0)    run 20b         run 21
====================================  ==============  ==============  ==============
clk insertion, SS / FF                594.9 / 398.0   569.4 / 364.5   565.5 / 361.8
clk skew, SS / FF                     52.4 / 63.0     87.5 / 62.3     63.2 / 62.5
clk top sinks, SS                     542 to 585      481.9 to 537.8  502.4 to 556.0
clk bank sinks, SS                    \-              524.8 to 569.4  519.8 to 565.5
ring_clk insertion, SS / FF           481.2 / 337.4   432.6 / \-      440.5 / 281.5
ring_clk skew, SS / FF                38.6 / 68.6     50.5 / \-       47.8 / 57.3
====================================  ==============  ==============  ==============

The bank model now holds. At bank 2 the pin arrives at 329.4 ps at SS and
its sinks at 201.5 to 236.1 ps after it, a midpoint of 218.8 ps against the
216.3 ps that the script counts. The tap of banks 2 and 6 was predicted at
529.6 ps, but their pins arrive 16 ps after the script's estimate on
placement parasitics, so they still come last: insertion is 565.5 ps, 5.5
ps over the 560 ps aimed at. The top's own sinks also spread to 556.0 ps,
25 ps after the common arrival, from the leaf trees. Skew fell from 87.5 to
63.2 ps.

Power and hold buffers
----------------------

``make power-groups`` on run 21's sign-off folder and ``make hold-buffers``
on its layout, against run 20b's (mW at TT on the workload):

====================  ==============  ==============  ==============
group                 run 16 (1.0)    run 20b         run 21
====================  ==============  ==============  ==============
clock network         6.854           7.446           5.885
of it padding         1.912           2.197           0.670
registers             5.469           5.466           5.464
logic                 5.644           5.648           5.659
hold buffers          2.095           0.379           0.276
port buffers          0.491           0.483           0.478
top's own total       20.55           19.42           17.76
hold buffers, count   7,312           2,014           1,567
====================  ==============  ==============  ==============

The BUFx3 padding took 1.5 mW from the clock network, and the top's own
power is under the 18.5 mW aimed at. The hold buffers of run 21 split into
1,194 on input ports, 263 on scan paths, 44 on the ring and 66 inside the
top.

Not run on run 21: ``make checks`` and ``make views``, since its sign-off
failed.

Next
----

The ECO must keep the untouched wires, as run 20b's did, and get past
DRT-1231: the nets of the pins that the router reports are to be routed
again in a further pass, read from a log that is written by then, or the
repairs are judged once more after a full route. The bank pins' arrival on
placement parasitics, 16 ps early at banks 2 and 6, and the leaf trees'
spread decide the insertion delay now.
