# Litija-GRP gather return packer

The packer sits on the base die of an HBM stack. It takes gather returns from
four pseudo-channel controllers as 32-byte sectors, places each 4- or 8-byte
element by its index into a 64-byte line, and ships finished lines in open
order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as a top level
(`packer`) that holds eight copies of one hardened partition (`bank`, one per
8-byte word of the line), each with two 128x64 register-file macros, and a
register ring on its own 200 MHz clock.

![Routed top level](doc/images/packer_routed.png)

Every figure in the table below is release 1.0's, from commit c96118b, until
release 1.1 is signed off by its own release build. Release 1.1 reworks the
top's clock structure, hold repair and the bank's timing views; its work is
recorded in `runs/` from run 17 on. The main branch builds release 1.1's
flow since run 22b, whose top passed sign-off in a working build folder
(Status below); its release build from an empty folder has not been run.

Release 1.0 takes its figures from run 16, one uninterrupted `make signoff`
at commit c96118b in a clean clone with an empty build folder, which built
both levels, ran both sign-off runs, `make views` and `make checks`. Both
levels are signed off by the machine's `signoff` command, the bank with SIGNOFF PASS (28 passed) and the top with
SIGNOFF PASS (29 passed), and every project check passes on that build.
Commits after c96118b change records and documents only. Run 16 repeated run
15, the first build from an empty folder, figure for figure.
`runs/16_release_make_signoff.rst` gives the run.
The picture is the routed top (the flow's own final report, scaled): ingress
logic in the west strip, the lane and open broadcast in the spine, the ring and
the return words in the outer strips, and the flit register along the east end
and the outer strips.

## Targets and results

Figures come from the sign-off runs of run 16 (one `make signoff` at
c96118b) and from the project's flat scripts on their netlists and
parasitics, which that make ran. Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and at the fast corner (FF) for hold, with 5% derates and the uncertainty. Figures
that rest on the abstract register-file model are estimates. Run records are
in `runs/`, run 16 in `runs/16_release_make_signoff.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.8 ps | setup +21.0 ps, hold +9.2 ps (sign-off) | run 16 |
| core clock, top | 888.8 ps | setup +22.4 ps, hold +2.0 ps (sign-off) | run 16 |
| flat setup and hold | clean | setup +21.0 ps (SS), +230.7 ps (TT), +321.2 ps (FF); hold +15.9 ps (SS), +12.9 ps (TT), +2.0 ps (FF); every bank boundary met; the same in shift mode | `make flat-timing`, run 16 |
| insertion delay, `clk` | at most 595 ps | 594.9 ps (SS), 466.1 ps (TT), 398.0 ps (FF) | `make clock-insertion`, run 16 |
| skew, `clk` | at most 100 ps | 52.4 ps (SS), 56.3 ps (TT), 63.0 ps (FF) | `make clock-insertion`, run 16 |
| insertion delay and skew, `ring_clk` | 595 ps, 100 ps | 481.2 ps and 38.6 ps (SS), 389.8 ps and 58.7 ps (TT), 337.4 ps and 68.6 ps (FF) | `make clock-insertion`, run 16 |
| spread throughput | at least 4,000 elements per kcycle | 4,000 | bench `test=workload` |
| random throughput | at least 3,000 elements per kcycle | 4,000 | bench `test=workload` |
| drain | at least 1,000 flits per kcycle | 1,000 | bench `test=workload` |
| write to flit | at most 10 cycles | 9 | bench `test=workload` |
| bank size | about 20,000 cells | 19,922 synthesized, 24,773 placed (sign-off's count) | run 16 |
| top size | about 16,000 cells | 15,786 synthesized, 28,452 placed (sign-off's count) | run 16 |
| total placed cells | about 176,000 | 175,162 synthesized (eight banks and the top), 226,636 placed | run 16 |
| bank starting utilization | 53% | 53.5% of the 82.51 x 71.28 um core | `runs/04_bank_place_depth7.rst` |
| outline | 2:1, die at most 89,620 and 6,220 um2 | die 423.36 x 211.68 um (89,617 um2), bank 84.672 x 73.44 um (6,218 um2) | run 16 |
| plain channels | at most 12 um | 10.368 um | `runs/05_packer_place_depth7.rst` |
| SLVT share | at most 28% | bank 7.7%, top 11.1% | `make slvt-share`, run 16 |
| static IR drop | 0.8% bank, 2.2% top | bank 0.67% (VDD), top 1.24% (VSS) and 0.82% (VDD), 1.91% summed on VSS; estimates | sign-off `ir`, run 16 |
| scan chains | at most 1,200 flops, one clock each | every chain of both routed levels shifts (19 and 112 checks) | `make scan-shift-bank scan-shift-packer`, run 16 |
| coverage | 90% lines and branches | top run 99.7% lines, 99.6% branches; bank run 100% and 100% | sign-off `coverage`, run 16 |
| mutants | 26 of 30, 14 of 20 control | top run 29 of 30, 19 of 20 control; bank run 29 of 30, 20 of 20 | sign-off `mutants`, run 16 |

## Status

The RTL is frozen: a change needs a reason from a report, a review or a
failing test, named in its commit. Coverage is 99.7% of lines and 99.6% of
branches in the top's run and 100% in the bank's, and CI runs it.

Closed: specification (`doc/`), protocol models (`make model`), RTL of both
levels, the self-checking testbench with its twelve runs, coverage and
mutants, constraints for both modes, both levels signed off from one build
folder by one `make signoff` (run 16), the clock trunks built by script,
the top's hold padding after global routing and its slew ECO on the routed database, the flat
timing, clock insertion, bank budget, hold buffer and bridge scripts, the
hand-off views and pin order, and the landing checks.

Open: nothing at either level's sign-off, and `signoff/pending` is empty.
Every project check of `make checks` passed on run 16 (flat timing, clock
insertion and budgets in both modes, scan shift, four-state reset, SLVT share
and the ring bridge bench), and `make views` wrote every hand-off view.

Release 1.1 is in progress. Release 1.0's clock latency by stage, the
top's power by group and its hold buffers by class are measured (run 17). A
new writer of the bank's timing views, with setup and hold tables over the
pin slews and the derates inside the bank, gives views that agree with flat
timing in all 72 pin groups of run 16's layouts (run 19). The top's new
clock structure was tried at placement and global route (run 18) and
reviewed (design review K1 to K17). Runs 20b and 21 built routed tops with
it; their sign-off runs failed on slew pins, and run 21's also on setup and
hold after its ECO's full route (runs 20 and 21).

Run 22 is the first release 1.1 top with `SIGNOFF PASS`, built on run
21's layout in a working build folder, not an empty one. Its ECO routes
every signal net again, as run 21's did, and a new last stage mends what
that route moves by threshold swaps alone, which change no wire. Run 22b,
the flow on main, mends hold to 10 ps in that stage (97 cells swapped) and
signs off with 30 passed. Sign-off figures of run 22b, with release 1.0's
in brackets: setup +6.6 ps at SS (+22.4), hold +5.1 ps at FF (+2.0), port
register skew 24.9, 17.7 and 27.5 ps at SS, TT and FF (43.9 at FF), clock
pin slew 23.4 ps at TT, 22,799 placed cells (28,452), cell area 3,309.3 um2
(3,703.8), DRC and LVS clean. `make checks` on it: flat hold +6.6 ps at FF
inside the top, `clk` insertion 565.5 ps at SS (594.9) and skew 63.2 ps
(52.4), every bank budget and all 72 view-against-flat groups within their
limits. The top's own power is 17.76 mW at TT (20.55) with 1,567 hold
buffers (7,312). Incremental ECO routes, which would keep the untouched
wires, stopped with DRT-1231 in all five tries of runs 21 and 22.
`runs/22_packer_threshold_swaps.rst` gives the runs.

Release 1.1's targets as they stand after run 22b:
- Met: hold of at least +5 ps at FF at sign-off and in flat timing, skew,
  port register skew within 35 ps at every corner, clock pin slew, the
  top's power under 18.5 mW, placed cells under 25,000, hold buffers under
  3,500 with the flow's default buffer limit, the bank's views within 15
  ps of setup and 5 ps of hold of flat timing.
- Not met: `clk` insertion at most 560 ps (best 565.5 ps, runs 21 and 22:
  banks 2 and 6 get their clock 16 ps after the clock script's estimate on
  placement parasitics, and the top's leaf trees reach 556 ps).
- Worse than release 1.0: setup at SS, +6.6 ps against +22.4 ps. The worst
  path runs from `ingress0_valid` through a hold buffer that its input's
  registers need into a clock gate's enable, and that gate is clocked about
  170 ps before the registers.
- Not yet done: the release build from an empty folder, and the README
  table, integration notes, pin order and pictures from it.
- Static IR drop: release 1.0's own layout reads 1.70% on VSS and 1.59% on
  VDD under the installed `signoff` (1.6d, on its rebuild of 2026-12-26),
  as run 22b does, against the 1.24% and 0.82% in the table above, which
  were carried over from run 15. Why the two readings differ was not
  established.

Weaknesses of the closure, found by reasoning:
- The port register skew of the top is 43.9 ps at FF against 44.4 ps, the
  flit data registers under their gate being late there and early at SS;
  the extra padding stage of the wide gate (runs 15 and 16) centres SS only.
- `clk` insertion is 594.9 ps at SS against 595 ps, at bank 7.
- Hold at FF is +2.0 ps inside the top (a lane's skid register into its lane
  register), repaired to the flow's 10 ps margin at global route and reduced
  by detailed routing.
- The bank's Liberty views read the boundary better than flat timing: on
  run 16's layouts (`make view-flat`, 72 pin groups) hold at FF by up to
  11.8 ps (the open group of banks 2 and 3) and setup at SS by up to 57.6 ps
  on `clk` groups (the scan ports of bank 7) and 65.0 ps on the ring. The
  least flat slack of any group is 15.2 ps of hold and 62.2 ps of setup, so
  the top's 25 ps hold padding behind bank outputs covers the difference,
  where a top repaired on the views alone to the flow's 10 ps margin would
  not.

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
- The bank's timing views hold one fixed setup and hold figure for each input
  and so ignore its slew; flat setup at the bank boundary is up to 65.0 ps
  lower than the top's view (run 16; 78 ps in run 14).
- The bench's model counts a timeout only when halves are missing; a line
  with an empty mask and TIMEOUT under 4 would disagree with the RTL, and no
  run does that.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench and mutant checks, the model tests, the bank through global placement, early constraint checks of both levels, and the floorplan and scan check |
| `make bench` | the testbench on the RTL |
| `make model` | both Murphi models and the throughput table (needs the Debian package `rumur`) |
| `make bank-place`, `make packer-place` | each level through placement |
| `make bank-final`, `make packer-final` | each level to GDS, the bank with its threshold ECO and the top with its slew and hold ECO and threshold swaps after it; every stage reruns when the content of its inputs changes |
| `make checks` | scan shift simulation of both levels, four-state reset simulation, SLVT share, flat timing, clock insertion and the bank port budgets in the flat design (after both sign-off runs) |
| `make views` | the hand-off views of both levels in `build/views` (after both sign-off runs) |
| `make bridge-bench` | the ring bridge's own bench (also in `make ci` and `make checks`) |
| `make budget-check` | the top side of every bank port group in all eight placements against the bank's budgets, on the flat design |
| `make view-flat` | each bank pin group's slack in the top's view against flat timing, setup at SS and hold at FF (after both sign-off runs) |
| `make hold-buffers HOLD_ODB=...` | the top's hold buffers counted by path class; with `HOLD_SPEF=...` (the top's FF parasitics) also the hold that each class meets at FF and the input ports' need split by cause |
| `make clock-stages` | the clock latency of the flat design by stage (root, trunks, taps, padding, gates, leaves, bank tree) to the earliest and latest sink of each strip and bank, at SS, TT and FF (after both sign-off runs) |
| `make power-groups` | the top's own power at TT on the workload by group (clock network, registers, logic, hold buffers, port buffers), from its sign-off run |
| `make pin-order` | `doc/pins.rst` from both final databases |
| `make signoff` | every level to GDS, the sign-off runs, `make views`, then `make checks` |

`make signoff`, typed as it stands in a clean clone with an empty `build/`,
repeats the release build. Its defaults are the release's thread counts:
12 threads for each level's flow (`BANK_CORES`, `PACKER_CORES`), 3 for the
bank's sign-off run (`SIGNOFF_BANK_CORES`), which overlaps the top's flow,
and 10 for the top's (`SIGNOFF_CORES`), with two make jobs. Placement and
routing depend on the thread count, so other counts give other layouts.
Run 16 took 4 h 40 min on 15 cores, with these counts given on the command
line (`make -j2 BANK_CORES=12 PACKER_CORES=12 SIGNOFF_BANK_CORES=3
SIGNOFF_CORES=10 signoff`). To rebuild release 1.0 itself, check out commit
c96118b and run that command there, since its defaults were 8 and 6 threads.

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
