Top level routed to GDS
=======================

The top was taken from synthesis through the clock tree, routing and GDS on
6 threads. Floorplan, placement, clock tree and routing ran on the views of
the run 06 bank, which were at hand when the run started; their abstract is
the same as the run 08 bank's, line for line apart from its date, but the
timing views differ. The finish stage, the GDS merge and sign-off read the
run 08 (ECO) bank's views and GDS. Detailed routing took 84 minutes, the
repair after global routing 23.

Clock tree
----------

The first tree, with the flow's default settings, clocked east-strip
registers at 624 ps at the slow corner and missed hold on 2,033 endpoints::

    [INFO RSZ-0032] Inserted 4610 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    final |  0 | 4610 | 0 | +0.6% | -33.352 | -5479.725 | u_reset_control/u_core_sync/meta$_DFF_P_/SI

Tracing the latest register's clock path showed a leaf buffer at x = 370 um
fed from a branch buffer at x = 77 um through three repair buffers: the
builder's split weighs sink counts over distance, and most registers sit in
the west strip. Scratch runs of the builder on the placed database (slow
corner, estimated wires) compared settings:

===========================================  ===================  ==========
builder settings                             clk sinks (ps)       clk skew
===========================================  ===================  ==========
default                                      462 to 624           162 ps
obstruction aware                            462 to 624           162 ps
clustering unbalance ratio 0.9               400 to 585           185 ps
clustering exponent 1                        463 to 567           104 ps
clustering exponent 1, buffer every 60 um    464 to 556           93 ps
===========================================  ===================  ==========

The last is in the flow. Inputs with a minimum delay of 0 ps still miss hold
by the OCV on both clock paths plus the skew to their pin register, so the
hold-buffer limit was raised to 50%: 6,424 hold buffers went in after the
tree and 1,225 more after global routing.

Routing and results
-------------------

Global routing had no overflow. Usage was 22.6% of M2, 11.1% of M3, 26.1% of
M4, 9.7% of M5, 15.8% of M6 and 0.9% of M7; the congestion map is hottest at
the west end of the spine and along the bank edges of the outer strips.
Detailed routing ended with no violation.

=================================  ==============  =============  ============
figure                             after the tree  global route   final
=================================  ==============  =============  ============
setup slack, SS (flow)             \-              -91.5 ps       -42.1 ps
hold slack, FF (flow)              +10.0 ps        +9.5 ps        -2.8 ps
cells, taps included               \-              30,721         30,721
=================================  ==============  =============  ============

The worst setup path is the release decision, known from run 05, from a
registered window bit through about ten levels of OR and AND and two long
wires to the head pointer::

    Startpoint: u_release_control/window_pin[1][6]$_SDFF_PN0_
    Endpoint: u_release_control/head[8]$_SDFF_PN0_
    worst slack max -42.14

A threshold ECO like the bank's swapped 13 cells, but the five failing paths
were SLVT already and the slack did not move, so the top has no ECO stage.
The fix needs fewer logic levels in the release decision (a registered,
pre-ANDed window) and the release logic placed together in the east strip.

A clean rebuild by `make packer-final` was started afterwards and was stopped
at the clock tree; its placement is not used here. In an earlier attempt of
that rebuild, global routing showed hold misses of -235 ps on ring-clock
paths (u_ring_bridge/down_hold, u_top_ring_node/node_data) that this run did
not have. It was not analysed further.

Sign-off
--------

`signoff run signoff/packer.toml` took 37 minutes on 10 threads, 19 of them
in DRC. A second whole run with `--record`, after the corrections below,
ended SIGNOFF OPEN: 25 checks passed, and slack, clocks, electrical and
levels are open with the figures below. Lock, design, bench, coverage, mutants, gatesim, equivalence, RTL,
structure, crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics and the SDC checks passed. Open::

    fail setup/func/SS: -0.042143 ns, u_release_control/window_pin[1][6]$_SDFF_PN0_/QN
         to u_release_control/head[8]$_SDFF_PN0_/D; 5 of 10724 endpoints miss
    fail hold/func/SS: -0.020501 ns, scan_in[3] to lane[0].u_ingress_port/pin_data[80]$_DFF_P_/SI
    fail slew/func/SS: 50 pins over; worst u_top_ring_node/place7440/A 0.3924 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0]
    fail port_skew/func/SS/clk: 0.075132 ns (at most 0.04444),
         u_flit_assembly/flit_line[7]$_DFF_P_/CLK at 0.5198, mean 0.4447
    fail slew/func/TT: 103.91 ps (at most 60), u_flit_assembly/flit_data[328]$_DFF_P_/CLK

The power and IR checks first stopped on the configuration (a register-file
power on the top, where the register files sit inside the banks) and on a
bump table written from an older floorplan. Both were corrected and the two
checks run again on their own (`--only power,ir`), and both passed. The
workload's power is 233.8 mW, each bank counted with the 26.87 mW of its own
run. The static drop from the bumps is 1.60% on VDD (at bank 4) and 2.12% on
VSS, against the top's 2.2% share; with the bank's 0.56% the worse rail
drops 2.68% of the 3% limit. Both rest on the abstract macro power.

Flat timing
-----------

`make flat-timing` links the top's and the bank's final netlists from the two
sign-off runs in sta, reads each bank placement's parasitics with
`read_spef -path`, and times register-to-register paths in each mode and
corner (about 15 minutes a run). Every driver with a load has parasitics.

============  ===========  ==========  ====================================
mode, corner  setup (ps)   hold (ps)   bank boundaries
============  ===========  ==========  ====================================
func, SS      -42.1        +4.4        all met; least setup +29.4 (bank 3)
func, TT      +127.1       +5.6        all met
func, FF      +213.0       -20.2       bank 0 hold -20.2, others met
shift, SS     +627.0       +4.4        all met
shift, TT     +704.4       +5.6        all met
shift, FF     +745.5       -20.2       bank 0 hold -20.2 (the same path)
============  ===========  ==========  ====================================

The setup miss is the top's release path above. The hold miss runs from the
top's ring node to bank 0's ring pin register, clocked 140 ps later::

    Startpoint: u_top_ring_node/node_data[13]$_DFF_P_ (ring_clk)
    Endpoint: bank0/u_ring_node.pin_data[13]$_DFF_P_ (ring_clk)
    202.9  clock network delay (propagated), launch
    343.1  clock network delay (propagated), capture
    -20.2  slack (VIOLATED)

Clock insertion and skew
------------------------

`make clock-insertion` reads the same flat design and takes the late arrival
at every flop and register-file clock pin (36,186 on `clk`, 1,721 on
`ring_clk`).

================  ============  ==========  ==================================
clock, corner     insertion     skew        banks 3 and 7
================  ============  ==========  ==================================
clk, SS           555.1 ps      113.0 ps    472.0 to 504.0, 492.8 to 524.7 ps
clk, TT           447.8 ps      99.6 ps
clk, FF           390.1 ps      94.5 ps     318.1 to 337.9, 332.3 to 352.2 ps
ring_clk, SS      465.9 ps      184.4 ps    405.2 to 412.5, 409.1 to 416.4 ps
================  ============  ==========  ==================================

Insertion is met on both clocks. `clk` skew spans the top's registers, 442.1
ps (credit pin registers in the west strip) to 555.1 ps (the flit line
register in the east strip), while the banks lie within 446.7 to 524.7 ps.
On `ring_clk` the banks' ring pins are clocked about 100 ps after the top's
ring registers, which is also the flat hold miss. Both need the tree
balanced by hand: delay on the early `clk` leaves of the west strip, and the
bank `ring_clk` pins taken from an earlier point of that tree.

Other project checks on the routed databases: scan shift through every chain
(bank 19 checks, top 112), four-state reset simulation (packer RTL, bank RTL,
bank netlist: 8 of 8 each), and the SLVT share (bank 9.4%, top 12.6%) all
passed.
