Top rebuilt by make with scripted clock trunks
==============================================

The top was built again from synthesis by `make packer-final` (8 threads,
commit ce6d8df, the finish stage again at 59587bd) on the views of the run 10
bank, with every change that runs 09 and 11 called for:

- the combined window register ahead of the release decision (design review
  C1 to C3, the release model passes);
- a kept BUFx2 at each of the top's own scan ports after stitching;
- a 270 ps data and 50 ps clock-path transition target in the flow SDC;
- clock trunks of both clocks built by ``packer_clock_tree.tcl``, the builder
  making only the leaves;
- the timing repair after global routing in ``packer_post_grt.tcl`` instead
  of the flow's repair step.

The first start stopped in placement: a scan port buffer marked dont-touch
blocked the repair of the long net behind it (``RSZ-3006 Failed to insert
buffer before loads for net scan_out_chain_2``). With the mark removed the
run went through. A first sign-off run then stopped in every check that reads
the netlist (``Cannot add cell `\clk_express_1' because a signal with the same
name was already created``): the trunk script named each buffer and its
output net alike. The finish stage now renames such nets (360), and was run
again alone.

Flow figures
------------

=====================================  ==================  ==================
figure                                 run 09              run 12
=====================================  ==================  ==================
hold buffers after the tree            6,338               6,830
of them on input port paths            5,129               6,158
setup at global route, before repair   \-                  -89.6 ps, 132
setup at global route, after repair    -91.5 ps            -85.0 ps, 1
hold at global route, after repair     +10.0 ps            +10.0 ps
global route overflow                  0                   0
detailed route, 8 threads              84 min (6 threads)  65 min, 0 errors
=====================================  ==================  ==================

Hold buffers by class after global routing (``make hold-buffers``): 6,232 on
input ports, 503 on scan paths, 383 inside the top, 32 on the ring, none
between the top and a bank. The input ports' budgets have a minimum delay of
0 ps from the mean clock arrival, so each input bit needs about four buffers
against the OCV on a 530 ps tree; the trunk now puts the input registers at
the common arrival, where run 09's tree happened to clock many of them early.

Sign-off
--------

`signoff run signoff/packer.toml -j 10 --record` (about 25 minutes):

=====================================  ==================  ==================
figure                                 run 09              run 12
=====================================  ==================  ==================
setup, SS                              -42.1 ps, 5         -126.9 ps, 1
hold, SS and FF                        -20.5, -9.1 ps      -16.7, -10.9 ps
slew over 0.32 ns, SS                  50 pins             70 pins
port register skew, clk, SS            75.1 ps             45.9 ps (59 over)
clock pin slew, TT                     103.9 ps            under 60 ps
ports without a buffer                 2                   0
static IR drop, VSS and VDD            2.12%, 1.60%        1.74%, 1.56%
power, workload, TT                    233.8 mW            230.5 mW
=====================================  ==================  ==================

The verdict::

    SIGNOFF OPEN packer (not signed off): 26 passed; open: slack, clocks, electrical

Levels, DRC, LVS, IR, equivalence, crossings, gate-level simulation and the
mutants (29 of 30, 19 of 20) pass; the die is 89,617 um2 against the goal of
89,620. With the bank's 0.59% and 0.64%, the drops add to 2.33% on VSS and
2.20% on VDD, within 3%.

The release decision, run 09's miss, now meets setup. The one setup miss is
the flit clock gate's enable from bank 4's ``word_valid``::

    fail setup/func/SS: -0.12694 ns, bank4/word_valid to u_flit_assembly/u_flit_gate/u_cell/ENA

The trunk script moved the gate to the point nearest its 521 registers and
clocks it at the root of its own trunk, about 140 ps before the bank's clock
pin, while its enable comes from the far banks' outputs. Run 13 takes the
enable from the top's read delay line instead, which leaves -15.3 ps at
global route. The hold misses are scan inputs (``SI``): the flit data
registers, clocked early, into the window pin registers' chain, and
``scan_in[4]`` into the ring node. The slew misses sit on the ``scan_en`` net
to the flit gate and on the status counters. The port register skew is the
flit data registers, 46 ps before the mean.

Flat timing and clock figures
-----------------------------

`make clock-insertion-func-SS`, `-TT` and `-FF`, and `make
flat-timing-func-SS`, `-TT` and `-FF`, on both levels' sign-off netlists and
parasitics:

=====================================  ====================  ==========================
figure                                 run 09                run 12
=====================================  ====================  ==========================
``clk`` insertion, SS                  555.1 ps              587.2 ps
``clk`` skew, SS, TT and FF            113.0, 99.6, 94.5 ps  78.6, 51.6, 47.8 ps
``ring_clk`` insertion, SS             465.9 ps              482.2 ps
``ring_clk`` skew, SS, TT and FF       184.4 ps at SS        53.4, 63.5, 70.4 ps
flat setup, SS (register to register)  -42.1 ps              +16.9 ps
flat hold, SS and TT                   \-                    -16.7, -10.1 ps (top scan)
flat hold, FF                          -20.2 ps              -9.7 ps (bank 4 ring out)
=====================================  ====================  ==========================

Insertion and skew now meet the limits of 595 ps and 100 ps at SS, TT and FF
on both clocks. Every bank boundary meets setup and hold at SS. At FF the bank 4
ring output into the top's ring node misses hold by 9.7 ps, a path that the
top's own run, on the bank's Liberty view, does not report; the views and
flat timing still disagree there.

Other project scripts on the run 10 bank and run 12 top: scan shift through
every chain (bank 19 checks, top 112 checks) and the SLVT share (bank 6.0%,
top 12.0%, limit 28%) pass. `make views` wrote the 22 hand-off files from
these results. `make budget-check-func-SS` fails on 26 of the bank port
groups across the eight placements::

    FAIL bank7 word: top side 796.7 ps at word_valid, over the 533.3 ps budget by 263.4 ps
    FAIL bank1 scan_in: top side 586.6 ps at scan_in[0], over the 444.4 ps budget by 142.2 ps
    FAIL bank3 lanes: top side 561.2 ps at lane0_data[25], over the 533.3 ps budget by 27.9 ps

The word group is the flit gate's enable path again. The scan ports spend the
top's own 400 ps scan budget before they reach a bank, and the lanes of banks
3 and 7, the farthest from the west strip, run 28 ps over. Flat setup still
meets at those pins, because the bank side of each path is shorter than its
40% share.

Flat timing in shift mode (SS and FF) gives the same two hold misses and
meets setup, and the budget check in shift mode passes every group of every
placement.
