# Litija-GRP gather return packer

The packer sits on the base die of an HBM stack. It takes gather returns from
four pseudo-channel controllers as 32-byte sectors, places each 4- or 8-byte
element by its index into a 64-byte line, and ships finished lines in open
order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as a top level
(`packer`) that holds eight copies of one hardened partition (`bank`, one per
8-byte word of the line), each with two 128x64 register-file macros, and a
register ring on its own 200 MHz clock.

![Routed top level](doc/images/packer_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had a
whole sign-off run, and both end SIGNOFF OPEN: the bank on one slew miss, the
top on setup in its release logic, hold at two scan inputs, slew, clock skew
at its port registers and the bank's open item, as listed under Status. The picture is the routed top (the flow's own final report, scaled):
ingress logic in the west strip, the lane and open broadcast in the spine,
the ring and the return words in the outer strips, and the flit register at
the east end.

## Targets and results

Figures come from the sign-off runs of the bank (run 08) and of the top (run
09), and from the project's flat scripts on their netlists and parasitics.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner for hold, with 5% derates and the uncertainty. Figures that rest on
the abstract register-file model are estimates. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.8 ps | setup +13.8 ps, hold +9.1 ps (sign-off) | `runs/08_bank_route_eco.rst` |
| core clock, top | 888.8 ps | setup -42.1 ps (5 endpoints, release decision), hold -20.5 ps at `scan_in[3]` | `runs/09_packer_route.rst` |
| flat setup and hold | clean | setup -42.1 ps (SS, the top's release path), hold -20.2 ps (FF, top ring node to bank 0); every bank boundary met at SS and TT | `make flat-timing`, `runs/09_packer_route.rst` |
| insertion delay, `clk` | at most 595 ps | 555.1 ps (SS), bank 3 504.0 ps, bank 7 524.7 ps | `make clock-insertion` |
| skew, `clk` | at most 100 ps | 113.0 ps (SS), 99.6 ps (TT), 94.5 ps (FF) | `make clock-insertion` |
| insertion delay and skew, `ring_clk` | 595 ps, 100 ps | 465.9 ps, skew 184.4 ps (SS) | `make clock-insertion` |
| spread throughput | at least 4,000 elements per kcycle | 4,000 | bench `test=workload` |
| random throughput | at least 3,000 elements per kcycle | 4,000 | bench `test=workload` |
| drain | at least 1,000 flits per kcycle | 1,000 | bench `test=workload` |
| write to flit | at most 10 cycles | 8 | bench `test=workload` |
| bank size | about 20,000 cells | 19,220 synthesized, 25,262 routed with taps and hold buffers | `runs/08_bank_route_eco.rst` |
| top size | about 16,000 cells | 15,685 synthesized, 30,721 routed with taps and hold buffers | `runs/09_packer_route.rst` |
| bank starting utilization | 53% | 53.5% of the 82.51 x 71.28 um core | `runs/04_bank_place_depth7.rst` |
| outline | 2:1 | die 423.36 x 211.68 um, bank 84.672 x 73.44 um | `runs/05_packer_place_depth7.rst` |
| plain channels | at most 12 um | 10.368 um | `runs/05_packer_place_depth7.rst` |
| SLVT share | at most 28% | bank 9.4%, top 12.6% (routed) | `make slvt-share` |
| static IR drop | 0.8% bank, 2.2% top | bank 0.56%, top 2.12% (VSS), 1.60% (VDD); estimates | sign-off `ir` |
| scan chains | at most 1,200 flops, one clock each | every chain of both routed levels shifts (19 and 112 checks) | `make scan-shift-bank scan-shift-packer` |
| coverage | 90% lines and branches | top run 99.7% lines, 99.6% branches; bank run 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | top run 29 of 30, 19 of 20 control; bank run 28 of 30, 20 of 20 | sign-off `mutants` |

## Status

The RTL is frozen as of this release: coverage is 99.7% of lines and 99.6%
of branches in the top's sign-off run and 100% in the bank's, and CI runs
coverage from now on. An RTL
change from here needs a reason from a report, a review or a failing test,
named in its commit. The two known reasons are listed below.

Closed: specification (`doc/`), protocol models (`make model`), RTL of both
levels, the self-checking testbench with its twelve runs, coverage and
mutants, constraints for both modes, both levels routed to GDS, a whole
sign-off run of each level, the flat timing and clock insertion scripts, the
scan shift, four-state and SLVT checks on the routed databases, and the
landing checks.

Open, in `signoff/pending` with their figures:
- Bank slew: one placement buffer drives the 98 loads of the W2 line lookup,
  and 42 pins see up to 0.355 ns at SS against 0.32 ns. The fix is a
  transition limit for the flow's repair and a split of that fan-out in the
  RTL (a duplicated lookup line register).
- Top setup: the release decision misses by 42.1 ps. It needs fewer logic
  levels (a registered, pre-ANDed window) and the release logic kept in the
  east strip.
- Top hold at two scan inputs, slew on 50 pins, and a scan input and output
  joined to logic with no port buffer.
- Skew: 113 ps for `clk` and 184 ps for `ring_clk`. The ring clock's bank
  pins are clocked about 100 ps after the top's ring registers.
- The top was built by direct calls of the flow on the run 06 bank's views
  (the same abstract as run 08's, other timing views), and merged with the
  ECO bank's GDS. `make packer-final` rebuilds it from the ECO bank's views;
  that rebuild was not completed in this pass.

Known weaknesses, found by the mutant check and by reasoning:
- The bank's FULL_CYCLES counter cannot count in normal operation (a lane's
  credit limit never exceeds its queue depth), so its clear cannot be seen at
  the ports and its mutants survive.
- Two mutants of the bank's sign-off run survive: bit 1 of the arbiter's
  held last winner stuck at 0 (`rtl/bank_arbiter.sv`), and the
  bridge's synchronized acknowledge inverted in the down data load
  (`rtl/lib/ring_bridge.sv`). The second makes the core copy the ring's hold
  register in every cycle of the wait for the acknowledge instead of once
  after it. The ring side loads that register before it raises the
  acknowledge, so in a zero-delay simulation the core still ends with the
  right value; the fault is an unsafe crossing, which no bench run can show.
  The first changes the held winner only in a cycle with no request, so it
  only changes which queue goes first after an idle cycle, and every waiting
  queue is still served within four cycles. A bench phase that drives all
  four lanes into one bank (workload run, FULL_CYCLES checked at 0) was added
  for it and passes on the RTL, but the mutant survives it, as this reasoning
  expects.
- The `port_empty` terms of the idle test for a load point never decide idle,
  because every port has drained long before a new configuration can arrive
  through the bridge. Their mutants survive.
- A stale duplicate that arrives after its line was released and opened again
  is written as the new line's data. This is a protocol limit of the
  specification (Interface specification, Protocol limits), not tested as an
  error.
- The line-memory assertion is not gated by reset, so a four-state simulation
  reports it on unknown inputs in the first two clock edges. Verilator, which
  has two states, does not.
- The release pipeline model runs at three lines and two egress credits, so
  it never has more than two reads in flight.
- The flat timing script leaves paths from and to the top's ports to the
  top's sign-off run, because their budgets count from the mean clock arrival
  of the top's own registers.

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
