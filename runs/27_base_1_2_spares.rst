Base 1.2: spare cells and the port split
========================================

Run 27 builds release 1.2's base from the committed scripts in a working
folder: spare cells at both levels (``flow/scripts/spare_cells.tcl``), the
top's port buffer split ahead of hold repair
(``flow/scripts/packer_port_split.tcl``), and the top's ECO that routes only
what it changed (run 26). The RTL is release 1.1's. The build folder began
as a copy of release 1.1's working folder, so the top's synthesis came from
its content stamps and every other stage of both levels ran again. The bank
ran at 8 threads and the top at 10, beside other runs, so the layouts are
not the ones that ``make signoff`` at its default counts would give.

Bank
----

The bank ran from synthesis to its views in 1 h 42 min. The spare groups
were made after the placement without pins and moved to the points of the
full global placement::

    spare cells: 17 groups, 8 by the data flow and 9 at the farthest logic; logic within 22.0 um of a group (mean 10.1 um)
    spare cells: 493 cells in 17 groups
    scan stitch: chain 0 on clk, 834 flops, ends at queue\[0\].u_queue.slot\[0\].stored\[13\]$_DFF_P_
    scan stitch: chain 5 on ring_clk, 164 flops, ends at u_ring_node.ring_out_data\[33\]$_DFF_P_
    spare cells: 17 groups, 8 by the data flow and 9 at the farthest logic; logic within 21.6 um of a group (mean 10.1 um)
    spare cells: 493 cells moved to their group's point

The first placement left the supply pins of the 425 spare gates and tie cells
open, because the flow's global connection skips dont_touch cells (design
review E3). ``make bank-check`` failed on it::

    FAIL supply_pins: 850 unconnected, such as spare_queue0_invx2_0/VDD spare_queue0_invx2_0/VSS ...

The spare script now connects the supplies before it marks the cells, and
the rebuilt placement passed all 35 checks, with 4,333 of 4,333 scan flops
on a chain, and sign-off's early run. One spare flop was sized up to SDFHx2
by the placement's repair, which the plan allows.

``make spare-report`` on the final bank::

    spare report: 493 spare cells in 17 groups, 24774 logic cells (1.95% of all)
    spare report: 66 spare flops on clk
    spare report: 2 spare flops on ring_clk
    spare report: 0 spare cells in use
    spare report: logic within 21.6 um of a group's centre, 9.9 um on average (Manhattan)

The bank's sign-off run (3 threads, 33 min 51 s) gave
``SIGNOFF PASS bank: 28 passed``, with the new hold goal of +5 ps at FF met.

===========================  ===============  ===============
bank, sign-off               release 1.1      base 1.2 (run 27)
===========================  ===============  ===============
placed cells                 24,773           25,267 (493 spare)
cell area                    3,402.1 um2      3,468.1 um2
utilization                  68.0%            69.1%
setup at SS                  +21.0 ps         +20.5 ps
hold at FF                   +9.2 ps          +10.3 ps
clock latency, skew          207.3, 31.4 ps   205.4, 23.2 ps
port register skew           12.2 ps          11.5 ps
clock pin slew               21.0 ps          23.1 ps
static IR drop               0.67%            0.61%
power (workload, TT)         26.67 mW         26.83 mW
clock power                  3.27 mW          3.31 mW
wire length                  144,874 um       148,773 um
===========================  ===============  ===============

The spares cost 66 um2 of cells, 0.16 mW of power (0.6%), of which 0.04 mW
in the clock network, and 2.7% more wire.

Top
---

A trial of the top's placement and tree on release 1.1's bank views, at 4
threads, placed the 30 groups and passed ``make packer-check`` (131 of 131,
the new supply check included)::

    spare report: 450 spare cells in 30 groups, 20145 logic cells (2.18% of all)
    spare report: 58 spare flops on clk
    spare report: 2 spare flops on ring_clk
    spare report: logic within 53.8 um of a group's centre, 18.3 um on average (Manhattan)

The tree builder connected the spare flops like any register. The first
port split rule, a twin for loads with under 80 ps of setup slack and
60 ps of hold slack, split only ``open_valid`` there, so the trial was
stopped after the tree.

The first top on the new bank (10 threads) split by hold slack alone
(60 ps), which left lane 0's clock gate enable with its pin register and
split the ``ring_clk`` root buffer, because a clock port's net is a signal
net in the database::

    port split: ingress0_valid, 3 loads on input279 and 1 on input279_direct (hold slack, ps: lane[0].u_ingress_port/_3338_/A 47, lane[0].u_ingress_port/_3334_/B 16, lane[0].u_ingress_port/_2787_/B 36, _16_/A2 61)
    port split: ring_clk, 2 loads on ring_clk_root and 1 on ring_clk_root_direct (hold slack, ps: ring_clk_register_delay_1/A -0, ring_clk_express_54/A 78, ring_clk_express_52/A 2)

It was stopped at global routing. The split now takes the loads whose logic
reaches a clock gate's enable and leaves clock ports alone. The second top
ran from the tree on the same placement::

    port split: ingress0_valid, 3 loads on input279 and 1 toward clock gate enables on input279_direct: lane\[0\].u_ingress_port/_2787_/B
    port split: ingress1_valid, 2 loads on input552 and 1 toward clock gate enables on input552_direct: lane\[1\].u_ingress_port/_2893_/B
    port split: ingress2_valid, 3 loads on input825 and 1 toward clock gate enables on input825_direct: lane\[2\].u_ingress_port/_2842_/B
    port split: ingress3_valid, 2 loads on input1098 and 1 toward clock gate enables on input1098_direct: lane\[3\].u_ingress_port/_2947_/B

The second top routed clean in five iterations (7,351, 733, 386, 16 and 0
violations). Before the ECO, the flow's extraction read setup +6.9 ps, on
lane 0's tag register into its skid buffer, no longer on a clock gate's
enable, and hold -12.6 ps at the slow corner, from ``open_line[3]`` into
``u_open_control/open_pending_line[3]``. The port budgets count from the
register nearest the mean clock arrival, which sign-off's own SDC helper
picks, and on this tree that is a spare flop, ``spare_far6_sdfhx1_0``
(462 ps, early), while the open register is clocked at 549.5 ps (late). At
the final placement the top's 450 spare cells are 1.89% of its cells, and
its logic lies within 61.7 um of a group, 18.7 um on average.

The first try of the ECO stage ran under a make that had read the flow's
rules before the ECO's routing step was committed: its threshold swaps read
the ECO database left in the folder from release 1.1's build, so it was
stopped in the finish and the ECO's results were removed. The second try,
at 14 threads, sized 67 drivers up to BUFx12f, split 23 nets at their bank
crossings, added 340 hold buffers (setup +16.4 ps on the base's
parasitics), and could not repair the open register's hold, though that
path has 237 ps of setup slack::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 340 hold buffers.
    worst slack max 16.4
    worst slack min -12.6
    packer eco: 23142 unchanged cells locked for legalisation
    packer eco: 857 nets changed and ripped up
    packer eco route: 23 kept nets end on a pin at a gcell line

It was stopped in its routing step. The ECO now gives every register data
pin that the repair leaves under 8 ps of hold, with over 60 ps of setup, a
delay cell of its own. Tried alone on the base's final database with its
parasitics, that step put 344 cells and took hold from -12.6 to +8.0 ps,
and the open register's path to +27.4 ps. The third try of the ECO stage
ran with it (14 threads, 47 min from the ECO to the final GDS)::

    packer eco: 67 drivers sized up to BUFx12f
    packer eco: 23 nets split at their bank crossings
    [INFO RSZ-0032] Inserted 340 hold buffers.
    packer eco: hold round 1, 6 data pins under 8 ps with setup to spare
    packer eco: hold round 2, 0 data pins under 8 ps with setup to spare
    packer eco: 6 delay cells at data pins
    packer eco: 869 nets changed and ripped up
    packer eco route: 23 kept nets end on a pin at a gcell line
    packer eco route: 0 violations left
    packer eco route: 24949 nets came with wires, 24765 kept them and 184 were routed again
    packer eco route: 869 nets came without wires, 0 nets left without

The router needed six iterations (3,097, 350, 322, 2, 2 and 0
violations). The routing step started from 434,373 um of wire on M2 to M7
left after the ECO's rip-up, and 429,300 um of it (98.8%) stayed as it was;
the route added 19,036 um. On its own
extraction the routed ECO read setup -3.2 ps and hold -5.2 ps, and the
threshold swaps (4 for setup, 79 for hold, 93 cells in all) ended at setup
+15.8 ps and hold +8.0 ps. Between the setup and hold rounds the swap
script printed a setup of -1,226.4 ps, which the next report does not
show; that was not looked into. At the end the top holds 23,709 logic
cells and 450 spare cells (1.86%), and its logic lies within 61.7 um of a
spare group, 18.7 um on average.

A partial sign-off run of this top (``--only lock,logic,timing,layout,goals``,
14 threads) passed placement, size, structure, equivalence (6 of 6),
crossings, grid, parasitics, corners, the RTL comparison, power, IR drop and
routing, and failed three checks::

    FAIL  macros       6 of 7 items passed, 114 s
            fail lef/bank: 122 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 117 more
    FAIL  electrical   7 of 13 items passed, 120 s
            fail slew/func/SS: 2 pins over; worst place12664/A 0.3536 ns (at most 0.32), place12670/A 0.3206 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 121 s
            fail setup/func/SS: -0.00057 ns (at least 0), ingress1_valid to u_status_counters/stall_seen$_SDFF_PN0_/D; 1 of 10824 endpoints miss, by 0.00057 ns in all

- The top's synthesis came from release 1.1's build folder through its
  content stamps, and the floorplan reads the bank's abstract from the
  synthesis database, so the top was built on release 1.1's bank abstract.
  Its pins are the same, but its implant obstructions are not. The bank's
  LEF now counts in the top's synthesis stamp, so the next build of the top
  starts from synthesis.
- Two nets from the outer strips across a bank row keep a slew over 320 ps
  after the ECO's sizing and splits.
- The stall input path from ``ingress1_valid`` reads -0.6 ps at SS in
  sign-off, where the flow's last report read +15.8 ps at that endpoint, so
  release 1.2's +10 ps setup target is not met on this layout. Why the two
  readings of an input port path differ by 16 ps was not established; the
  port budgets count from the register nearest the mean clock arrival, which
  each reads on its own extraction.

Its clock, SDC, constraint and exception checks passed, and its goals
failed on the two timing targets (the bench goals count as failed because
the function checks were not run)::

    FAIL  goals        1 of 7 items passed, 0 s
            fail setup_slack_func_SS_ns: -0.00057 (at least 0.01)
            fail hold_slack_func_FF_ns: 0.004572 (at least 0.005)
    SIGNOFF FAIL packer (not signed off): 17 passed; failed: macros, slack, electrical, goals; not applicable: frozen, antenna; not run: design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, faults, record

=============================  ================  ==================
top, sign-off                  release 1.1       base 1.2 (run 27)
=============================  ================  ==================
placed cells                   22,799            24,159 (450 spare)
cell area                      3,309.3 um2       3,462.1 um2
setup at SS                    +6.6 ps           -0.6 ps
hold at FF                     +5.1 ps           +4.6 ps
clock latency, skew            492.0, 50.6 ps    510.2, 70.8 ps
port register skew             35.5 ps           43.4 ps
clock pin slew                 23.4 ps           33.3 ps
static IR drop                 1.70%             1.71%
power, die (workload, TT)      231.08 mW         233.49 mW
clock power                    5.89 mW           6.75 mW
wire length                    444,355 um        453,410 um
=============================  ================  ==================

The port register skew (43.4 ps, under the 44.4 ps limit but over release
1.1's 35 ps), the clock skew and the clock pin slew got worse on this
tree, which was built on the stale bank abstract; their cause was not
looked into. The top's base is therefore not signed off, and the run was
not a whole sign-off (no function checks, DRC or LVS).

ERRORS[4]
---------

The patched copy was synthesized as the top's errors4 variant in 1 min
29 s. ``flow/scripts/packer_eco_errors4.tcl`` was run on the trial's
placed top, which has the same netlist as the base, and sign-off's
equivalence check compared the result with the errors4 synthesis, from a
scratch configuration with the ECO's design and those two netlists (``--only
equiv``). The first map took the ERRORS read for bit 4 from the low address
term alone, and the check found it::

    FAIL  equiv        5 of 6 items passed, 51 s
            fail registers: 1 of 3914 registers' next states differ from the synthesised netlist: u_top_ring_node.node_data[4]

Bits 0 to 3 are read under that term and an address group term together,
so the map now takes both (a NAND2 and a NOR2 more), and the check passed::

    PASS  equiv        6 of 6 items passed, 36 s

The map takes 15 spare cells into use and changes the pins of 30 nets::

    eco errors4: 15 spare cells in use: spare_bridge_ao22x1_0 spare_bridge_aoi21x1_0 spare_bridge_invx2_0 spare_bridge_invx2_1 spare_bridge_oa21x2_0 spare_bridge_sdfhx1_0 spare_bridge_sdfhx1_1 spare_node0_ao21x1_0 spare_node0_invx2_1 spare_node0_nand2x1_0 spare_node0_nor2x1_0 spare_status_invx2_0 spare_status_nor2x1_0 spare_status_oa21x2_0 spare_status_sdfhx1_0

The three new registers of the synthesis (``credit_error``,
``up_hold[228]``, ``up_data_ring[228]``) were matched to the spare flops
by the check itself, which handles renamed registers.

``credit_accept`` is not a net of the RTL's synthesis: it is merged into the
egress counter's update. ``scripts/equal_net.py`` simulated the release
logic of the synthesized netlist on 400 random values of its registers and
ports and found one net equal to it, the output of the OA31
``u_release_control/_0844_``; for the ignored credit itself it found none
and exited with 1::

    equal net: 465 gate outputs of release_control$packer.u_release_control simulated on 400 vectors
    equal net: _0417_ equals it, driven by _0844_ (OA31x2_ASAP7_75t_SL)
