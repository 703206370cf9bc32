Release 1.1 build in one make signoff
=====================================

Both levels were built, signed off and checked in a clean clone of 690371d
with an empty build folder, by one invocation of ``make signoff`` as typed,
with the Makefile's default thread counts (12 for each level's flow, 3 for
the bank's sign-off, 10 for the top's, two make jobs). It built the bank to
its views, the top to GDS with its ECO and threshold swaps, ran both
sign-off runs with ``--record``, then ``make views`` and ``make -k checks``.
No stage was run by hand and no file was copied between folders. It started
at 21:18 and ended at 02:48 (UTC), exit status 0, 5 h 30 min in all. Run
24 ran beside it on 3 to 4 threads from 22:06 to 02:24, so the build alone
would take somewhat less; release 1.0's took 4 h 40 min, without the ECO's
full route of every signal net (50 minutes here).

Timeline
--------

=====================================  ==============
stage                                  time (UTC)
=====================================  ==============
bank, synthesis to its three views     21:18 to 22:26
bank sign-off, 3 cores                 22:27 to 22:49
top, synthesis to the base GDS         22:26 to 00:04
top, ECO route, swaps, final GDS       00:04 to 01:06
top sign-off, 10 cores                 01:06 to 01:44
``make views``                         01:45 to 01:46
``make -k checks``                     01:46 to 02:48
=====================================  ==============

The top's placement, clock tree, global route and routed base database are
byte for byte those of run 21 (the same SHA-1 of ``3_place.odb``,
``4_1_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``), and its ECO stage
again split 25 nets at their bank crossings, routed 23,963 signal nets again
clean (50 minutes) and swapped 97 cells in the threshold stage, as in run
22b.

Sign-off
--------

The closing lines of each sign-off run:

    SIGNOFF PASS bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in this clone, because the machine's locked
copies of the limits are not where sign-off looks from it; ``record`` is not
applicable to a ``--record`` run, which writes ``runs/signoff.csv``. The
written file differs from the committed one (run 22's figures) only in the
top's hold slack (+5.1 ps for +3.1 ps) and power (231.083 mW for 231.085
mW), which are run 22b's, and it is committed with this record. Every
figure of both report files equals run 22b's:

=====================================  ====================  ====================
figure (sign-off)                      bank                  top
=====================================  ====================  ====================
setup, SS                              +21.0 ps              +6.6 ps
hold, FF                               +9.2 ps               +5.1 ps
port register skew, clk, SS/TT/FF      12.2 / 9.2 / 7.3 ps   24.9 / 17.7 / 27.5 ps
clock pin slew, TT                     21.0 ps               23.4 ps
placed cells                           24,773                22,799
cell area                              3,402.1 um2           3,309.3 um2
power, TT, workload                    26.7 mW               231.1 mW with banks
static IR drop, VDD / VSS              0.67 / 0.67%          1.58 / 1.70%
DRC, LVS                               clean                 clean
=====================================  ====================  ====================

Checks and views
----------------

``make views`` wrote 22 files. ``make -k checks`` gave:

=====================================  ==========================================
check                                  run 23
=====================================  ==========================================
flat timing, func                      setup +10.3 / +230.7 / +346.5 ps, hold +16.3 / +13.0 / +6.6 ps (SS / TT / FF), 11 passed each
flat timing, shift                     setup +650.9 / +720.9 / +759.3 ps, hold +16.3 / +13.0 / +6.6 ps, 11 passed each
clock insertion, clk                   565.5 / 434.3 / 361.8 ps, skew 63.2 / 57.3 / 62.5 ps
clock insertion, ring_clk              440.5 / 338.9 / 281.5 ps, skew 47.8 / 54.5 / 57.3 ps
bank budgets, func and shift, SS       8 passed, 0 failed in each mode; least slack +29.9 ps (bank 3 read)
views against flat timing              72 of 72 pin groups within limits; views at most 12.8 ps optimistic in setup (scan groups), 1.2 ps in hold
scan shift, bank and top               19 and 112 checks passed
four-state reset                       10, 8 and 8 passed, 0 failed (top, bank, bank synthesis)
SLVT share                             bank 7.7%, top 13.9%
ring bridge bench                      5 passed, 0 failed
=====================================  ==========================================

The verdict and figure lines of the flat timing, clock insertion, budget
and view logs equal run 22b's, which ran the same checks on the same layouts
in the working folder; the other checks' logs were not compared line by
line.

Measured on the same folder after the make, by the scripts named:

- ``make power-groups``: the top's own power is 17.762 mW at TT on the
  workload: clock network 5.885 mW, registers 5.464, logic 5.660, hold
  buffers 0.276, port buffers 0.477.
- ``make hold-buffers``: 1,567 hold buffers, 1,194 on input ports, 263 on
  scan paths, 44 on the ring, 66 inside the top and none from the top into
  banks.
- ``make pin-order``: ``doc/pins.rst`` came out equal to the committed file.

The pictures in ``doc/images`` (``packer_routed.png``, ``packer_clocks.png``,
``packer_worst_path.png``, ``packer_congestion.png``, ``bank_routed.png`` and
``bank_worst_path.png``) are the flow's own final pictures of this build,
scaled to 800 pixels wide.

Against release 1.0
-------------------

The README's table gives each figure beside release 1.0's. Worse than 1.0:
setup at SS in the top (+6.6 against +22.4 ps), ``clk`` skew at SS (63.2
against 52.4 ps), the top's SLVT share (13.9 against 11.1%) and the top's
static IR drop (1.70 and 1.58% against the 1.24 and 0.82% recorded for 1.0,
which 1.0's own layout no longer reads under the installed sign-off). Not
met of release 1.1's targets: ``clk`` insertion of at most 560 ps (565.5
ps).
