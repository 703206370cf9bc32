M7 over the banks: the top's crossings opened to the global router
====================================================================

Run 32a's top failed sign-off on nine buffers that the ECO had put where
long nets cross a bank row (up to 587 ps of slew against 320 ps) and on the
setup goal (+2.7 ps against +10 ps). Both came from one cause in the global
router. Run 33b mends the ECO alone on run 32a's routed top, and run 33
builds the top again from global routing with the same fix. Both use run
31's bank.

Cause
-----

The nine nets were split pieces of nets from the north strip to the spine.
The ECO put a BUFx12f at each end of the crossing, at x 300 um, but its
incremental global route took the piece between them east to bank 3's edge
and back::

    eco_cross_34_a_net   M2  300.4 -> 395.6 at y 116.3
                         M3  395.0 from y 116.3 to 191.0
                         M2/M4  395.0 -> 300.9 at y 191.0

That is 190 um on M2 and M3 where 76 um would do. No route of the top used
M7 over a bank (the flow's final DEF had no M7 wire across y 150 over any
bank), although M7 is free there and the plan crosses the banks on it.
Every crossing ran in the 0.5 um strips that the bank's abstract leaves
open along its east and west edges, and once the ECO had filled the strip
at bank 2's east edge, the router went round.

A placed test net from (345, 192.5) to (345, 115.3) over bank 3 showed the
rule:

=====================================================  ==========================
set-up                                                 global route of the net
=====================================================  ==========================
the design as routed                                   M2 and M3 by bank 3's west
                                                       edge strip, 150 um
bank 3 removed                                         straight on M3, 77 um
one bank in a small test block, abstract with M1 to    round the bank on M2 and
M6 obstructed                                          M3
the same with M1 to M5 obstructed                      straight on M7
the same with M1 to M5 obstructed and a top-level M6   straight on M7
obstruction over the bank
=====================================================  ==========================

So the global router takes no route over a hardened block on the layer just
above the block's highest obstruction, while the same obstruction given at
the top leaves that layer open. ``flow/scripts/packer_route_view.tcl`` gives
each bank a copy of its abstract without the M6 obstruction (``bank_route``,
with a renamed copy of each timing view, so that the timer keeps its
arcs), and the top the removed M6 box, while the global router works. The
banks take their own abstract back before the database is written. The
detailed router reads the real abstract, on which M7 is free. The global
router's M7 resources rose from 474,594 to 1,136,622 after derating.

Run 33b: the ECO alone
----------------------

``make packer-build`` at 50f6628 on 6 threads in a second checkout, from
the ECO on run 32a's routed top. The ECO still sized 84 drivers and split 57
nets, but the split pieces now ran straight over the banks. Sign-off (not
recorded) failed only the setup goal::

    fail setup_slack_func_SS_ns: 0.005528 (at least 0.01)
    SIGNOFF FAIL packer (not signed off): 28 passed; failed: goals

The worst path was run 32a's: ``scan_in[43]`` from the south edge into bank
6's scan pin on its spine edge, a net that still ran through an edge strip
(94 ps of wire, 283 ps of slew at the bank pin), since the ECO does not
reroute it.

Run 33: the top from global routing
-----------------------------------

``make packer-build`` at bfeb55d on 8 threads, from global routing on run
32a's tree, 02:57 to 04:34. Synthesis to the tree stage were kept. Their
content stamp changed only because ``flow/packer/config.mk`` gained the
global route hook, which no earlier stage reads, so the synthesis stamp's
date was set back by hand. A clean ``make signoff`` builds every stage.

==============================  ==================  ==================
figure                          run 32a             run 33
==============================  ==================  ==================
global route time               25 min (12 thr.)    9 min (8 thr.)
global route wire length        505,758 um          483,926 um
M7 / M3 demand                  10,330 / 163,643    50,640 / 130,688
global route overflow           0                   0
setup, hold after its repair    +10.2, +9.6 ps      +15.9, +9.6 ps
first detailed route pass       7,547 violations    7,195 violations
detailed route                  0 violations        0 violations
flow's final setup (base)       +3.2 ps             +21.9 ps
ECO: drivers sized, nets split  84, 56              0, 0
ECO: nets routed again          1,779 + 260 kept    1,430 + 190 kept
flow's final setup, hold        -1.7, +10.7 ps      +21.4, +9.7 ps
sign-off                        FAIL, 27 passed     **PASS, 29 passed**
sign-off setup at SS            +2.7 ps             +21.4 ps
sign-off hold at FF             +8.5 ps             +10.0 ps
==============================  ==================  ==================

The ECO found only one pin over its 300 ps limit (a flit register's scan
input, which crosses no bank) and left it; sign-off reads it at 301.4 ps
against 320 ps. Sign-off, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The picture shows the M7 wires of the top, run 32a above and run 33 below
(``flow/scripts/layout_image.tcl`` with ``IMAGE_LAYERS=M7`` on each final
database, scaled to 1,050 pixels by ImageMagick's ``convert`` and stacked):

.. image:: ../doc/images/run33_m7_over_banks.png

``make checks``, ``make hold-buffers`` and ``make power-groups`` on run 33
(bank: run 31's sign-off run, whose folder was copied from the earlier
build):

===============================  ==============================================
check                            run 33
===============================  ==============================================
flat timing                      setup +21.4 ps (SS), +215.8 ps (TT), +298.7 ps
                                 (FF); hold +24.3 ps (SS), +17.5 ps (TT), +10.0
                                 ps (FF); the same hold in shift mode
clock insertion, ``clk``         569.6 ps (SS), 421.1 ps (TT), 336.8 ps (FF);
                                 skew 73.5, 47.8, 37.4 ps
clock insertion, ``ring_clk``    465.6 ps (SS), 341.1 ps (TT), 282.7 ps (FF);
                                 skew 46.8, 23.7, 28.5 ps
clock slew, every pin            ``clk`` 45.5 ps (SS), 39.2 ps (TT), 38.2 ps
                                 (FF); ``ring_clk`` 48.4, 44.0, 42.8 ps; the
                                 same in shift mode
views against flat timing        72 of 72 groups; views at most 2.6 ps
                                 optimistic in setup, 1.1 ps in hold
scan shift, four-state, SLVT     pass; SLVT top 12.7%, bank 7.7%
hold buffers, power of the top   2,608; 18.47 mW at TT
**bank budgets**                 **fail**, below
===============================  ==============================================

``make budget-check`` fails on both halves. The late half misses as on
the base, a little further: ``read_line[4]`` of banks 3 and 7 by 25.0 and
21.3 ps and ``lane1_data[21]`` of the same banks by 1.0 and 0.6 ps (func
mode at SS; the base's bank 3 ``scan_in[0]`` and ``scan_out[0]`` misses
are gone). The early half, met on the base with +4.6 ps, now misses by up
to 16.1 ps at SS (``word_data[4]`` of banks 1, 2, 5 and 6, bank 5's
``lane1_credit``, bank 4's ``ring_out_data[37]``) and 8.1 ps at FF (the
word group of banks 1, 2, 3 and 6, bank 4's credits and ``ring_out``), in
both modes. Flat hold stays at +10.0 ps, because the bank's own paths are
longer than its share. Nothing in the flow holds the top's share of a bank
path to its budget.

Two paths of the flat design at SS (sign-off's netlists and parasitics,
read after the run) show where the shares go:

- Bank 3's ``read_line[4]`` leaves ``u_release_control`` through an INVx4
  and six placement buffers, three of them BUFx2 that each drive 18 to 21
  fF at 118 to 141 ps of slew; the bank pin is reached 561 ps after the
  launch register's clock pin. The flat path still has +40.0 ps of setup.
- Bank 6's ``word_data[4]`` reaches ``flit_data[388]`` through the bank's
  own output buffer and 0.5 ps of top wire, and that flit register's clock
  (``u_flit_gate`` copy 4) comes 80 ps after the bank's word register's on
  the minimum path. The early figure of 0 assumes the top's capture clock
  is no later than the bank's launch clock, so this group needs delay on
  the top's side. The flat hold slack of the path is +87.0 ps.

Why the word groups lost their early margin between the base and run 33
was not traced further.
