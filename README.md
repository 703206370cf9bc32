# Litija-GRP gather return packer

The packer sits on the base die of an HBM stack. It takes gather returns from
four pseudo-channel controllers as 32-byte sectors, places each 4- or 8-byte
element by its index into a 64-byte line, and ships finished lines in open
order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as a top level
(`packer`) that holds eight copies of one hardened partition (`bank`, one per
8-byte word of the line), each with two 128x64 register-file macros, and a
register ring on its own 200 MHz clock.

![Routed top level](doc/images/packer_routed.png)

Release 1.2, in progress, adds spare cells to both levels, fixes the top's
worst setup path at its cause and makes the first functional change,
ERRORS[4], as a metal-only ECO on spare cells (`doc/plan.rst`, Spare cells
and Late changes). The top that it hands over is the one with ERRORS[4].
On main (run 35) the bank, the base top and the top with ERRORS[4] each get
SIGNOFF PASS, and every project check passes on both tops (Status). No
single uninterrupted `make signoff` has run release 1.2 yet, and its
integration notes are release 1.1's, so the released figures are still
release 1.1's.

Every figure in the table's column for release 1.1 comes from run 23: one
uninterrupted `make signoff`, typed as it stands, at commit 690371d in a
clean clone with an empty build folder. It built both levels, ran both
sign-off runs with `--record`, `make views` and `make checks`, and took
5 h 30 min on this machine's 15 cores. Both levels are signed off by the
machine's `signoff` command, the bank with SIGNOFF PASS (27 passed) and the
top with SIGNOFF PASS (28 passed; the lock check was not applicable in that
clone, see below), and every project check of
`make checks` passed on that build. Release 1.0's figure (run 16, commit
c96118b) stands beside each one. `runs/23_release_1_1_make_signoff.rst`
gives the run. A second `make signoff` of release 1.1, from a clean clone
of 36477d9 with the locked limits beside the checkout and nothing else
running, took 3 h 14 min, passed the same checks with the lock check
passing as well (bank 28 passed, top 29), and left `runs/signoff.csv`
unchanged. Main now builds release 1.2's base, with spare cells; to rebuild
release 1.1, check out commit 690371d and type `make signoff` there.

The picture is the routed top of release 1.1 (the flow's own final report,
scaled): ingress logic in the west strip, the lane and open broadcast in the
spine, the ring and the return words in the outer strips, and the flit
register along the east end and the outer strips.

## Targets and results

Release 1.1's figures come from the sign-off runs of run 23 and from the project's flat
scripts on their netlists and parasitics, which that make ran, or from the
measurement scripts on its databases where the table says so. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF)
for hold, with 5% derates and the uncertainty. Figures that rest on the
abstract register-file model are estimates. Run records are in `runs/`.
Release 1.2's base figures come from the sign-off runs of runs 27 and 28e
and from `make checks`, `make power-groups` and `make hold-buffers` on them
(`runs/28_base_1_2_top.rst`). Main's column gives run 35, both levels built
from an empty folder by `make -j2 signoff-packer`, the ERRORS[4] change made
on that top and signed off with `--record`, and `make checks-errors4`, `make
hold-buffers` and `make power-groups` on the changed top
(`runs/35_errors4_keep_and_checks.rst`). Its top figures are those of the
top with ERRORS[4], and a figure of the base is named so.

| target | limit | main, run 35, the top with ERRORS[4] | release 1.2 base (runs 27, 28e) | release 1.1 (run 23) | release 1.0 (run 16) | source |
|---|---|---|---|---|---|---|
| core clock, bank | 888.8 ps | the same (run 35, which repeats runs 31 and 34) | setup +20.5 ps, hold +10.3 ps | setup +21.0 ps, hold +9.2 ps | setup +21.0 ps, hold +9.2 ps | sign-off |
| core clock, top | 888.8 ps | setup +12.3 ps, hold +10.7 ps (the base top the same) | setup +23.1 ps, hold +7.2 ps | setup +6.6 ps, hold +5.1 ps | setup +22.4 ps, hold +2.0 ps | sign-off |
| flat setup and hold | clean; hold at least +5 ps at FF (1.1) | setup +12.3 ps (SS), +215.8 ps (TT), +298.7 ps (FF); hold +24.3 ps (SS), +17.5 ps (TT), +10.5 ps (FF); every bank boundary met; the same hold in shift mode | setup +23.1 ps (SS), +215.8 ps (TT), +298.7 ps (FF); hold +30.1 ps (SS), +16.1 ps (TT), +7.2 ps (FF); every bank boundary met; the same hold in shift mode | setup +10.3 ps (SS), +230.7 ps (TT), +346.5 ps (FF); hold +16.3 ps (SS), +13.0 ps (TT), +6.6 ps (FF); every bank boundary met; the same hold in shift mode | setup +21.0, +230.7, +321.2 ps; hold +15.9, +12.9, +2.0 ps | `make flat-timing` |
| insertion delay, `clk` | at most 595 ps; 560 ps (1.1) | 569.7 ps (SS), 421.2 ps (TT), 336.9 ps (FF) | 569.7 ps (SS), 439.1 ps (TT), 366.1 ps (FF) | 565.5 ps (SS), 434.3 ps (TT), 361.8 ps (FF) | 594.9, 466.1, 398.0 ps | `make clock-insertion` |
| skew, `clk` | at most 100 ps | 73.6 ps (SS), 47.9 ps (TT), 37.4 ps (FF) | 73.9 ps (SS), 71.3 ps (TT), 71.1 ps (FF) | 63.2 ps (SS), 57.3 ps (TT), 62.5 ps (FF) | 52.4, 56.3, 63.0 ps | `make clock-insertion` |
| insertion delay and skew, `ring_clk` | 595 ps (560 ps for 1.1), 100 ps | 465.6 and 46.6 ps (SS), 341.3 and 23.9 ps (TT), 282.8 and 28.8 ps (FF) | 439.6 and 47.6 ps (SS), 342.5 and 56.8 ps (TT), 290.3 and 64.5 ps (FF) | 440.5 and 47.8 ps (SS), 338.9 and 54.5 ps (TT), 281.5 and 57.3 ps (FF) | 481.2 and 38.6, 389.8 and 58.7, 337.4 and 68.6 ps | `make clock-insertion` |
| port register skew, `clk`, top | 44.4 ps; 35 ps (1.1) | 38.0 ps (SS), 19.8 ps (TT), 17.0 ps (FF) | 40.8 ps (SS), 30.4 ps (TT), 25.2 ps (FF) | 24.9 ps (SS), 17.7 ps (TT), 27.5 ps (FF) | 24.2, 37.6, 43.9 ps | sign-off `clocks` |
| register clock pin slew, TT | 60 ps | top 31.4 ps, bank the same | top 29.3 ps, bank 23.1 ps | top 23.4 ps, bank 21.0 ps | top 29.0 ps, bank 21.0 ps | sign-off `clocks` |
| hold buffers, top | at most 3,500 (1.1), flow's buffer limit | 2,637 | 2,428 | 1,567 | 7,312, with the limit at 50% | `make hold-buffers` |
| power of the top alone, TT, workload | at most 18.5 mW (1.1) | 18.48 mW | 18.95 mW | 17.76 mW | 20.55 mW | `make power-groups` |
| bank views against flat timing | within 15 ps of setup and 5 ps of hold (1.1) | 72 of 72 groups; views at most 2.6 ps optimistic in setup, 1.1 ps in hold | 72 of 72 groups; views at most 14.8 ps optimistic in setup, 1.1 ps in hold | 72 of 72 groups; views at most 12.8 ps optimistic in setup, 1.2 ps in hold | views up to 57.6 ps optimistic in setup, 11.8 ps in hold | `make view-flat` |
| bank port budgets, late half, func and shift | every group of every placement within its budget | every group met in func and shift at SS, least +3.4 ps (bank 3 `lanes`), after the ECO sized six cells on `read_line[4]` and `lane1_data[21]` | **4 groups over on banks 3 and 7 in func at SS** (bank 3 `scan_in[0]` -57.6 ps, `read_line[4]` -20.7 and -17.0 ps, bank 3 `scan_out[0]` -11.0 ps); shift met; the same in run 31 | every group met, least +29.9 ps | every group met, least +8.1 ps | `make budget-check` |
| bank port budgets, early half (minimum delay 0), func and shift, SS and FF | every group of every placement at or above its early figure | every group met in func and shift, least +0.1 ps at SS (bank 5 `word`) and +0.5 ps at FF (bank 4 `ring_out`), after the ECO put delay cells at 52 top registers | every group met, least +4.6 ps at SS and +6.0 ps at FF, bank 4 `ring_out_data[41]` (run 31) | not checked | not checked | `make budget-check` |
| clock network slew of the top, every pin of `clk` and `ring_clk` (buffers, gates, register and bank clock pins), SS, TT and FF, func and shift | at most 50 ps, the `-clock_path` limit of the top's constraints | `clk` 45.5 ps (SS), 39.1 ps (TT), 38.2 ps (FF); `ring_clk` 48.4, 44.0 and 42.8 ps; the same in shift mode | **over at every corner on the base** (run 31): `clk` 122.7 ps at SS, 119.7 ps at TT, 119.0 ps at FF, `ring_clk` 101.1, 98.1 and 97.9 ps, at express trunk repeater inputs; the same in both modes. | not measured | not measured | `make clock-slew` |
| spread throughput | at least 4,000 elements per kcycle | 4,000 | 4,000 | 4,000 | 4,000 | bench `test=workload` |
| random throughput | at least 3,000 elements per kcycle | 4,000 | 4,000 | 4,000 | 4,000 | bench `test=workload` |
| drain | at least 1,000 flits per kcycle | 1,000 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| write to flit | at most 10 cycles | 9 | 9 | 9 | 9 | bench `test=workload` |
| bank size | about 20,000 cells | the same | 19,922 synthesized, 25,267 placed with 493 spare cells | 19,922 synthesized, 24,773 placed (sign-off's count) | the same | sign-off |
| top size | about 16,000 cells; at most 25,000 placed (1.1) | 15,786 synthesized (the base), 24,675 placed with 450 spare cells | 15,786 synthesized, 24,462 placed with 450 spare cells | 15,786 synthesized, 22,799 placed | 15,786 and 28,452 | sign-off |
| total placed cells | about 176,000 | 175,162 synthesized (the base), 226,811 placed | 175,162 synthesized, 226,598 placed | 175,162 synthesized (eight banks and the top), 220,983 placed | 175,162 and 226,636 | sign-off |
| bank starting utilization | 53% | the same | the same | 53.5% of the 82.51 x 71.28 um core | the same | `runs/04_bank_place_depth7.rst` |
| outline | 2:1, die at most 89,620 and 6,220 um2 | the same | the same | die 423.36 x 211.68 um (89,617 um2), bank 84.672 x 73.44 um (6,218 um2) | the same | sign-off |
| plain channels | at most 12 um | the same | the same | 10.368 um | the same | `runs/05_packer_place_depth7.rst` |
| SLVT share | at most 28% | bank 7.7%, top 12.7% | bank 7.7%, top 13.1% | bank 7.7%, top 13.9% | bank 7.7%, top 11.1% | `make slvt-share` |
| static IR drop | 0.8% bank, 2.2% top | bank the same, top 1.71% (VSS) and 1.59% (VDD); estimates | bank 0.61% (VDD), top 1.71% (VSS) and 1.59% (VDD); estimates | bank 0.67% (VDD), top 1.70% (VSS) and 1.58% (VDD); estimates | bank 0.67%, top 1.24% (VSS) and 0.82% (VDD) as recorded in run 15; its layout reads 1.70% and 1.59% under today's `signoff` | sign-off `ir` |
| scan chains | at most 1,200 flops, one clock each | every chain of both routed levels shifts (19 and 112 checks) | every chain of both routed levels shifts (19 and 112 checks) | every chain of both routed levels shifts (19 and 112 checks) | the same | `make scan-shift-bank scan-shift-packer` |
| coverage | 90% lines and branches | top run (release 1.2's bench) 99.7% lines, 99.6% branches; bank the same | the same | top run 99.7% lines, 99.6% branches; bank run 100% and 100% | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | top run (release 1.2's bench) 29 of 30, 19 of 20 control; bank the same | the same | top run 29 of 30, 19 of 20 control; bank run 29 of 30, 20 of 20 | the same | sign-off `mutants` |
| spare cells | about 2% of each level's cells, every logic cell near a group | bank the same; top 450 (1.82%), 16 in use, within 62.1 um | bank 493 (1.95%), logic within 21.6 um of a group; top 450 (1.84%), within 62.1 um | none | none | `make spare-report` |
| ERRORS[4], metal-only ECO | sign-off of `signoff/packer_eco.toml`, at most 80 nets routed again | 16 spare cells, 32 nets, no cell changed; SIGNOFF PASS (30 passed), 46 nets routed again, setup +12.3 ps, hold +10.7 ps | run 29b: 16 spare cells, 32 nets, 336 um of wire, no cell changed; 29 checks pass, setup +23.1 ps, hold +7.2 ps; **fails with 183 nets routed again** | \- | \- | `make signoff-packer-errors4` |

Worse in release 1.2's base than in release 1.1:
- The bank budgets in functional mode (four groups over,
  `runs/28_base_1_2_top.rst`). The ECO's
  hold cell on `scan_in[23]` and the placement buffers on `read_line[4]`
  spend budget that sign-off does not miss, because the bank's own paths
  are short.
- Port register skew of the top at SS, 40.8 ps against 24.9 ps, within
  sign-off's 44.4 ps but over release 1.1's 35 ps: the port registers' mean
  arrival rose from 492.0 to 503.4 ps, while the flit registers on the
  express trunk stay early (`flit_data[388]` at 462.6 ps).
- `clk` insertion at SS, 569.7 ps against 565.5 ps (pending, below), and
  skew 73.9 ps against 63.2 ps, within 100 ps: a lane's skid buffer is now
  the latest sink.
- The top's own power at TT, 18.95 mW against 17.76 mW, over release 1.1's
  18.5 mW target: the clock network takes 0.82 mW more (444 padding stages
  against 296, whose cause was not established, and more leaf buffers for
  the 60 spare flops), the hold buffers 0.17 mW and the spare cells 0.2 mW.
- Hold buffers of the top, 2,428 against 1,567, within 3,500: the ECO
  repairs hold to 12 ps, for release 1.2's +5 ps at FF.
- The top's clock pin slew at TT, 29.3 ps against 23.4 ps, within 60 ps, at
  a far group's spare flop. The bank views' setup optimism, 14.8 ps against
  12.8 ps, within 15 ps. Flat setup at TT and FF and `ring_clk` skew at TT
  and FF, each within its limit. The top's IR drop, 0.01 points higher on
  each rail.

Worse than release 1.0:
- Setup at SS in the top, +6.6 ps against +22.4 ps. The worst path runs from
  `ingress0_valid` through a hold buffer that its input's registers need into
  the enable of lane 0's sector clock gate, and that gate is clocked about
  170 ps before the registers, so its enable has that much less time.
- `clk` skew at SS, 63.2 ps against 52.4 ps, within the 100 ps limit: the
  top's earliest registers sit under the flit gate's copies on the express
  trunk (502.4 ps), and the far banks' latest flops come at 565.5 ps.
- The top's SLVT share, 13.9% against 11.1%, within 28%: the last threshold
  swaps mend setup and hold on the routed wires.
- Static IR drop of the top, 1.70% and 1.58% against the 1.24% and 0.82%
  recorded for release 1.0 in run 15. Release 1.0's own layout reads 1.70%
  and 1.59% under the installed `signoff` (1.6d) on its rebuild of
  2026-12-26, so the grid did not change; why the two readings of release
  1.0 differ was not established.

Not met in release 1.1: the `clk` insertion delay of at most 560 ps (565.5
ps at SS). Banks 2 and 6 get their clock 16 ps after the clock tree
script's estimate on placement parasitics, because the global router puts
trunk stages on M4, and the top's own leaf trees reach 556 ps. Three attempts
missed it: runs 20b (569.4 ps) and 21 (565.5 ps, kept by runs 22b and 23),
and run 24's trunk rule, which did not route clean (Status). The target is
listed in `signoff/pending`.

## Status

Release 1.2 is in progress on main. Run 35
(`runs/35_errors4_keep_and_checks.rst`) built both levels from an empty
folder and made the ERRORS[4] change on the signed-off top:

- The bank and the base top get SIGNOFF PASS (28 and 29 passed), the top
  with setup +12.3 ps at SS and hold +10.7 ps at FF.
- The top with ERRORS[4], which is handed over, gets SIGNOFF PASS from
  `signoff/packer_eco.toml` (30 passed): 16 spare cells in four groups and
  32 nets with changed pins, no cell added, moved or resized, the base's
  layers, placement, clock tree, pins and outline frozen, 46 nets routed
  again against the goal's 80, and the base's setup and hold.
- `make checks` on the base and `make checks-errors4` on the changed top
  pass: flat timing in both modes at SS, TT and FF, clock insertion and
  skew, the clock network slew, both halves of the bank budgets, the views
  against flat timing, the scan shift of every chain, the four-state reset
  simulation (the base's RTL, release 1.2's RTL and the bank netlist), the
  SLVT share, the spare report and the ring bridge bench. With a lower
  insertion limit given to the changed top alone, `make signoff`'s last
  step failed on it while every base check passed (run 35).
- Pending (`signoff/pending`): release 1.1's `clk` insertion target of 560
  ps, 569.7 ps at SS on the changed top, within the requirement's 595 ps.
- Not done yet for release 1.2: one uninterrupted `make signoff` that
  passes, and its integration notes (`doc/integration.rst` gives release
  1.1's figures).

How main's top is built (`doc/plan.rst`):

- The clock tree meets the 50 ps clock path slew limit of the top's
  constraints at every corner and mode (Clocks): 100 um express steps,
  resistance-aware global routing, three times the spacing on the trunk
  nets, the `ring_clk` column in the west strip, bank taps on the node
  before them, BUFx8 at the tree builder's crowded branch points, and the
  register and gate taps padded again on the built leaf trees. The global
  router sees M7 over the banks (Floorplan).
- Release 1.1's worst setup path, an input's hold delay ahead of a clock
  gate's enable, is fixed at its cause: such loads get a port buffer of
  their own ahead of hold repair (`flow/scripts/packer_port_split.tcl`).
  The flow picks the port budgets' reference registers the way sign-off
  does (`flow/scripts/packer_budget_reference.tcl`).
- The top's ECO holds every bank pin to its budget at the top's share
  (Port budgets; `flow/scripts/packer_eco_budget.tcl`). Before it, `make`
  runs the budget check on the flat routed base with the flow's
  parasitics and lists each pin that misses. The ECO puts a delay cell at
  the data pin of each top register behind an early miss, and sizes up or
  speeds up the top cells on each late miss's share. Pins that pass on the
  flow's parasitics are left, and sign-off's parasitics put two of them at
  +0.1 ps (SS) and +0.5 ps (FF).
- The timing ECO routes only the nets that it changed and keeps every other
  wire. It rips up first the few kept nets whose wire has a vertex exactly
  on a gcell line over their own pin, which stopped the detailed router with
  DRT-1231 (run 26).
- Spare cells at both levels (Spare cells): 17 groups of 29 cells in the
  bank (493, 1.95% of its cells; 68 flops, 2 of them on `ring_clk`) and 30
  groups of 15 at the top (450, 1.82%; 60 flops, 2 on `ring_clk`), placed
  beside the units of the data flow and where the logic is farthest from
  them, tied, kept from repair and stitched into the scan chains of their
  clocks. The bank's logic lies within 21.6 um of a group and the top's
  within 62.1 um.
- ERRORS[4] (Interface specification, Credits) comes as patches in `eco/`
  on the base's `rtl/` and `tb/`; `make eco-sources` writes the patched
  copy, which is release 1.2's RTL, to `build/eco/src`. `make
  packer-errors4` makes the change on spare cells of the base's final top
  and routes it incrementally (Late changes). The detailed router takes up
  kept nets wherever a pin's access point moves, so the route gives each
  of them its saved wire back unless new wiring lies within 1 um
  (`flow/scripts/packer_eco_keep.tcl`). In run 35 the router took up 147
  kept nets and 133 got their wires back.
- `make signoff` signs off the base levels, makes the change on the
  signed-off top and signs it off, writes the views of the base and of the
  changed top (`build/views` and `build/views/errors4`), and runs `make
  checks` on the base and `make checks-errors4` on the changed top.
- Pictures: `doc/images/bank_base12_marked.png` (run 27's bank),
  `doc/images/packer_base12_marked.png` (run 28e's top) and
  `doc/images/run35_errors4_marked.png` (run 35's top with ERRORS[4], its
  changed nets and the nets routed again in cyan), each with its spare
  groups and the flow's worst setup path at SS, from `make bank-picture`,
  `packer-picture` and `errors4-picture`. `make pin-order` on run 35's
  final databases writes `doc/pins.rst` unchanged, and the change adds no
  port.

Weaknesses of release 1.2 on main, found by a probe or by reasoning:
- The four-state check judges control outputs only: on a copy of release
  1.2's RTL with ERRORS[4]'s reset taken out, it passed.
- The wires that the ERRORS[4] route gives back are checked by sign-off's
  routing, LVS and DRC, and the DRC deck runs on 190 of the die's 946
  windows.
- Two bank pins meet the early half of their budgets by +0.1 ps (bank 5
  `word_data[27]`, SS) and +0.5 ps (bank 4 `ring_out_data[27]`, FF), since
  the ECO's budget step mends only pins that miss on the flow's parasitics.
  On a path shared by two banks' misses, the step sizes cells that the
  first bank's pass had already made enough.

Release 1.1:

The RTL is frozen: a change needs a reason from a report, a review or a
failing test, named in its commit. Coverage is 99.7% of lines and 99.6% of
branches in the top's run and 100% in the bank's, and CI runs it.

Closed: specification (`doc/`), protocol models (`make model`), RTL of both
levels, the self-checking testbench with its twelve runs, coverage and
mutants, constraints for both modes, both levels signed off from one build
folder by one `make signoff` (run 23 for release 1.1, run 16 for release
1.0), the clock trunks built by script, the top's hold padding after global
routing, its ECO on the routed database and the threshold swaps after it,
the bank's timing views with slew tables, the flat timing, clock insertion,
clock stage, power group, bank budget, view against flat, hold buffer and
bridge scripts, the hand-off views and pin order, and the landing checks.

Open: nothing at either level's sign-off. `signoff/pending` holds one row
of the project's own, release 1.1's `clk` insertion target, which no
sign-off check judges.
Every project check of `make checks` passed on run 23 (flat timing, clock
insertion and budgets in both modes, views against flat timing, scan shift,
four-state reset, SLVT share and the ring bridge bench), and `make views`
wrote every hand-off view. Release 1.1's `clk` insertion target of 560 ps
is not met (above).

Release 1.1 reworks the top's clock structure, its hold repair and the
bank's timing views, and keeps the RTL, the bank's layout and every sign-off
result of release 1.0. Release 1.0's clock latency by stage, the top's
power by group and its hold buffers by class were measured first (run 17).
The bank's views now hold setup and hold tables over the pin slews, with the
derates inside the bank, and agree with flat timing in all 72 pin groups
(run 19). The top's clock trunks were redesigned (runs 18 and 20, design
review K1 to K17): each wide clock gate is cloned beside its registers on
the express trunk, the registers behind input ports are clocked 15 ps early,
the padding stages are BUFx3, and a bank counts with its derated tree. The
25 ps hold padding behind bank outputs is gone, hold repair keeps the flow's
buffer limit and uses HB4xp67, and the ECO on the routed database routes
every signal net again and is followed by threshold swaps that change no
wire (runs 21 and 22). Incremental ECO routes, which would keep the
untouched wires, stopped with DRT-1231 in all five tries of runs 21 and 22;
run 26 found the cause, and main's ECO now routes only what it changes
(release 1.2, below).

Run 24 tried a third way to the 560 ps insertion target: a non-default rule
of double width and spacing on the 71 trunk nets (`PACKER_TRUNK_RULE=1`,
design review K18 to K33), on run 21's placement. On run 22b's extracted
layout with the trunks' resistance halved, the far banks' pins came 43 to
47 ps earlier, and the tree stage predicted a common arrival of 496.5 ps
against 530.8 ps. Global routing ended with no overflow, but detailed
routing did not converge (2,003 violations after three iterations against
311 in run 21, 1,454 of them the kit's rect-only rule, where the wide wires
meet default-width stubs), and the run was stopped. So three attempts have
missed the 560 ps target; it is listed in `signoff/pending` with its best
figure, 565.5 ps, and the release stands without it.

Weaknesses of the closure (release 1.1), found by reasoning:
- Setup at SS is +6.6 ps in the top, on a clock gate's enable from an input
  port (above), and hold at FF is +5.1 ps, on input bits of lane 2.
  Sign-off read input-port hold up to 4.8 ps below the flow's extraction, so
  the threshold swaps mend hold to 10 ps; why the two extractions differ
  there was not established. On release 1.2's base (run 27) the gap on an
  input path's setup was 16 ps (flow +15.8 ps, sign-off -0.6 ps).
- The `clk` insertion delay is 5.5 ps over release 1.1's target, and the
  clock tree script's estimate of the far banks is 16 ps early, because the
  router's choice of layer for the trunks is not controlled (design review
  K18).
- The bank's views are optimistic by up to 12.8 ps of setup on the scan
  groups (limit 15 ps) and by up to 1.2 ps of hold (limit 5 ps), and they
  are pessimistic by up to 18.4 ps of hold on the same groups.

Known weaknesses, found by the mutant check, a review or reasoning:
- The bank's FULL_CYCLES counter cannot count in normal operation (a lane's
  credit limit never exceeds its queue depth), so its clear cannot be seen at
  the ports and its mutant survives (top run, survivor 91).
- The `port_empty` terms of the idle test for a load point never decide idle:
  enable changes at most once per bridge round (33 clk cycles or more), and
  every port drains within about 20. Survivor 16 of the top run.
- The bank bridge's acknowledge inverted in the down data load makes no
  difference at the bank's ports in a zero-delay simulation. The bridge's own
  bench (`make bridge-bench`) checks that the core loads the hold register
  once per acknowledge and kills it; sign-off's bench rules keep that check
  out of the top's bench.
- A stale duplicate that arrives after its line was released and opened again
  is written as the new line's data. This is a protocol limit of the
  specification (Interface specification, Protocol limits), not tested as an
  error.
- The release pipeline model runs at three lines and two egress credits, and
  its egress receiver returns each credit in the cycle after the flit.
- The flat timing script leaves paths from and to the top's ports to the
  top's sign-off run, because their budgets count from the mean clock arrival
  of the top's own registers.
- `word_valid` drives no logic at the top, and no mutant of the bank's
  `word_valid` is run there, so a fault on it is seen only by the
  simulation assertion in `flit_assembly` (design review F2).
- The bench's model counts a timeout only when halves are missing; a line
  with an empty mask and TIMEOUT under 4 would disagree with the RTL, and no
  run does that.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench and mutant checks, the model tests, the budget ECO's miss list reader on good and bad lists, the bank through global placement, early constraint checks of both levels, and the floorplan and scan check |
| `make bench` | the testbench on the RTL |
| `make model` | both Murphi models and the throughput table (needs the Debian package `rumur`) |
| `make bank-place`, `make packer-place` | each level through placement |
| `make bank-final`, `make packer-final` | each level to GDS, the bank with its threshold ECO and the top with its budget, slew and hold ECO and threshold swaps after it; every stage reruns when the content of its inputs changes |
| `make checks` | scan shift simulation of both levels, four-state reset simulation, SLVT share, flat timing, clock insertion, the top's clock network slew, the bank port budgets and the bank views against flat timing in the flat design, and the ring bridge bench (after both sign-off runs) |
| `make views` | the hand-off views of both levels in `build/views` (after both sign-off runs) |
| `make bridge-bench` | the ring bridge's own bench (also in `make ci` and `make checks`) |
| `make budget-check` | the top side of every bank port group in all eight placements against both halves of the bank's budgets, on the flat design at SS and FF in both modes |
| `make clock-slew` | the slew at every pin of the top's `clk` and `ring_clk` networks against the top constraints' `-clock_path` limit, at SS, TT and FF in both modes (after both sign-off runs; `CLOCK_SLEW_LIMIT` overrides the limit) |
| `make view-flat` | each bank pin group's slack in the top's view against flat timing, setup at SS and hold at FF (after both sign-off runs) |
| `make hold-buffers HOLD_ODB=...` | the top's hold buffers counted by path class; with `HOLD_SPEF=...` (the top's FF parasitics) also the hold that each class meets at FF and the input ports' need split by cause |
| `make clock-stages` | the clock latency of the flat design by stage (root, trunks, taps, padding, gates, leaves, bank tree) to the earliest and latest sink of each strip and bank, at SS, TT and FF (after both sign-off runs) |
| `make power-groups` | the top's own power at TT on the workload by group (clock network, registers, logic, hold buffers, port buffers), from its sign-off run |
| `make pin-order` | `doc/pins.rst` from both final databases |
| `make spare-report` | the spare cells of both final layouts by master and clock, those in use, and how far the logic lies from the nearest group (also in `make checks`) |
| `make eco-sources` | release 1.2's RTL and bench: `rtl/`, `tb/`, `sim/` and `design.json` copied to `build/eco/src`, checked against `eco/base.sha256` and patched with `eco/*.patch` |
| `make packer-errors4-synth`, `make packer-errors4` | the patched RTL synthesized as the top's errors4 variant, and ERRORS[4] made on spare cells of the base's final top, routed incrementally and finished |
| `make signoff-packer-errors4` | sign-off of the top with ERRORS[4] (`signoff/packer_eco.toml`, with `--record`, into `build/signoff-errors4/packer`), after `make signoff-bank` |
| `make views-errors4` | the hand-off views of the top with ERRORS[4] in `build/views/errors4`, after its sign-off run |
| `make checks-errors4` | every check of `make checks` that reads the final layout or RTL, on the top with ERRORS[4]: flat timing, clock insertion, clock network slew, bank budgets and views against flat timing on its sign-off run, scan shift, SLVT share and spare report on its final layout, and the four-state reset simulation of release 1.2's RTL (`build/eco/src`); logs in `build/flat/errors4` and `build/scratch/checks/errors4`. `ERRORS4_CLOCK_SLEW_LIMIT` and `ERRORS4_CLOCK_INSERTION_LIMIT` give this run alone another clock path slew limit or insertion limit |
| `make packer-picture`, `make bank-picture`, `make errors4-picture` | a picture of each final layout with its spare groups marked and named, the worst setup path at SS and, for ERRORS[4], its changed nets (`PICTURE_NETS` names a list of nets for the others) |
| `make signoff` | every level to GDS, the sign-off runs, the ERRORS[4] ECO on the signed-off top and its sign-off run, `make views` of the base and of the changed top (`build/views/errors4`), then `make checks` on the base and `make checks-errors4` on the changed top |

`make signoff`, typed as it stands in a clean clone with an empty `build/`,
repeats the release build. Its defaults are the release's thread counts:
12 threads for each level's flow (`BANK_CORES`, `PACKER_CORES`), 3 for the
bank's sign-off run (`SIGNOFF_BANK_CORES`), which overlaps the top's flow,
and 10 for the top's (`SIGNOFF_CORES`), with two make jobs. Placement and
routing depend on the thread count, so other counts give other layouts.
Run 23, release 1.1, was `make signoff` as typed and took 5 h 30 min on 15
cores, with a trial run of 3 to 4 threads beside it, and 3 h 14 min on
its own. Run 30, release 1.2's base, reached the end of both sign-off runs
and the views in 5 h 12 min with runs of 4 to 8 threads beside it. Run 16, release 1.0, took 4 h 40 min with these counts given on the
command line (`make -j2 BANK_CORES=12 PACKER_CORES=12 SIGNOFF_BANK_CORES=3
SIGNOFF_CORES=10 signoff`). To rebuild release 1.1, check out commit 690371d
and type `make signoff`. To rebuild release 1.0, check out commit c96118b
and run the command above there, since its defaults were 8 and 6 threads.
Sign-off compares `signoff/*.limits.toml` with the locked copies where the
machine keeps them, beside the checkout: there its `lock` check passes, and
in run 23's clone, which had none beside it, it was not applicable.

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its SystemVerilog reader, OpenROAD, Verilator, KLayout and the
ASAP7 kit. The installed `signoff` command is the project's sign-off: only
`SIGNOFF PASS` at both levels counts as signed off, and its limits are the
files `signoff/*.limits.toml`, kept equal to the locked copies.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the clock gate, synchronizer, bridge and memory wrappers |
| `sim/` | behavioural model of the register-file macro |
| `tb/` | the self-checking testbench |
| `model/` | Murphi models and the Python reference model |
| `flow/` | ORFS configuration, Tcl hooks and constraints of both levels |
| `signoff/` | sign-off configurations, limits and pending items |
| `scripts/` | landing checks, floorplan check, bump feed points |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | model tests and their cases |
