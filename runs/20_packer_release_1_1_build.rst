First builds of the release 1.1 top
====================================

Run 20 is the top built by make, on 12 threads, with the release 1.1
changes of runs 18 and 19 together: the bank views with slew tables, the
wide gate cloned onto the express trunk, every clock net on M6 and M7, the
15 ps lead of the input registers, HB4xp67 for hold at the flow's default
buffer limit, and no hold padding behind bank outputs. The bank is run 16's
layout. Its views were written again by the new writer and its sign-off run
again on them (SIGNOFF PASS, 28 passed, 3 cores, 41 minutes, figures on
record unchanged). The top was built from synthesis, since its settings
changed.

Run 20a
-------

========================================  ==============  ===============
figure                                    run 16          run 20a
========================================  ==============  ===============
common arrival predicted, clk / ring_clk  572.3 / 440.4   525.5 / 398.7
hold buffers at global route              \-              1,892
global route overflow                     0               0
detailed route violations                 0               0
setup WNS, flow extraction, ps            +22.6           -1.3
hold WNS, flow extraction, ps             +1.3            -7.1
pins over the flow's slew target          8               232
========================================  ==============  ===============

Three faults showed on the routed database (``6_finish.rpt``):

- The clock tree script connected each copy of the flit gate to the test
  enable net of the original gate, a ``scan_en`` branch in the north-west
  of the die. With copies up to 250 um away the branch reached 1,726 ps of
  slew at the copies' SE pins, and the flops on that branch 546 ps. The
  flow's repair had not buffered it.
- ``open_valid`` into ``u_open_control/claimed[7]`` missed setup by 1.3 ps.
  The register counts as an input register, so it took the 15 ps lead,
  although its input runs through two gates of the open control.
- Detailed routing moved hold by up to 15 ps from the global routes'
  estimate: ``u_open_control/broadcast_mask[6]`` into bank 3's open mask
  pin went from +8.6 ps to -7.1 ps, and 86 ingress data bits of lane 3 to
  about -2 ps at FF.

Fixes, in the flow of run 20b:

- Each copy, and the original gate, takes its test enable from the
  ``scan_en`` net of one of its own registers, which lies beside it.
- Only registers reached from an input port through buffers and inverters
  take the lead: 1,156 instead of 1,183.
- The ECO stage repairs setup and hold on the extracted parasitics to 5 ps,
  after its slew sizing. On run 20a's routed database the step found 3
  setup and 5 hold endpoints in the flow's corners and took setup from
  -1.3 ps to +10.1 ps and hold from -7.1 ps to +5.6 ps, with one cell
  resized and three hold buffers; its detailed routing was not finished.

Run 20b
-------

Run 20b started again at the clock tree stage with the three fixes. Every
gate copy's test enable now spans at most 95 um. The global router needed
98 extra iterations to clear its overflow, against 9 in run 20a, and ended
with none; it turned off the non-default rule of three leaf root nets to do
so. After its repair the global routes gave +13.1 ps of setup and +10.0 ps
of hold, with 2,014 hold buffers (1,670 on input ports, 285 on scan paths,
44 on the ring, 15 inside the top), against 7,312 in run 16.

Detailed routing ended with no violation, and the flow's report on the
routed database gave -3.6 ps of setup, +3.4 ps of hold and 210 pins over
the flow's 220 ps slew target (the worst 459 ps at ``bank7/ring_in_data[38]``,
none at a gate copy). The ECO stage sized 63 drivers for slew, then its
repair found 3 setup and 2 hold endpoints and left +9.9 ps of setup and
+5.5 ps of hold on the flow's view, with 170 nets to route again.

The project's flat checks were run on run 20b's routed database before its
ECO, with the flow's own netlist and extraction of the top and the bank's
sign-off netlist and parasitics (``sta`` sessions of the flat loader, the
same scripts as ``make checks``):

====================================  ======================  ======================
check                                 run 16                  run 20b, before ECO
====================================  ======================  ======================
clk insertion, SS / FF                594.9 / 398.0 ps        569.4 / 364.5 ps
clk skew, SS / FF                     52.4 / 63.0 ps          87.5 / 62.3 ps
ring_clk insertion, SS                481.2 ps                432.6 ps
flat setup, SS / TT                   +21.0 / +230.7 ps       +21.0 / +230.7 ps
flat hold, SS / TT / FF               +15.9 / +12.9 / +2.0    +28.7 / +14.4 / +5.0
shift hold, FF                        \-                      +5.0 ps
bank budgets, func, least slack       +8.1 ps                 +27.1 ps
====================================  ======================  ======================

Insertion is 25 ps under release 1.0's at SS and 34 ps at FF, but 9.4 ps
over the 560 ps aimed at. The top's registers sit at 481.9 to 537.8 ps at
SS, and the banks at 524.8 to 569.4 ps, about 20 ps after the arrival that
the clock tree script aimed their pins at. The script counts a bank as its
pin arrival plus the midpoint of its view's clock tree paths, 198 ps, which
are nominal and at an ideal clock edge, while the bank's flops come 199 to
234 ps after the pin with the late derate and the pin's 25 ps slew, a
midpoint of 217 ps (run 17). The same offset showed in release 1.0 (a
target of 572 ps and bank 3's latest flop at 594.9 ps). Counting the bank
at its derated midpoint would take one padding stage from each bank tap,
about 18 ps, and bring insertion to about 551 ps and skew to about 70 ps;
it was not run.

Not run on run 20b: its ECO's detailed routing had not ended when this
record was written, and neither the top's sign-off nor ``make checks``,
``make views`` and ``make view-flat`` ran on it. The figures above are from
the flow's extraction of the database before the ECO, not sign-off's.
