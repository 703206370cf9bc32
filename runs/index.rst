Runs
====

One row for each flow run that decided something. Setup is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner, both at the last stage
reached: with ideal clocks after placement, with the flow's own extraction
after routing, and with sign-off's extraction for a sign-off run. A dash means
the stage did not produce the figure.

=====  ================================  ===============  ===========  ==========  ===========  ==========  =====  ============================
run    design and change                 stage reached    WNS (ps)     TNS (ps)    hold (ps)    overflow    DRC    area
=====  ================================  ===============  ===========  ==========  ===========  ==========  =====  ============================
01     bank, first synthesis, depth 8    synthesis        \-           \-          \-           \-          \-     20,932 cells, 3,310 um2
01b    bank, synthesis at depth 7        synthesis        \-           \-          \-           \-          \-     19,222 cells, 3,133 um2
02     bank, depth 8, first placement    placement        0 (+84.7)    0           \-           \-          \-     3,684 um2, 59% of the core
03     packer, interim bank abstract     placement        0 (+72.4)    0           -24.7        0           \-     55,650 um2 with banks, 61%
04     bank, depth 7, new outline        placement        0 (+91.8)    0           \-           \-          \-     3,474 um2, 59% of the core
05a    packer, views of placed bank      placement        -400.7       -313,544    \-           \-          \-     52,769 um2 with banks, 60%
05     packer, views of bank CTS         placement        0 (+27.1)    0           \-           \-          \-     52,625 um2 with banks, 60%
06     bank, depth 7, routed             GDS              0 (+3.8)     0           +1.1         0           0      22,397 cells
07     bank, first sign-off run          sign-off         0 (+3.8)     0           +2.2         \-          0      IR 1.00%, 36 slew pins over
08     bank, straps and margins, ECO     GDS, sign-off    0 (+13.8)    0           +9.1         0           0      25,262 cells, IR within 0.8%
09     packer, first routed top          GDS, sign-off    -42.1        -115        -20.5        0           0      30,721 cells, 60.4%
10     bank, lookup line split           GDS, sign-off    0 (+17.6)    0           +7.0         0           0      25,743 cells, SIGNOFF PASS
11     packer trial, run 08 views        global route     \-           \-          -48.3        \-          \-     stopped in the flow's repair
12     packer, clock trunks, make        GDS, sign-off    -126.9       -127        -16.7        0           0      31,745 cells, SIGNOFF OPEN
13     packer trial, flit load           global route     -15.3        -15         +10.0        0           \-     not routed in detail
15a    bank, release build, budgets      GDS, sign-off    0 (+21.0)    0           +9.2         0           0      24,773 cells, SIGNOFF PASS
15b    packer, release build, base       GDS, sign-off    0 (+22.6)    0           +1.3         0           0      8 slew pins over 0.32 ns
15     packer, slew ECO on 15b           GDS, sign-off    0 (+22.4)    0           +2.0         0           0      28,452 cells, SIGNOFF PASS
16x    clean make signoff, 6454e96       bank synthesis   \-           \-          \-           \-          \-     stopped: Yosys run twice
16a    bank, one make signoff            GDS, sign-off    0 (+21.0)    0           +9.2         0           0      24,773 cells, SIGNOFF PASS
16     packer, one make signoff          GDS, sign-off    0 (+22.4)    0           +2.0         0           0      28,452 cells, SIGNOFF PASS
17     release 1.0 measured, run 16      (measurement)    \-           \-          +2.0         \-          \-     20.55 mW top, 7,312 hold buffers
18     packer trials, clock structure    global route     0 (+9.1)     0           +8.9         0           \-     common arrival 525.4 ps predicted
19     bank views, slew tables           (views)          \-           \-          \-           \-          \-     72 of 72 pin groups within tolerance
20a    packer, release 1.1 changes       GDS              -1.3         -1.9        -7.1         0           0      232 slew pins, gate copies' SE
20b    packer, fixes of 20a              GDS, sign-off    0 (+17.9)    0           +4.7         0           0      23,165 cells, 8 slew pins over
21     packer, bank model, ECO split     GDS, sign-off    -17.8        -22.4       -1.7         0           0      3 slew pins over, ECO full route
22a    packer, ECO incremental routes    ECO route        \-           \-          +7.2         0           \-     DRT-1231 in all three tries
22     packer, ECO threshold swaps       GDS, sign-off    0 (+6.6)     0           +3.1         0           0      22,799 cells, SIGNOFF PASS
22b    packer, swaps' hold to 10 ps      GDS, sign-off    0 (+6.6)     0           +5.1         0           0      22,799 cells, SIGNOFF PASS
23a    bank, release 1.1 build           GDS, sign-off    0 (+21.0)    0           +9.2         0           0      24,773 cells, SIGNOFF PASS
23     packer, release 1.1 build         GDS, sign-off    0 (+6.6)     0           +5.1         0           0      22,799 cells, SIGNOFF PASS
24     packer trial, trunk rule          detailed route   \-           \-          +8.0         0           2,003  stopped, 1,454 rect-only
25     packer, ERRORS[4] patch, bench    (function)       \-           \-          \-           \-          \-     coverage 99.7%, 29 of 30 mutants
26     packer, ECO incremental route     ECO swaps        0 (+10.0)    0           +7.0         \-          0      353 nets routed, 24,434 kept
27a    bank, base 1.2, spare cells       GDS, sign-off    0 (+20.5)    0           +10.3        0           0      25,267 cells (493 spare), SIGNOFF PASS
27t    packer trial, spares, split       clock tree       \-           \-          \-           \-          \-     450 spare cells; split by setup rule, stopped
27b    packer, base 1.2, split by hold   global route     \-           \-          \-           \-          \-     split ring_clk root buffer, stopped
27     packer, base 1.2                  GDS, sign-off    -0.6         -0.6        +4.6         0           0      24,159 cells (450 spare), SIGNOFF FAIL
28a    packer, base 1.2, budget regs     ECO route        \-           \-          \-           0           \-     channel nets not split, stopped
28b    packer, ECO channel splits        GDS              -4.6         -4.6        +7.0         0           0      3 slew pins over, all loads split
28c    packer, far loads, port splits    GDS, sign-off    -57.3        -57.3       +7.2         0           0      1 slew pin over, SIGNOFF FAIL
28d    packer, ECO at 300 ps, port hold  GDS, sign-off    -18.3        -18.3       \-           0           \-     no slew over, stopped in DRC
28e    packer, swaps of the HB4xp67      GDS, sign-off    0 (+23.1)    0           +7.2         0           0      SIGNOFF PASS; budgets fail
29a    packer, ERRORS[4] on 28e          GDS, sign-off    \-           \-          \-           \-          0      12 new nets unrouted, stopped
29b    packer, ERRORS[4], fixes          GDS, sign-off    0 (+23.1)    0           +7.2         \-          0      183 nets rerouted, SIGNOFF FAIL
30     release 1.2 make signoff          sign-off, views  0 (+23.1)    0           +7.2         0           0      repeats 27 and 28e, stopped
31     base 1.2 again, new checks        sign-off         0 (+23.1)    0           +7.2         0           0      clock slew 122.7 ps; early met
31a    packer, express step 75 um        global route     0 (+10.0)    0           +7.7         0           \-     latest sink +44.6 ps at GRT
31r    packer, resistance-aware route    global route     0 (+11.7)    0           +9.4         0           \-     trunks on M6, M7; slew 79.2 ps
31c    packer, 100 um step, both         GDS              0 (+0.2)     0           \-           0           0      routed slew 71.0 ps, 575.7 ps
31d    31c, root hop at the step         global route     0 (+15.9)    0           +9.3         0           \-     every figure as 31c
32     packer, trunk spacing, leaves     sign-off         0 (+7.3)     0           +10.8        0           0      clock slew 44.8 ps; skew fail
32a    32, taps padded on leaves         sign-off         0 (+2.7)     0           +8.5         0           0      skew met; 9 ECO slews fail
33b    32a's ECO, M7 over the banks      sign-off         0 (+5.5)     0           +8.6         0           0      electrical met; setup goal fails
33     packer, M7 over the banks         sign-off         0 (+21.4)    0           +10.0        0           0      SIGNOFF PASS; budgets fail
34     both levels, budget ECO           sign-off         0 (+12.3)    0           +10.7        0           0      SIGNOFF PASS; budgets met
=====  ================================  ===============  ===========  ==========  ===========  ==========  =====  ============================

Records:

- `01_bank_synth.rst`: cell count and the choice of QUEUE_DEPTH
- `02_bank_place.rst`: the first placed bank
- `03_packer_place.rst`: the first placed top level
- `04_bank_place_depth7.rst`: the bank at QUEUE_DEPTH 7 on its new outline
- `05_packer_place_depth7.rst`: the top on views of the depth-7 bank (runs 05a and 05)
- `06_bank_route_depth7.rst`: the depth-7 bank routed to GDS
- `07_bank_signoff.rst`: the bank's first whole sign-off run
- `08_bank_route_eco.rst`: the bank rebuilt with register-file straps and wider margins, then a threshold ECO
- `09_packer_route.rst`: the top's clock tree, routing, GDS, sign-off, flat timing and clock figures
- `10_bank_lookup_split.rst`: the bank with one lookup line register for each lookup, SIGNOFF PASS
- `11_packer_grt_trial.rst`: the top's trial to global route on the run 08 views, and the ring clock hold
- `12_packer_clock_trunks.rst`: the top rebuilt by make on the run 10 bank, with scripted clock trunks; sign-off, flat timing and clock figures
- `13_packer_flit_load_trial.rst`: the flit clock gate's enable from the top's read delay line, to global route
- `14_bank_view_flat.rst`: each bank pin group's slack in the top's view and in flat timing, compared
- `15_release_build.rst`: both levels from an empty build folder by `make signoff`, the top's hold padding and slew ECO
- `16_release_make_signoff.rst`: one uninterrupted `make signoff` at c96118b from an empty build folder, checks and views against flat timing; release 1.0
- `17_release_1_0_measured.rst`: release 1.0's clock latency by stage, the top's power by group and its hold buffers by class and cause
- `18_packer_clock_trials.rst`: the top's clock structure for release 1.1, tried on run 16's placed top to global route
- `19_bank_views_slew_tables.rst`: the bank's timing views with slew tables and derates, against flat timing
- `20_packer_release_1_1_build.rst`: the first routed tops with the release 1.1 changes, their faults and fixes
- `21_packer_release_1_1_signoff.rst`: the top with the derated bank model, BUFx3 padding and the ECO's net split, its ECO routes and sign-off
- `22_packer_threshold_swaps.rst`: the top's ECO with incremental routes (22a) and with a full route and threshold swaps after it (22), and sign-off
- `23_release_1_1_make_signoff.rst`: one uninterrupted `make signoff` at 690371d from an empty build folder, checks, views and measurements; release 1.1
- `24_packer_trunk_rule.rst`: the top's trunk nets with a double-width, double-spacing rule, on run 21's placement
- `25_errors4_bench.rst`: ERRORS[4] as patches on release 1.1's sources, its specification, bench run and function checks
- `26_packer_eco_incremental_route.rst`: the cause of DRT-1231 in the top's ECO route, and the ECO that routes only the nets it changes
- `27_base_1_2_spares.rst`: release 1.2's base with spare cells at both levels and the port split, the bank signed off, the top to its ECO, and the ERRORS[4] map checked for equivalence on the placed base
- `28_base_1_2_top.rst`: the top from synthesis with the flow's budget registers picked as sign-off picks them, the port split by cell depth, five ECO tries, the sign-off of the fifth and `make checks` on it
- `29_errors4_eco.rst`: the ERRORS[4] change on run 28e's top, its first map and route, what its partial sign-off found, the fixes, and the sign-off of the second try with its figures before and after
- `30_release_1_2_make_signoff.rst`: `make signoff` from an empty folder at 2f72d73, which repeats runs 27 and 28e
- `31_clock_slew_and_early_budgets.rst`: release 1.2's base rebuilt on a new machine, the top's clock network slew and the early half of the bank budgets checked on it, and three ways to bring the trunks under 50 ps judged at global route
- `32_clock_slew_tree.rst`: the top's clock tree mended at the causes of its slew (a spacing rule on the trunks, the ring_clk column, bank taps, the builder's branch points) and its taps padded again on the built leaves
- `33_m7_over_banks.rst`: the global router opened to M7 over the banks, in the ECO on run 32a (33b) and in a top built again from global routing (33), which gets SIGNOFF PASS and fails the bank budgets
- `34_budget_eco.rst`: both levels from an empty folder on a new machine, with an ECO step that mends the bank budget misses of the flat routed base; SIGNOFF PASS and every check of `make checks`, the bank budgets included
- `35_errors4_keep_and_checks.rst`: both levels from an empty folder, the ERRORS[4] route giving saved wires back (46 nets routed again, SIGNOFF PASS), and every project check of the final layout or RTL run on the changed top, seen to fail there alone on a lower insertion limit
