# Litija-GRP gather return packer

The packer sits on the base die of an HBM stack. It takes gather returns from
four pseudo-channel controllers as 32-byte sectors, places each 4- or 8-byte
element by its index into a 64-byte line, and ships finished lines in open
order as 512-bit flits. It is built in ASAP7 at 1.125 GHz as a top level
(`packer`) that holds eight copies of one hardened partition (`bank`, one per
8-byte word of the line), each with two 128x64 register-file macros, and a
register ring on its own 200 MHz clock.

![Placed top level](doc/images/packer_placed.png)

The design is **not signed off**. Both levels are placed at the
specification's clock. Clock trees, routing, GDS and the full sign-off runs
are the next work, and every open item is listed under Status. The picture
shows the top level placed: ingress logic in the west strip and at the west
end of the spine, the ring node in the north strip, and the flit register at
the east end.

## Targets and results

Figures come from the runs named in the last column, at commit f41c3e6 or
earlier. Run records are in `runs/`. Placed timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derates and the
uncertainty. Bench figures come from sign-off's bench check on the RTL.

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.8 ps | worst slack +91.8 ps, placed | `runs/04_bank_place_depth7.rst` |
| core clock, top | 888.8 ps | worst slack +27.1 ps, placed on interim bank views | `runs/05_packer_place_depth7.rst` |
| spread throughput | at least 4,000 elements per kcycle | 4,000 | bench `test=workload` |
| random throughput | at least 3,000 elements per kcycle | 4,000 | bench `test=workload` |
| drain | at least 1,000 flits per kcycle | 1,000 | bench `test=workload` |
| write to flit | at most 10 cycles | 8 | bench `test=workload` |
| bank size | about 20,000 cells | 19,222 at first synthesis (QUEUE_DEPTH 7) | `runs/01_bank_synth.rst` |
| top size | about 16,000 cells | 16,101 at first synthesis | `runs/03_packer_place.rst` |
| bank starting utilization | 53% | 53.5% of the 82.51 x 71.28 um core | `runs/04_bank_place_depth7.rst` |
| outline | 2:1 | die 423.36 x 211.68 um, bank 84.672 x 73.44 um | `runs/05_packer_place_depth7.rst` |
| plain channels | at most 12 um | 10.368 um | `runs/05_packer_place_depth7.rst` |
| SLVT share | at most 28% | bank 11.2%, top 17.3% (placed) | `runs/04_bank_place_depth7.rst`, `runs/05_packer_place_depth7.rst` |
| scan chains | at most 1,200 flops, one clock each | bank 818 at most, top 861 at most; every chain shifts | `runs/04_bank_place_depth7.rst`, `runs/05_packer_place_depth7.rst` |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| insertion delay, skew | at most 595 ps, 100 ps | not measured yet (no clock tree at the top) | |
| setup and hold, both levels, flat | clean | not measured yet (not routed) | |
| static IR drop | 2.2% top, 0.8% bank | not measured yet | |

## Status

Closed: specification (`doc/`), protocol models (`make model`), RTL of both
levels, the self-checking testbench with its twelve runs, coverage and
mutants, constraints for both modes, both levels synthesized and placed on the
designed floorplan, the scan shift, four-state and SLVT checks on the placed
databases, and the landing checks.

Open, in `signoff/pending`: clock trees, routing, GDS, the full sign-off runs
of both levels, flat timing across the hierarchy, insertion delay and skew,
and IR drop. The top has so far been placed only on interim bank views written
from the bank's clock-tree database, before the bank's own timing repair.

Known weaknesses, found by the mutant check and by reasoning:
- The bank's FULL_CYCLES counter cannot count in normal operation (a lane's
  credit limit never exceeds its queue depth), so its clear cannot be seen at
  the ports and its mutants survive.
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

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench and mutant checks, the model tests, the bank through global placement, early constraint checks of both levels, and the floorplan and scan check |
| `make bench` | the testbench on the RTL |
| `make model` | both Murphi models and the throughput table (needs the Debian package `rumur`) |
| `make bank-place`, `make packer-place` | each level through placement (`make bank-interim-views` first for the top) |
| `make checks` | scan shift simulation of both levels, four-state reset simulation, SLVT share |
| `make signoff` | every level to GDS, then the sign-off runs |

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
