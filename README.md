# Litija-GRP gather return packer

The packer sits on the base die of an HBM stack. It takes gather returns from
four pseudo-channel controllers as 32-byte sectors, places each 4- or 8-byte
element by its index into a 64-byte line, and ships finished lines in open
order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as a top level
(`packer`) that holds eight copies of one hardened partition (`bank`, one per
8-byte word of the line), each with two 128x64 register-file macros, and a
register ring on its own 200 MHz clock.

![Routed top level](doc/images/packer_routed.png)

The design is **not signed off**. The bank passes its whole sign-off run
(SIGNOFF PASS, run 10). The top, rebuilt by `make` on that bank, ends SIGNOFF
OPEN on one setup path into the flit clock gate, hold on scan inputs, slew on
the scan enable net and the skew of the flit data registers among the port
registers, as listed under Status. The picture is the routed top (the flow's
own final report, scaled): ingress logic in the west strip, the lane and open
broadcast in the spine, the ring and the return words in the outer strips,
and the flit register along the east end and the outer strips.

## Targets and results

Figures come from the sign-off runs of the bank (run 10, built from commit
5a3c93f, signed off on the RTL and testbench of 428cdc7, which are unchanged
since and proven equivalent to what was built) and of the top (run 12, built
at ce6d8df with the finish stage of 59587bd), and from the project's flat
scripts on their netlists and parasitics. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner for hold, with 5% derates and
the uncertainty. Figures that rest on the abstract register-file model are
estimates. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.8 ps | setup +17.6 ps, hold +7.0 ps (sign-off) | `runs/10_bank_lookup_split.rst` |
| core clock, top | 888.8 ps | setup -126.9 ps (1 endpoint, flit clock gate enable), hold -16.7 ps (SS) and -10.9 ps (FF) on scan inputs | `runs/12_packer_clock_trunks.rst` |
| flat setup and hold | clean | setup met at SS, TT and FF (+16.9 ps at SS); hold -16.7 ps (SS) and -10.1 ps (TT) on a top scan path, -9.7 ps (FF, bank 4 ring output); every other bank boundary met; the same in shift mode | `make flat-timing`, `runs/12_packer_clock_trunks.rst` |
| insertion delay, `clk` | at most 595 ps | 587.2 ps (SS), 448.3 ps (TT), 377.6 ps (FF) | `make clock-insertion` |
| skew, `clk` | at most 100 ps | 78.6 ps (SS), 51.6 ps (TT), 47.8 ps (FF) | `make clock-insertion` |
| insertion delay and skew, `ring_clk` | 595 ps, 100 ps | 482.2 ps and 53.4 ps (SS), 385.0 ps and 63.5 ps (TT), 331.9 ps and 70.4 ps (FF) | `make clock-insertion` |
| spread throughput | at least 4,000 elements per kcycle | 4,000 | bench `test=workload` |
| random throughput | at least 3,000 elements per kcycle | 4,000 | bench `test=workload` |
| drain | at least 1,000 flits per kcycle | 1,000 | bench `test=workload` |
| write to flit | at most 10 cycles | 9 | bench `test=workload` |
| bank size | about 20,000 cells | 19,994 synthesized, 25,743 routed with taps and hold buffers | `runs/10_bank_lookup_split.rst` |
| top size | about 16,000 cells | 15,786 synthesized, 31,745 routed with taps and hold buffers | `runs/12_packer_clock_trunks.rst` |
| bank starting utilization | 53% | 53.5% of the 82.51 x 71.28 um core | `runs/04_bank_place_depth7.rst` |
| outline | 2:1 | die 423.36 x 211.68 um, bank 84.672 x 73.44 um | `runs/05_packer_place_depth7.rst` |
| plain channels | at most 12 um | 10.368 um | `runs/05_packer_place_depth7.rst` |
| SLVT share | at most 28% | bank 6.0%, top 12.0% | `make slvt-share` |
| static IR drop | 0.8% bank, 2.2% top | bank 0.64% (VDD), top 1.74% (VSS) and 1.56% (VDD), 2.33% summed on VSS; estimates | sign-off `ir` |
| scan chains | at most 1,200 flops, one clock each | every chain of both routed levels shifts (19 and 112 checks) | `make scan-shift-bank scan-shift-packer` |
| coverage | 90% lines and branches | top run 99.7% lines, 99.6% branches; bank run 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | top run 29 of 30, 19 of 20 control; bank run 29 of 30, 20 of 20 | sign-off `mutants` |

## Status

The RTL is frozen: a change needs a reason from a report, a review or a
failing test, named in its commit. Coverage is 99.7% of lines and 99.6% of
branches in the top's run and 100% in the bank's, and CI runs it.

Closed: specification (`doc/`), protocol models (`make model`), RTL of both
levels, the self-checking testbench with its twelve runs, coverage and
mutants, constraints for both modes, the bank signed off (run 10), the top
rebuilt by `make` on the signed-off bank with its clock trunks built by
script (run 12), the flat timing, clock insertion, bank budget, hold buffer
and bridge scripts, the hand-off views and pin order, and the landing checks.
Insertion delay and skew now meet their limits at SS, TT and FF on both clocks,
and the top's release decision meets setup.

Open, in `signoff/pending` with their figures:
- Top setup: bank 4's `word_valid` into the flit clock gate's enable misses
  by 126.9 ps, because the trunk clocks the gate 140 ps before the banks.
  Taking the enable from the top's own read delay line left -15.3 ps at
  global route (run 13, reviewed); it is the first change of the next build.
- Top hold on 10 to 31 scan inputs (up to -16.7 ps), left by detailed
  routing; the fix is a hold ECO on the routed top.
- Top slew on 70 pins, on the scan enable net and the status counters.
- Port register skew: the flit data registers, clocked under their gate,
  arrive 46 ps before the mean (limit 44.4 ps).
- Flat hold: the same top scan path at SS, and bank 4's ring output into the
  top's ring node at FF (-9.7 ps), which the top's run on the bank's view
  does not show.
- Bank port budgets: written once (`flow/constraints/bank_budgets.tcl`), read
  by the bank SDC and by `make budget-check`, which finds the top side over
  budget on 26 port groups in func mode (the flit gate's enable path, the
  scan ports, and the lanes of banks 3 and 7 by 28 ps). The bank was built
  before its SDC sourced the file; the commands are the same, checked byte
  for byte.
- The bank was built from commit 5a3c93f; its later source edits were proven
  equivalent on the synthesized netlists (run 10), and its build stamps were
  marked current. A fresh `make` rebuilds it.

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
  and so ignore its slew; flat setup at the bank inputs is up to 78 ps lower
  than the top's view (run 14).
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
| `make bank-final`, `make packer-final` | each level to GDS, the bank with its threshold ECO; every stage reruns when the content of its inputs changes |
| `make checks` | scan shift simulation of both levels, four-state reset simulation, SLVT share, flat timing, clock insertion and the bank port budgets in the flat design (after both sign-off runs) |
| `make views` | the hand-off views of both levels in `build/views` (after both sign-off runs) |
| `make bridge-bench` | the ring bridge's own bench (also in `make ci` and `make checks`) |
| `make budget-check` | the top side of every bank port group in all eight placements against the bank's budgets, on the flat design |
| `make hold-buffers HOLD_ODB=...` | the top's hold buffers counted by path class |
| `make pin-order` | `doc/pins.rst` from both final databases |
| `make signoff` | every level to GDS, the sign-off runs, `make views`, then `make checks` |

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
