Bank rebuilt with the register-file straps, then a threshold ECO
================================================================

The fixes of run 07 (M5 straps over the register files, a 20% slew margin,
a 12 ps hold margin with twice the hold-buffer allowance, and the
simulation-only assertions) took the bank from synthesis to GDS again with
`make bank-final` on 8 threads, in about 70 minutes, 50 of them in detailed
routing.

=================================  ============  ============  ============
figure                             run 06        run 08 route  run 08 ECO
=================================  ============  ============  ============
setup slack, SS (flow)             +3.8 ps       -27.9 ps      +13.8 ps
setup slack at global route        +21.1 ps      +23.2 ps      \-
hold slack, FF (flow)              +1.1 ps       +6.8 ps       +6.8 ps
hold buffers after the tree        about 2,400   4,060         4,060
cells, taps included               22,397        25,262        25,262
DRC count after routing            0             0             0
=================================  ============  ============  ============

Detailed routing lost 51 ps against global route, where run 06 lost 17 ps.
The worst path is the known one from run 06: the W2 line register, through a
buffer driving 98 loads (339 ps of slew and 112 ps of wire at the slow
corner), the 256:1 scoreboard lookup, the accept term and a second buffer
tree of 36 loads, to a written bit::

    Startpoint: u_write_path.lookup_line[1]$_DFF_P_
    Endpoint: u_scoreboard.written[407]$_SDFFE_PP0P_
    place2121/Y (BUFx10_ASAP7_75t_L)   fanout 98   slew 339.56   wire 111.88
    worst slack max -27.91

ECO attempts, each as `flow/scripts/bank_eco.tcl` on the routed database:

1. repair_timing with resizing and buffering reached +22.6 ps on the
   extracted parasitics with four changes, but the incremental detailed route
   stopped with DRT-1231 (a pin without an access point), first on
   `queue[3].u_queue.slot[3].stored[71]/SE`, then, after that net's wire was
   destroyed, on `queue[3].u_queue.slot[4].stored[37]/D`, twenty minutes into
   each try. It was stopped.
2. repair_timing with threshold swaps alone ended with a segmentation fault.
3. A loop of the script's own swaps every cell of each path within the 10 ps
   setup margin from RVT or LVT to SLVT. Swaps keep footprints and pins, so
   no wire changes and no routing is needed. 24 cells were swapped, and the
   finish stage's extraction reads +13.8 ps of setup and +6.8 ps of hold.

The ECO is the eco variant of the bank's flow (`make bank-final`), and the
views, the top and sign-off read its results.

Not checked here: flat timing of the new bank inside the top, which the
flat timing script measures once the top is routed.

Sign-off of the ECO bank
------------------------

`signoff run signoff/bank.toml --record` took 18 minutes on 4 threads and
ended SIGNOFF OPEN: 26 checks passed and the electrical check is open.

=================================  ==============
figure                             sign-off
=================================  ==============
setup slack, SS                    +13.8 ps
hold slack, FF                     +9.1 ps
static IR drop                     0.56% (3.9 mV)
clock skew, port register skew     28.3 ps, 12.2 ps
coverage, lines and branches       100%, 100%
mutants, all and control           28 of 30, 20 of 20
DRC, judged rules                  0
power, workload, TT                26.9 mW
=================================  ==============

The open item::

    fail slew/func/SS: 42 pins over; worst _29456_/B 0.3552 ns (at most 0.32)
    fail slew/func/FF: 57 pins over; worst _29456_/B 0.3826 ns (at most 0.32)

All of it is the 98-load net of the W2 lookup. The 20% slew margin of the
flow did not reach it, because repair works to the library's transition
limit, which at the slow corner lies well above sign-off's 0.32 ns. A
transition limit in the flow's own constraints, and a duplicated lookup line
register in the RTL, are the fixes for the next bank run.

Gatesim passed all 24 tests on the synthesized and final netlists, after the
RTL assertions were made to wait for eight cycles of reset. The synthesized
netlist of that RTL was checked to be identical to the one that was built
(same MD5), since synthesis leaves the assertions out.
