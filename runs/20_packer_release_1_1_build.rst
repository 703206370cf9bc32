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

The figures above are from the flow's extraction of the database before
the ECO, not sign-off's.

Run 20b's ECO and sign-off
--------------------------

The ECO stage ended (its detailed routing of 170 nets clean) and the top's
sign-off was run on it without ``--record``, on 10 cores, in a folder of
its own (``signoff run signoff/packer.toml -j 10 --out
build/signoff/packer20b``), with the bank's sign-off of run 20:

    SIGNOFF FAIL packer (not signed off): 28 passed; failed: electrical, record

- ``electrical``: 8 pins over the 320 ps slew limit at SS in both modes,
  the worst ``place12270/A`` at 407.4 ps, then 375.5, 353.8, 347.8, 339.5,
  339.3, 337.5 and 325.6 ps. Each is the input of a repeater behind a
  BUFx12f, on a net from the north strip to the spine or from the south
  strip to the spine. The nets cross a bank row through the strip, about
  1 um wide, that the bank's abstract leaves open below M6 along its east
  and west edges: ``net12261`` runs 42 um on M2 to bank 2's east edge, 91 um
  down M3 in that strip and 42 um back on M2, 200 um on M2 and M3 for a
  91 um span, where no driver size helps. Release 1.0's routes crossed the
  bank rows the same way (about 250 nets with over 20 um in those strips in
  run 16 and in run 20b); there the ECO's sizing had sufficed.
- ``record``: cell area and wire length differ from release 1.0's recorded
  figures, as expected of a new top; the run was not a recording one.

Every other group passed: timing in both modes and all corners, clocks,
DRC, LVS, IR, power and the rest. Sign-off's figures on run 20b:

====================================  ======================  ======================
figure (sign-off)                     release 1.0, run 16     run 20b
====================================  ======================  ======================
setup, SS                             +22.4 ps                +17.9 ps
hold, FF                              +2.0 ps                 +4.7 ps
port register skew, clk, SS/TT/FF     43.9 ps at FF           29.3 / 22.8 / 22.7 ps
clock pin slew, TT                    \-                      24.2 ps
placed cells (sign-off's count)       28,452                  23,165
cell area                             3,703.8 um2             3,390.3 um2
top's own power, TT, workload         20.55 mW                19.42 mW
====================================  ======================  ======================

``make power-groups`` on that sign-off run gave (mW, release 1.0 in
brackets): clock network 7.446 (6.854), of it padding stages 2.197 (1.912)
and leaf buffers 3.801 (3.727); registers 5.466 (5.469); logic 5.648
(5.644); hold buffers 0.379 (2.095); port buffers 0.483 (0.491).

Hold at FF, +4.7 ps, fell short of the +5 ps aimed at by 0.3 ps: the ECO
had repaired hold to 5 ps on the flow's extraction. The power is 0.9 mW
over the 18.5 mW aimed at, the padding stages being the largest share that
serves no function but the skew.

Changes for run 21, from these results:

- The ECO splits each net that stays over its 280 ps limit once its driver
  is at BUFx12f, with a BUFx12f at each end of its bank crossing, just
  outside the bank row, as its global route's guides place the crossing.
  On run 20b's routed database it split 30 nets, and the slews at the new
  buffers' inputs were 19 to 61 ps on placement estimates.
- The ECO repairs hold to 8 ps and setup to 5 ps.
- The clock tree script counts a bank at its derated arrival (above), and
  pads with BUFx3 (19.8 ps a stage at SS) instead of BUFx12f (18.6 ps).
