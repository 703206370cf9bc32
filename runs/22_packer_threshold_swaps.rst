Release 1.1 top: ECO routes and threshold swaps
===============================================

Run 22 takes run 21's top from its routed base database and tries two ways
past the two faults of run 21's ECO stage: an incremental route that stopped
with DRT-1231, and a full route that moved timing after the repairs had been
judged. Synthesis, floorplan, placement, clock tree and routing are run
21's, which the content stamps kept; the bank is run 16's layout with run
19's views and sign-off. The build folder is a working one, not an empty
one, so this is not the release build.

22a: incremental routes
-----------------------

Three changes to the ECO stage, tried together (run 22a):

- Every cell that kept its master and place was LOCKED while the detailed
  placer legalised the new and resized cells, so that no routed neighbour
  moved: 22,253 cells locked, 141 cells legalised (run 21 moved cells up to
  0.9 um all over the die), and 215 nets to route again instead of 316.
- Detailed routing ran in a session of its own, so that a retry could read
  the failing pin from a finished log and rip up that pin's net as well.
- In the second try, every untouched net with a global route guide on M1 to
  M3 within 0.5 um of a new or resized cell was ripped up too: 1,733 nets.

The ECO's repair was the same as run 21's: 73 drivers sized to BUFx12f, 25
nets split at their bank crossings, 18 hold buffers, setup +14.5 ps and
hold +7.2 ps on the base database's parasitics. Each route took 25 to 33
minutes to reach its second optimization iteration (2,466 violations after the
first with the changed nets alone, 4,068 with the 1,733 more) and stopped
there:

============================================  ============================================================
try                                           DRT-1231 on
============================================  ============================================================
changed nets (215)                            ``lane\[1\].u_ingress_port/pin_tag\[13\]$_DFF_P_/D``
the same, that pin's net ``net539`` too       ``u_flit_assembly/flit_data\[124\]$_DFF_P_/SE``
changed nets and 1,733 over new cells         ``lane\[1\].u_ingress_port/pin_tag\[13\]$_DFF_P_/D``
============================================  ============================================================

The first pin was the one of run 21's two tries, so the fault is not the
placement of the new cells: neither locking every other cell nor ripping
up every net over a new cell moved it. The retry script first also read
the tool's own ``Error:`` line as a failing pin and stopped; it was fixed
to read only the ``[ERROR DRT-1231]`` lines. Each retry costs a further
half hour with no bound on the number of pins, so this way was left, and
its script is not in the flow.

22: full route, then threshold swaps
------------------------------------

The ECO stage keeps run 21's full route of every signal net, which routed
clean in 56 minutes, and a new stage (``packer_eco_vt.tcl``) mends what that
route moves without a new wire. It extracts the routed database, and then:

- for each setup endpoint under 3 ps, tries a faster flavor (R to L to SL)
  for each cell of its worst path, the last cell first, and keeps a swap
  where the endpoint gains and hold at the cell's output stays over 2 ps;
- for each hold endpoint under 2 ps, tries a slower flavor in the same
  way, kept where hold gains and setup at the cell's output stays over 3 ps;
- gives the driver of each pin over 300 ps its SL flavor, kept where hold
  at its output stays over 2 ps.

The kit's LEF of the three flavors of a cell differ only in the threshold
implant layer (compared on all 212 cells), so no route changes. The stage
fails if any cell changes in another way, or if any net loses its wires.
The first check was seen to fail in a trial with the resizer's own
threshold move, which took ``HB4xp67_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_SL``;
that move is therefore not used. The second was seen to fail in the first
try of run 22, where the global router's incremental session was ended
after the swaps: that reroutes the swapped cells' nets globally and dropped
the detailed wires of 19 nets, which sign-off's ``parasitics`` group
reported as open. The session is now never ended.

The second try failed sign-off's ``routing`` group with 13,073 minimum area
violations on M2 and some thousand more on M3 to M7, and its ``lvs`` group
with 7 wires of the database missing from the GDS. Sign-off's own note gave
the cause: ``extract_parasitics`` drops the router's patches from the
wires, and the stage had extracted in the session that wrote the database.
The extraction now runs in a session of its own that writes only a SPEF
(``packer_eco_extract.tcl``), and the swap stage reads that. The two tries'
sign-off runs were stopped once these groups had failed.

On run 21's full-route database (the flow's extraction, SS for setup and
FF for hold):

==========================  ==========  ==========
step                        setup (ps)  hold (ps)
==========================  ==========  ==========
before                      -13.3       -1.1
3 setup swaps               +10.3       -1.1
2 hold swaps                +10.3       +6.8
6 slew swaps                +10.3       +6.8
==========================  ==========  ==========

The setup swaps took ``input279`` and ``hold14634`` on the path from
``ingress0_valid`` to the lane 0 sector gate's enable, and ``place9545`` on
a skid register's path, to faster flavors; the hold swaps took
``input1123`` on ``open_valid`` from SL to R. The slew swaps took six
drivers, four of them the BUFx12f that drive split nets, to SL. Ten cells
changed in all. The flow's final report then read setup +10.3 ps and no
hold miss.

Sign-off
--------

The third try's database was signed off with ``--record`` on 10 cores
(``--out build/signoff/packer``): ``SIGNOFF PASS packer: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``. Its figures beside
run 21's and release 1.0's:

====================================  ==============  ==============  ==============
figure (sign-off)                     run 16 (1.0)    run 21          run 22
====================================  ==============  ==============  ==============
setup, SS                             +22.4 ps        -17.8 ps        +6.6 ps
hold, FF                              +2.0 ps         -1.7 ps         +3.1 ps
hold, SS / TT                         +15.7 / \-      \-              +16.3 / +12.5 ps
worst slew, SS                        0.311 ns        0.329 ns        0.320 ns (input1188/A)
port register skew, clk, SS/TT/FF     43.9 at FF      24.9/17.7/27.5  24.9/17.7/27.5
clock pin slew, TT                    \-              23.4 ps         23.4 ps
placed cells (sign-off's count)       28,452          22,799          22,799
cell area                             3,703.8 um2     3,309.3 um2     3,309.3 um2
IR drop, VSS / VDD                    1.70 / 1.59%    1.70 / 1.58%    1.70 / 1.58%
DRC, LVS                              clean           clean           clean
====================================  ==============  ==============  ==============

The worst setup path is the one that the swaps mended, from
``ingress0_valid`` to the lane 0 sector gate's enable (+6.6 ps; the flow
read +10.3 ps). The worst hold at FF is on input bits of lane 2, from
``ingress2_data[76]`` to its pin register (+3.1 ps), where the flow read
+7.9 ps: on these input paths sign-off reads hold about 4.8 ps lower than
the flow's extraction, more than the 0.3 ps of run 20b, and the cause is not
yet found. Hold at FF is therefore over the limit of 0 but under the 5 ps
aimed at.

Setup at SS is 15.8 ps lower than release 1.0's: the input path into the
sector gate's enable carries a hold buffer (``hold14848``, HB4xp67 at
133 ps) that the repair placed for the registers on the same input, and the
sector gate is clocked about 170 ps before the registers.

22b: hold mended to 10 ps
--------------------------

Sign-off read run 22's input-port hold paths about 4.8 ps under the flow's
extraction, so the swap stage's hold margin went from 2 ps to 10 ps; the
same margin guards the setup and slew swaps. On the same full-route
database it made 3 setup swaps, 89 hold swaps and 6 slew swaps, 97 cells in
all; 86 of them took an input port's ``BUFx2`` from L to R. The flow then
read setup +10.3 ps and hold +7.3 ps: the last endpoint under 10 ps,
``u_open_control/pin_valid``, has no cell left whose slower flavor keeps
setup over 3 ps. The stage ran at 3 threads in a scratch work folder and its
finish and GDS stages there, with this script apart from its comments; the
results were then copied into the build folder's eco variant.

Sign-off without ``--record`` (``--out build/signoff/packer22b``): ``SIGNOFF
PASS packer: 30 passed; not applicable: frozen, antenna, rebuilt, faults``,
its ``record`` group passing against run 22's figures on record. Hold at FF
is +5.1 ps (``ingress2_data[51]`` into its pin register), at SS +16.3 ps and
at TT +13.0 ps; setup, slew, port register skew, clock pin slew, cells, IR,
DRC and LVS are as in run 22.

``make -j4 -k checks`` with ``FLAT_PACKER=build/signoff/packer22b``, ``make
views`` from that run and the bank's, ``make hold-buffers`` and ``make
power-groups`` on it all passed with run 22's figures, but for the top's
own power, 17.762 mW: flat timing leaves port paths to sign-off, so its
worst hold at FF stays +6.6 ps inside the top, and the swaps add no cell.

Pictures
--------

The flow's own final pictures of run 22's top, scaled to 800 pixels and
reduced to 256 colors by ImageMagick: the routed top, its worst setup path
(``ingress0_valid`` at the west edge into the lane 0 sector gate) and its
clock nets.

.. image:: ../doc/images/run22_packer_routed.png

.. image:: ../doc/images/run22_packer_worst_path.png

.. image:: ../doc/images/run22_packer_clocks.png

Checks and views
----------------

``make -j5 -k checks``, ``make -j2 views``, ``make hold-buffers`` and
``make power-groups`` were run on this build, with the bank's sign-off run
of run 19's views; every one passed:

- flat timing in func mode: setup +10.3 / +230.7 / +346.5 ps and hold
  +16.3 / +13.0 / +6.6 ps at SS / TT / FF, every bank boundary met; shift
  mode clean. Flat timing leaves port paths to the top's sign-off, so its
  hold at FF (+6.6 ps) is over the 5 ps aimed at where sign-off's (+3.1 ps,
  on input ports) is not.
- clock insertion on sign-off's netlists and parasitics: ``clk`` 565.5 /
  434.3 / 361.8 ps and skew 63.2 / 57.3 / 62.5 ps; ``ring_clk`` 440.5 /
  338.9 / 281.5 ps and skew 47.8 / 54.5 / 57.3 ps (SS / TT / FF), the same
  as run 21's on the flow's extraction.
- bank port budgets: 8 of 8 placements in both modes, least slack +29.9 ps
  (the read group, func mode).
- view against flat: 72 of 72 pin groups within 15 ps of setup and 5 ps
  of hold; the largest differences are on the scan groups (setup +12.5 ps,
  hold -17.0 ps, the view pessimistic).
- scan shift of both levels (19 and 112 checks), four-state reset, SLVT
  share (bank 7.7%, top 13.9%), the ring bridge bench.
- views: 22 files; hold buffers: 1,567; the top's own power at TT on the
  workload 17.764 mW (clock network 5.885, registers 5.464, logic 5.660,
  hold buffers 0.276, port buffers 0.478), equal to run 21's, since the
  swaps changed ten cells' flavor and no activity.

IR drop reads 1.70% (VSS) and 1.58% (VDD). Release 1.0's own layout reads
1.70% and 1.59% under the same sign-off version (its rebuild's run of
2026-12-26), so the 1.24% and 0.82% in the README's table, from run 16, are
not comparable with these.
