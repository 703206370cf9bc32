Base 1.2: the top from synthesis, with sign-off's budget registers
====================================================================

Run 28 builds release 1.2's top again, from synthesis, on run 27's signed-off
bank, in run 27's working folder. Three faults of run 27's top were fixed
first, each from its cause.

The budgets' reference register
-------------------------------

Run 27's flow read +15.8 ps of setup at SS on ``ingress1_valid`` into
``u_status_counters/stall_seen``, and sign-off read -0.6 ps on the same path
with the same arrivals at every cell. The two differ only in the input
delay's reference register. The flow's constraints were read at the clock
tree stage before the placement's wire estimate, so ``at_mean_arrival``
measured the tree without wires and took a far spare flop,
``spare_far6_sdfhx1_0``, with both corners loaded. Sign-off loads one corner
at a time and picked ``lane[1].u_ingress_port/skid_data[0][30]`` at SS and
``u_status_counters/elements[17]`` at FF. A probe on run 27's routed top,
with the flow's parasitics at both corners, gave each register's distance
from the corner's mean::

    means slow 510.2 ps, fast 308.2 ps
    spare_far6_sdfhx1_0/CLK                      -14.6 ps (slow)  -5.3 ps (fast)
    lane[1].u_ingress_port/skid_data[0][30]/CLK   +0.0 ps (slow) -11.9 ps (fast)
    u_status_counters/elements[17]/CLK            -5.4 ps (slow)  +0.0 ps (fast)

So the flow timed the inputs 14.6 ps early at SS. The constraints now call
``packer_budget_reference`` where the flow's hooks define it
(``flow/scripts/packer_budget_reference.tcl``). It gives the inputs a
register no earlier than the slow mean and no later than the fast one, and
the outputs the reverse, so that each budget is at least as tight as
sign-off's at its deciding corner. The clock tree stage reads the
constraints after the placement's wire estimate, and the ECO stage reads
them again on the routed parasitics. On run 27's routed top the procedure
picked::

    packer_budget_reference: clk inputs from lane[1].u_ingress_port/pin_data[210]$_DFF_P_/CLK, +0.3 ps from the slow mean and -1.4 ps from the fast one
    packer_budget_reference: clk outputs from u_status_counters/ingress_drops[7]$_SDFF_PP0_/CLK, -2.4 ps from the slow mean and +2.4 ps from the fast one

OpenSTA keeps one reference register for a port's early and late delays (a
test on a three-flop netlist showed the last call's register used for both),
so the two sides of one port cannot take different registers.

The port split by cell depth
----------------------------

On the same path the port net carried an HB4xp67 and a BUFx4 (187 ps) ahead
of ``input552``, which drives lane 1's pin register through one AND gate and
the stall logic through four cells. The rule by clock gate enables left the
stall load there. The split now also moves each load whose every register
lies three or more cells on. A dry run on run 27's placed database, and the
clock tree stage of this run, moved the same loads::

    port split: ingress1_valid, 1 loads stay on input552 and 2 move to input552_direct: lane\[1\].u_ingress_port/_2893_/B (clock gate enable), _15_/A2 (registers 4 or more cells on)
    port split: ingress2_valid, 1 loads stay on input825 and 3 move to input825_direct: lane\[2\].u_ingress_port/_3394_/A (registers 3 or more cells on), lane\[2\].u_ingress_port/_2842_/B (clock gate enable), _16_/B2 (registers 3 or more cells on)
    port split: 4 port buffers split

The ECO's slews and hold margin
-------------------------------

Run 27's two slews over 320 ps in sign-off (``place12664/A`` 353.6 ps and
``place12670/A`` 320.6 ps) sat on nets whose drivers the ECO had sized up.
Their routes were ripped up with the new pins and came back longer, and the
split at bank crossings only took nets that were over the limit before the
route. The ECO now also splits each sized driver's net that crosses a bank
row. Sign-off read hold 3.4 ps under the flow on a flit register's scan path
(+4.6 ps against +8.0 ps), so the ECO and the threshold swaps now repair hold
to 12 ps.

The new ECO script was tried alone on run 27's routed base (4 threads, in a
scratch folder). With the constraints read on the routed parasitics, the
flow's figures before repair moved from +6.9 and -12.6 ps to -9.2 and -6.1
ps, which is sign-off's side. It split 52 nets, 29 of them for their sized
drivers, and the 12 ps margin took 750 hold buffers (340 at 8 ps in run 27),
most on scan inputs fed straight from the flop before::

    packer eco: 52 nets to split where they cross a bank row, with the sized drivers' nets
    [INFO RSZ-0032] Inserted 750 hold buffers.
    worst slack max 15.7
    worst slack min -1.3
    packer eco: 3 delay cells at data pins
    worst slack min 12.0
    packer eco: 1741 nets changed and ripped up

The ERRORS[4] stage on a routed base
------------------------------------

``packer_eco_errors4_run.tcl`` ran on run 27's final top (2 threads, scratch
folder), the first time on a routed base. It took the 15 spare cells into
use, changed the pins of 30 nets, and timed the new nets on the base's
parasitics with the new wires estimated::

    eco errors4: eco_errors4_flag_next        setup   274.2 ps, hold    42.2 ps
    eco errors4: eco_errors4_snapshot_next    setup   738.6 ps, hold    51.0 ps
    packer eco route: 11 kept nets end on a pin at a gcell line

That scratch route was stopped in its optimization iterations (553 violations
after the first), to give the cores to this run's ECO.

The base top
------------

The top ran from synthesis at 12 threads, the default of ``make signoff``:
synthesis 1 min, floorplan and placement 14 min, the clock tree stage 5 min,
global routing with its hold padding 33 min, detailed routing 41 min (6,867,
758, 306, 9 and 0 violations) and the finish 10 min. The clock tree stage
picked its reference registers on the placement's estimate::

    packer_budget_reference: clk inputs from lane[0].u_ingress_port/skid_data[0][74]$_DFFE_PP_/CLK, +5.7 ps from the slow mean and -1.0 ps from the fast one
    packer_budget_reference: clk outputs from spare_far6_sdfhx1_0/CLK, -3.0 ps from the slow mean and +2.3 ps from the fast one

The base's final report read setup +0.2 ps at SS on those registers. The ECO
stage then picked them again on the routed parasitics::

    packer_budget_reference: clk inputs from lane[0].u_ingress_port/skid_data[0][7]$_DFFE_PP_/CLK, +4.1 ps from the slow mean and -4.0 ps from the fast one
    packer_budget_reference: clk outputs from u_ring_bridge/up_hold[154]$_DFFE_PP_/CLK, -3.3 ps from the slow mean and +3.2 ps from the fast one

ECO tries
---------

The first try (28a) sized 94 drivers, split 47 nets and added 814 hold
buffers (setup +24.3 ps and hold +12.0 ps on the base's parasitics), and
left ten nets over 280 ps whose routes run 225 um in a channel between two
banks from the north strip to the spine, which the split by guides over a
bank did not see. It was stopped in its route, and the split now also takes
nets whose pins lie on both sides of a bank row.

The second try (28b) split 60 nets, routed clean and kept 98.9% of the
routed nets' wire (23,981 of 24,234 nets kept their wires, 253 were routed
again beside the 1,912 changed nets)::

    packer eco route: layer    before, um    after, um     kept, um
    packer eco route: M2         163520.0     170439.0     160172.0
    packer eco route: M3          81833.1      90548.4      80446.9
    packer eco route: M4         120627.8     127054.2     119294.6
    packer eco route: M5          32682.9      35899.9      32510.9
    packer eco route: M6          30377.5      32062.7      29430.9
    packer eco route: M7           2554.8       2721.6       2112.1

But its threshold swaps found setup at -79.2 ps and ended at -4.6 ps, with
hold at +7.0 ps. The worst path ran from the core reset synchronizer through
``net10143``, whose driver sits in the spine with one load beside it and two
in the north strip. The split had put all three loads behind its two
buffers, so the spine load was fed back down the channel (207 ps of slew at
the second buffer). Three cell pins stayed over 320 ps::

    eco_cross_59_b15184/A                 280.00  451.10 -171.10 (VIOLATED)
    input1185/A                           280.00  375.18  -95.18 (VIOLATED)
    eco_cross_6_b15078/A                  280.00  349.26  -69.26 (VIOLATED)

``eco_cross_59`` split a sized driver's net that had crossed bank 2's east
edge on M5 (74 um). Its new crossing piece, a short two-pin net, was given
M2 and M3, found bank 2's east strip full and ran 245 um through its west
strip (167 um on M2). ``input1185`` is the port buffer of ``scan_in[23]``,
242 um from its port on the south edge, which the split left alone because
a port drove it. The split now moves only the loads beyond the row, and
takes input ports' nets. The layer that the router gives a crossing piece
is not controlled (see below).

The third try (28c) split 64 nets, four of them input ports' nets, and
routed clean (23,977 of 24,230 nets kept their wires, 253 routed again
beside the 1,925 changed nets, 98.6% of the starting wire kept). The spine
load of ``net10143`` stayed on its driver. Two faults remained after the
threshold swaps::

    packer vt: before: setup -82.9 ps, hold 4.2 ps
    packer vt: after slew swaps: setup -63.3 ps, hold 6.9 ps
    eco_cross_63_b15192/A                 280.00  438.07 -158.07 (VIOLATED)
    eco_cross_1_b15068/A                  280.00  305.43  -25.43 (VIOLATED)

``eco_cross_63`` is the same sized net as 28b's ``eco_cross_59``, with the
same detour. The setup path is new: ``scan_in[23]`` into bank 3's scan
input, whose split took the 242 um wire off the port net. The ECO's hold
repair then put an HB4xp67 at the port, and into the first split buffer's
input (a BUFx12f, 8.6 fF with its wire) it takes 184 ps at SS::

    400.00  943.29 v input external delay
    183.68 1143.14 v hold15193/Y (HB4xp67_ASAP7_75t_R)
     40.11 1191.30 v eco_cross_6_a15077/Y (BUFx12f_ASAP7_75t_SL)
     28.70 1241.48 v eco_cross_6_b15078/Y (BUFx12f_ASAP7_75t_SL)
     36.14 1298.30 v input1185/Y (BUFx2_ASAP7_75t_SL)
    -63.33   slack (VIOLATED)

The repair ended at +24.3 ps of setup on its estimate, with the split's new
nets globally routed, so this path lost at least 107 ps between that
estimate and the routed, extracted wires.

Sign-off of 28c
---------------

The full sign-off of 28c (12 threads, beside the next ECO try) read::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst eco_cross_63_b15192/A 0.4381 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.057255 ns (at least 0), scan_in[23] to bank3/scan_in[0]; 1 of 10824 endpoints miss
    FAIL  macros       7 of 8 items passed
            fail pending/lef/bank: nothing fails under the pending row packer:macros:lef/bank: remove the row

Every other check passed: placement, size, structure, design, crossings,
equiv, grid, parasitics, corners, bench, coverage, gatesim, power, routing,
ir, rtl, lvs, exceptions, clocks, constrained, sdc, mutants, drc (190 of
946 windows, 43 min) and levels. The goals check failed on the setup goal
and on the hold goal's pending row, under which nothing failed any more, and
the record check on the figures that differ from release 1.1's by more than
2% (the run was made without ``--record``)::

    fail setup_slack_func_SS_ns: -0.057255 (at least 0.01)
    fail cell_area_um2: 3525.3, recorded as 3309.3 (within 66.2)
    fail wire_length_um: 4.5835e+05, recorded as 4.4436e+05 (within 8.89e+03)

The stale bank abstract of run 27 is gone, so its pending row was removed. The path of run 27's setup miss, ``ingress1_valid`` into
``stall_seen``, no longer appears among the worst. Behind the one failing
endpoint, setup at SS is +14.1 ps, over release 1.2's +10 ps, and hold at FF
is +7.2 ps, over its +5 ps:

===============================  ==============  =========================
top, sign-off                    run 27          run 28c
===============================  ==============  =========================
setup at SS, worst               -0.6 ps         -57.3 ps (scan_in[23])
setup at SS, next endpoint       \-              +14.1 ps
hold at FF                       +4.6 ps         +7.2 ps
cell area (release 1.1 3,309.3)  \-              3,525.3 um2
wire length (1.1 444,360 um)     \-              458,350 um
power (release 1.1 231 mW)       233.5 mW        233.55 mW
slew pins over 320 ps            2               1
bank abstract                    release 1.1's   run 27's, with spares
===============================  ==============  =========================

The fourth ECO try (28d) acts only on pins over 300 ps, so the 280.4 ps net
of ``eco_cross_63`` keeps its routed wire, and keeps the hold repair off the
split ports' nets and crossings. Its ECO step on the base sized 78 drivers,
split 51 nets and put the delay cell of ``scan_in[23]`` behind the second
split buffer, ahead of the port buffer ``input1185``.

The fourth try (28d) routed clean (23,998 of 24,245 nets kept their wires,
247 routed again beside the 1,884 changed nets) and left no cell pin over
320 ps; the worst was 314.3 ps on ``eco_cross_11_b15088/A``. But the path
of ``scan_in[23]`` into bank 3 still missed setup after the threshold
swaps, now with the delay cell behind the second split buffer::

    400.00  943.28 v input external delay
     26.79  997.96 v eco_cross_6_a15077/Y (BUFx12f_ASAP7_75t_SL)
     27.62 1046.78 v eco_cross_6_b15078/Y (BUFx12f_ASAP7_75t_SL)
    157.47 1210.88 v hold15167/Y (HB4xp67_ASAP7_75t_R)
     42.86 1257.94 v input1185/Y (BUFx2_ASAP7_75t_SL)
    -23.80   slack (VIOLATED)

A sign-off of 28d (stopped in its DRC check) read the same miss at
-18.3 ps, and passed electrical, so no pin is over 320 ps any more, and
every other check up to routing, IR and power. A probe on 28d's final
database found that the endpoint has +94.8 ps of hold at FF, so its delay
cell was never needed at that size, and in its LVT flavor the path meets
both checks::

    base: setup -23.798740 hold 94.791672
    HB4xp67_ASAP7_75t_L: setup 18.041124 hold 85.022293

The threshold swaps had tried that cell but refused it, because the
platform's ``*xp*`` dont-use pattern bars every flavor of HB4xp67 but the
RVT one that the repair is given. The swaps now take the delay cell's other
flavors, which share its footprint.

The fifth try (28e) is 28d's ECO database with the swap stage run again on
it alone, then the finish and GDS stages (the ECO's own steps and route are
the same scripts as 28d's, so a make from an empty folder repeats them)::

    packer vt: before: setup -43.1 ps, hold 7.0 ps
    packer vt: after setup swaps: setup 18.0 ps, hold 7.0 ps
    packer vt: hold15167 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
    packer vt: 44 cells swapped

Sign-off of 28e
---------------

The first sign-off run of 28e (14 threads) was stopped after its slack and
electrical checks, which passed but failed on the pending rows of the misses
that were gone. The rows were removed and the run started again, with
``--record``. Setup at SS is +23.1 ps (lane 1's skid buffer) and hold at FF
+7.2 ps, in both modes:

===============================  ==============  ==============  ==============
top, sign-off                    release 1.1     run 27          run 28e
===============================  ==============  ==============  ==============
setup at SS                      +6.6 ps         -0.6 ps         +23.1 ps
hold at FF                       +5.1 ps         +4.6 ps         +7.2 ps
slew pins over 320 ps            0               2               0
spare cells                      0               450             450
cell area                        3,309.3 um2     \-              3,515.7 um2
wire length                      444,355 um      \-              458,213 um
power (workload, TT)             231.08 mW       233.5 mW        233.55 mW
===============================  ==============  ==============  ==============

The run's closing lines::

    PASS  drc          3 of 3 items passed, 2128 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``--record`` wrote the top's rows of ``runs/signoff.csv``, and the
bank's rows were taken from run 27's ``--record`` run of the bank, so the
file holds release 1.2's base at both levels. The cell area grows by 6.2%
over release 1.1's: the 450 spare cells, the 815 hold cells of the ECO's
12 ps margin, and the split buffers. Power grows by 1.1%.

``make checks`` on 28e
----------------------

``make -j2 -k checks`` ran on 28e and run 27's bank, with the sign-off
runs above as its inputs. Every check passed but the bank budgets in
functional mode, which fail four groups on banks 3 and 7::

    bank3  scan_in        slack    -57.6 ps, top side   679.8 of   622.2 ps at scan_in[0]
    bank3  read           slack    -20.7 ps, top side   598.4 of   577.7 ps at read_line[4]
    bank7  read           slack    -17.0 ps, top side   594.7 of   577.7 ps at read_line[4]
    bank3  scan_out       slack    -11.0 ps, top side   633.2 of   622.2 ps at scan_out[0]
    6 passed, 4 failed

Release 1.1 met every group, the least by +29.9 ps (bank 3's
``read_line[6]``). Sign-off does not see these misses, because it times the
top against the bank's views, and the bank uses less of the cycle inside
than its budget gives it: the whole path from ``scan_in[23]`` into bank 3
has +8.9 ps of setup in flat timing at SS, and ``read_line[4]`` into bank 3
+39.7 ps. A flat probe of the two paths gave the causes:

- ``scan_in[23]`` into bank 3's first scan flop runs through the ECO's two
  split buffers, then ``hold15167`` (HB4xp67, 118.6 ps at SS) and the port
  buffer. The hold cell is there because bank 3's port registers are clocked
  after the top's reference register at FF, and it spends the bank's setup
  budget at SS.
- ``read_line[4]`` leaves the release logic through an INVx4 and a chain of
  six placement buffers, BUFx2 and BUFx3 in turn, whose BUFx2 stages drive
  19 to 23 fF at 131 to 154 ps of slew. The path to the farthest banks, 3
  and 7, takes 506 ps from the register to the bank pin.

The ECO repairs the top's own slack, which counts the bank's views, so
neither path was repaired. A fix needs the ECO to hold each bank pin to its
budget, with a constraint at the pin of the capture clock's arrival plus the
budget, so that repair sizes the chain and the hold repair prefers a cell
that costs less setup. That was not tried in this run.

The other figures of the checks, against release 1.1's (run 23):

===========================================  ==================  ==================
check                                        release 1.1         run 28e
===========================================  ==================  ==================
flat setup, SS / TT / FF                     +10.3 / +230.7 /    +23.1 / +215.8 /
                                             +346.5 ps           +298.7 ps
flat hold, SS / TT / FF                      +16.3 / +13.0 /     +30.1 / +16.1 /
                                             +6.6 ps             +7.2 ps
``clk`` insertion, SS / TT / FF              565.5 / 434.3 /     569.7 / 439.1 /
                                             361.8 ps            366.1 ps
``clk`` skew, SS / TT / FF                   63.2 / 57.3 /       73.9 / 71.3 /
                                             62.5 ps             71.1 ps
``ring_clk`` insertion, SS                   440.5 ps            439.6 ps
``ring_clk`` skew, SS / TT / FF              47.8 / 54.5 /       47.6 / 56.8 /
                                             57.3 ps             64.5 ps
bank budgets, func / shift                   8 / 8 placements    4 groups over /
                                                                 8 placements
views against flat timing                    72 of 72            72 of 72
SLVT share, bank / top                       7.7% / 13.9%        7.7% / 13.1%
scan shift, four-state reset, bridge bench   passed              passed
spare cells, bank / top (``spare-report``)   none                493 / 450, logic
                                                                 within 21.6 /
                                                                 62.1 um
top's own power, TT (``make power-groups``)  17.76 mW            18.95 mW
hold buffers (``make hold-buffers``)         1,567               2,428
===========================================  ==================  ==================

The ``clk`` skew grows because the top's earliest sinks, the flit registers
on the express trunk, stay at 495.9 ps while the latest, a lane's skid
buffer, comes at 569.7 ps. The top's own power grows by 1.19 mW, over release
1.1's 18.5 mW target: the clock network by 0.82 mW (444 padding stages
against 296, and 24 more leaf buffers for the spare flops' clock pins), the
hold buffers by 0.17 mW (2,428 against 1,567, from the 12 ps hold margin),
and the registers and logic by 0.20 mW with the spare cells. Why the tree
builder placed 148 more padding stages was not established.

Not run on this base: ``make views``. The base's figures above are from
one working folder; a ``make`` from an empty folder runs the same scripts,
but with 28e's swap stage as part of the one ECO stage (run 30).
