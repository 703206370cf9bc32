Bank with a split lookup line: SIGNOFF PASS
===========================================

Run 08's sign-off left one open item in the bank, slew on the W2 line
lookup::

    fail slew/func/SS: 42 pins over; worst _29456_/B 0.3552 ns (at most 0.32)

One placement buffer (BUFx10) drove the 98 select loads of the 256-line
scoreboard lookup, and the flow's repair worked to the library's transition
limit, which at the slow corner lies far above sign-off's 0.32 ns. Two
changes followed:

- ``bank_write_path`` keeps one copy of the W2 line register for each lookup
  (open, expected, written), with the keep attribute so that synthesis does
  not merge them (reason: the report line above);
- the bank SDC gives the flow a 270 ps transition target, which sign-off's
  modes do not read.

`make bank-abstract` took the bank from synthesis to its views on 8 threads
in about 90 minutes (commit 5a3c93f).

=================================  ============  ============
figure                             run 08        run 10
=================================  ============  ============
synthesized cells                  19,222        19,994
setup slack at global route, SS    +23.2 ps      +21.5 ps
setup slack after routing, SS      -27.9 ps      -1.0 ps
setup slack after the ECO, SS      +13.8 ps      +17.6 ps
cells swapped to SLVT by the ECO   24            10
hold buffers after the tree        4,060         3,940
DRC count after routing            0             0
cells with taps and hold buffers   25,262        25,743
=================================  ============  ============

Detailed routing now loses 22 ps against global route, where run 08 lost
51 ps. The worst path is still the written-bit update, now from the expected
lookup's own line copy::

    setup/func/SS | 0.017632 ns, u_write_path.lookup_expected_line[0]$_DFF_P_/QN
                    to u_scoreboard.written[25]$_SDFFE_PP0P_/D

Sign-off
--------

`signoff run signoff/bank.toml -j 4 --record` ran twice. The first run
passed every check, electrical included, and failed only on the pending row
for the old slew miss, which sign-off asks to remove once nothing fails under
it. With the row removed the second run gave::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================================
figure                             run 10 sign-off
=================================  ==================================
setup slack, SS                    +17.6 ps
hold slack, FF                     +7.0 ps
worst slew, SS and FF              0.235 ns and 0.236 ns (limit 0.32)
port register skew, clk, SS        11.3 ps (limit 44.4)
clock pin slew, TT                 24.6 ps (limit 60)
static IR drop                     0.64% VDD, 0.59% VSS (share 0.8%)
power, workload, TT                26.3 mW (17.4 mW of it the macros)
mutants                            29 of 30, control 20 of 20
coverage                           100% lines, 100% branches
DRC                                0 of 258 rules
die area                           6,218.3 um2 (goal at most 6,220)
=================================  ==================================

The register-file figures (power, IR drop, the timing of paths through the
macros) are estimates, since the macro model is abstract and typical only.

RTL changes after this build
----------------------------

The bank was synthesized from commit 5a3c93f. Two later commits changed bank
sources without changing their function: the line-memory assertion now waits
for eight idle cycles and stands under ``ifndef SYNTHESIS``, and the winning
queue head is a named wire, because Icarus 13 rejected the part select that
the four-state check compiles. Synthesis maps the new text differently
(19,922 cells against 19,994), so the two netlists were compared formally:
every flop, clock gate and register-file pin was cut and matched by name,
and ABC's ``&cec`` on the miter of the two (4,797 inputs, 34,563 AND gates)
reported ``Networks are equivalent`` in 3 s; a copy with one AND2 changed to
an OR2 was reported as different at ``queue[0].u_queue.count[0]``. The routed
bank was kept, and its build stamps were marked current. A fresh `make`
rebuilds it from the new text.

Not checked here: flat timing of the new bank inside the new top, which run 12
measures.
