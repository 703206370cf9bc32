Top ECO: incremental detailed route
===================================

Run 26 takes the top's routed base database of release 1.1 (run 21's base
route, byte for byte the one that run 23 rebuilt) and its bank views, copied
into a scratch work folder, and runs the ECO stage on them at 4 threads, one
run at a time. The ECO's repairs are unchanged: 73 drivers sized to
BUFx12f, 25 nets split at their bank crossings and 18 hold buffers, with
setup +14.5 ps and hold +7.2 ps on the base database's parasitics, as in
runs 21 and 22a. What changed is how the ECO routes: it now routes the nets
that it changed and keeps every other wire, where run 22 destroyed the wire
of every one of the 23,963 signal nets and routed them all again.

Cause of DRT-1231
-----------------

The detailed router works in boxes of 7 by 7 gcells (3.99 um), whose edges
lie on gcell lines and shift from one iteration to the next. Where a box
edge cuts a net that it routes, the wire keeps a vertex exactly on the
line, and the base route left such vertices on the nets' own pins. Both
pins on which the ECO routes of runs 21 and 22a stopped are of this kind,
on the M2 pin strap of an ``SDFHx1``, with the pin's preferred access point
across the line (9 nm and 975 nm from it):

====================================================  ========  ============  =================
pin                                                   net       vertex on M2  preferred access
====================================================  ========  ============  =================
``lane\[1\].u_ingress_port/pin_tag\[13\]$_DFF_P_/D``  net539    x 17.100 um   x 17.109 um
``u_flit_assembly/flit_data\[124\]$_DFF_P_/SE``       net12946  x 176.700 um  x 175.725 um (M1)
====================================================  ========  ============  =================

The two vertices lie on gcell lines 30 and 310, both 2 modulo 7, so on
the edges of one set of boxes, and both runs stopped at the start of the
tool's 2nd optimization iteration, as did the window below. When a box
with its edge on such a line is opened, the box on the wire's side finds
the pin through the vertex on its edge but none of the pin's access points
inside it, which is what the message says. The router's source was not
read, so this account rests on the geometry, the query and the window runs
below. A query of the base database for wire vertices that lie on a gcell
line, on a pin of their own net, with the pin's preferred access point off
that line, finds 11 pins of standard cells: 7 on lines that are 2 modulo 7,
among them both pins above, and 4 on lines that are 5 modulo 7. (42 more
vertices on gcell lines sit on bank pins, whose M5 tracks run along the
line, so their access points lie on it.)

The stop was reproduced on a window of the routed base, 25.5 by 20.5 um
around the first pin (x 0 to 25.5 um, y 96 to 116.5 um, between the bank
rows): 1,930 cells, the 1,752 nets inside it with their wires, the 185
nets that cross its edge ripped up, everything else removed. A plain
``detailed_route -droute_end_iter 64 -verbose 1``, as the base route ran it,
stopped on the same pin after 3 minutes::

    [INFO DRT-0199]   Number of violations = 283.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin lane\[1\].u_ingress_port/pin_tag\[13\]$_DFF_P_/D does not have access point

The same window with the nets of its 3 flagged pins ripped up as well
routed clean (0 violations after four iterations) and kept the wires of
1,747 of its 1,752 nets. Routed through its first two iterations only, the
window left 1,750 of the 1,752 kept wires exactly as they were. Its 2nd
iteration took 30 s against 80 s for each of the first two, since it opens
only boxes with violations left, which is why the stop came only where the
ECO's own routes left a violation beside such a pin, ten to twenty minutes
into the full die.

Ideas that did not hold:

- Access points computed with the kept wires in place. ``pin_access`` in a
  session on run 22a's ECO database, with its kept wires, gave the failing
  pin the same preferred access point that the base route had stored (M2,
  x 17.109 um, y 111.357 um), and the same as the base for every pin of the
  cells that the ECO left alone, but 10 pins of 5 cells that were not
  examined. The router counted no pin without access points
  (``#stdCellPinNoAp = 0``) in the base route, in run 22a and here.
- Legaliser and filler moves. Run 22a locked every unchanged cell, and the
  window moves no cell and has no filler, and both stopped on the pin.
- Via-in-pin and the flow's other routing settings. The base route ran with
  ``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5`` alone, since
  no ``VIA_IN_PIN_*``, ``OR_SEED``, ``OR_K``, ``DISABLE_VIA_GEN`` or
  ``REPAIR_PDN_VIA_LAYER`` is set for this design, and the window stopped
  under the same bare call.

One attempt to show the vertex alone decides it did not decide: the
window with net539's wire written again through ``dbWireEncoder``, merged
into one M2 segment, passed the second iteration, but so did a control
written again with the vertex kept, because the rewritten wire changed the
first iteration's result (287 violations against 283) and left no
violation in the failing box.

Fix
---

The ECO stage is now two runs. ``packer_eco.tcl`` keeps its repairs, locks
every unchanged cell while the legaliser places the new and resized ones
(141 cells, at most 0.9 um), rips up the 215 nets whose pins changed or
moved, ends the incremental global route and writes ``5_4_eco_grt.odb``.
``packer_eco_route.tcl`` then rips up the kept nets that the query above
flags, routes in detail with the flow's own settings, counts the
violations left and reports the nets routed again and the wire kept, by
layer, from the database. The eco rule in ``flow/packer.mk`` runs it
between the two, and its stamp covers it.

Results
-------

The ECO ran as the eco rule runs it (``make ... FLOW_VARIANT=eco ...
run``, with ``BANK_VIEWS`` on the copied views), at 4 threads, from 08:07
to 10:06 (UTC), while other builds shared the machine: the repair run took
1 min 24 s, the routing run 1 h 57 min, of which ``detailed_route`` took
1 h 51 min 31 s, with a peak of 17.5 GB by the router's own count. It
flagged 11 kept nets, the 11 pins above, and routed clean in seven
iterations::

    packer eco route: 11 kept nets end on a pin at a gcell line
    [INFO DRT-0199]   Number of violations = 2491.
    [INFO DRT-0199]   Number of violations = 301.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 297.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    packer eco route: 0 violations left
    packer eco route: 24572 nets came with wires, 24434 kept them and 138 were routed again

The 138 nets routed again are the 11 flagged and 127 that the router took
up beside the changed ones. Nets and wire, counted from each database
(signal and clock nets; wire length as the path segments' length, in um):

========================  ==============  ==============  ==============
figure                    base route      run 22's ECO    run 26's ECO
========================  ==============  ==============  ==============
nets with wires           24,719          \-              24,787
nets routed by the ECO    \-              23,963          353 (215 + 138)
nets that kept the base   \-              clock nets      24,434
wire, M2                  172,550.5       \-              171,626.1 (165,523.9 kept)
wire, M3                  89,884.0        \-              88,823.2 (82,394.2 kept)
wire, M4                  116,235.7       \-              116,636.3 (114,019.1 kept)
wire, M5                  34,204.6        \-              34,569.3 (32,673.6 kept)
wire, M6                  30,059.4        \-              30,501.8 (29,155.3 kept)
wire, M7                  2,356.2         \-              2,525.1 (1,937.1 kept)
wire, total               445,290.4       \-              444,681.9 (425,703.2 kept)
router's violations       0               0               0
========================  ==============  ==============  ==============

So 95.6% of the base's wire stays exactly as it was. The new wire lies
along 353 nets, over the 141 new and resized cells and the fillers around
them, and it still touches every routing layer from M2 to M7 and its vias
somewhere, so each of those masks changes, but only there.

``packer_eco_extract.tcl`` and ``packer_eco_vt.tcl`` then ran as the eco
rule runs them, on the flow's extraction (setup at SS, hold at FF):

==========================  ==============  ==============
step                        run 22b         run 26
==========================  ==============  ==============
before the swaps            -13.3 / -1.1    -12.1 / +7.0
after the swaps             +10.3 / +7.3    +10.0 / +7.0
cells swapped               97              58
==========================  ==============  ==============

(setup / hold in ps, with the swaps' hold margin of 10 ps in both). The
worst setup before the swaps is again the input path into lane 0's sector
gate enable, at -12.1 ps against -13.3 ps after the full route, so that
loss does not come from routing the untouched nets again. The ECO's repair
judged its new nets without parasitics (EST-0027), which is the likely
source. 31 pins stay over the ECO's 280 ps slew limit after the swaps,
the worst at the port ``scan_out[18]`` (380.5 ps) and at
``bank7/ring_in_valid`` (365.3 ps), as after run 21's full route (35,
``scan_out[11]`` at 396.0 ps).

Not run
-------

The eco variant's finish and GDS stages, sign-off (DRC, LVS, timing and
slew on its own extraction) and ``make checks`` were not run on run 26's
database, so the DRC figure above is the router's count only. The first
look at the full die, with one net ripped up and no ECO, was stopped at 20%
of the first iteration (16 minutes, 15.7 GB), since the full die costs
about 50 minutes an iteration at 4 threads however few nets change; the
window served instead. The flow stages ran in a scratch work folder, not
in the build folder's eco variant, and from the copies, not from an empty
build folder; ``make -n packer-final`` in a fresh clone lists the new
routing step between the ECO and the extraction.
