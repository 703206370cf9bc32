Release build in one make signoff
=================================

Both levels were built, signed off and checked in a clean clone of c96118b
with an empty build folder, by one invocation of

    make -j2 BANK_CORES=12 PACKER_CORES=12 SIGNOFF_BANK_CORES=3 SIGNOFF_CORES=10 signoff

which built the bank to its views, the top to GDS with its slew ECO, ran
both sign-off runs with ``--record``, then ``make views`` and ``make -k
checks``. No stage was run by hand and no file was copied between folders.
It started at 20:29 and ended at 01:09 (UTC), exit status 0, 4 hours 40
minutes in all. Once the top's sign-off had ended, ``make -j4 view-flat``,
started by a script that waited for that verdict, compared the bank views
with flat timing in the same folder beside the make (it reads the sign-off
folders and writes only to ``build/flat/view``).

A first attempt at 6454e96 stopped in the bank's synthesis, in its first
minutes:

    json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)
    make[2]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1

The flow's rule for ``1_2_yosys.v`` and ``1_2_yosys.sdc`` names two targets
in one rule, so under the parallel make that the top make passed down it
started Yosys twice at once, and both wrote and read the same memory dump
file. The flow's own make now runs with ``-j1`` at both levels (c96118b);
the two levels and the sign-off runs still run side by side. Run 15 had
passed through the same rule without the clash.

Bank
----

The bank's flow took 69 minutes on 12 threads (synthesis from 20:29,
detailed routing ended 21:30, ECO stage and the three timing views, one
session a corner, by 21:38). The ECO stage again swapped no cell. Its
Liberty views at SS, TT and FF are byte for byte those of run 15. The bank's
sign-off ran from 21:38 to 22:04 on 3 cores beside the top's flow:

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal run 15's: setup +21.0 ps (SS), hold +9.2 ps
(FF), 19,922 synthesized cells, die 6,218.3 um2, 26.7 mW, and the same
surviving mutant (the bridge acknowledge inverted in the down data load).

Top
---

The top's make began at 21:38, once the bank's views existed. Global
routing ended at 22:07, detailed routing at 22:52 (45 minutes), the base
report at 22:57. The slew ECO stage again sized 39 drivers to BUFx12f and
routed 145 nets again (detailed routing 32 minutes), and the eco variant's
GDS was written at 23:38. The base database's final report gave the same
setup (+22.6 ps) and instance count (32,908) as run 15's. The top's sign-off
ran from 23:38 to 00:13 on 10 cores, after the bank's:

    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures equal run 15's: setup +22.4 ps (SS), hold +2.0 ps
(FF), 15,786 synthesized cells, die 89,617 um2, 233.9 mW with the eight
banks, 22,782 timed endpoints. ``runs/signoff.csv``, written again by both
runs with ``--record``, is unchanged. ``make views`` then wrote 22 files
(00:13 to 00:17).

Checks
------

``make -k checks``, called by ``make signoff`` under the same ``-j2``, ran
from 00:17 to 01:09 and passed every check. Each figure equals run 15's.

=====================================  ==========================================
check                                  run 16
=====================================  ==========================================
flat timing, func                      setup +21.0 / +230.7 / +321.2 ps, hold +15.9 / +12.9 / +2.0 ps (SS / TT / FF), 11 passed each
flat timing, shift                     setup +689.0 / +748.6 / +780.9 ps, hold +15.9 / +12.9 / +2.0 ps, 11 passed each
clock insertion, clk                   594.9 / 466.1 / 398.0 ps, skew 52.4 / 56.3 / 63.0 ps
clock insertion, ring_clk              481.2 / 389.8 / 337.4 ps, skew 38.6 / 58.7 / 68.6 ps
bank budgets, func and shift, SS       8 passed, 0 failed in each mode; least slack +8.1 ps (bank 3 scan_out)
scan shift, bank and top               19 and 112 checks passed
four-state reset                       10, 8 and 8 passed, 0 failed (top, bank, bank synthesis)
SLVT share                             bank 7.7%, top 11.1%
ring bridge bench                      5 passed, 0 failed
views                                  22 files in build/views/bank and build/views/packer
=====================================  ==========================================

The closing lines of the make:

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    views: 22 files in build/views/bank and build/views/packer
    ring bridge: 5 passed, 0 failed
    PASS bank SLVT share 7.7% (limit 28.0%)
    PASS packer SLVT share 11.1% (limit 28.0%)
    PASS clk insertion: 594.9 ps at bank7/queue[3].u_queue.slot[5].stored[43]$_DFF_P_/CLK, limit 595 ps, SS
    PASS clk skew: 52.4 ps, limit 100 ps, SS
    PASS bank3: every group within budget, least slack 8.1 ps (scan_out)
    8 passed, 0 failed

The pin order in ``doc/pins.rst``, generated from run 15's final databases,
stands for run 16, whose bank views and sign-off netlists carry the same
figures; it was not generated again.

Views against flat timing
-------------------------

``make -j4 view-flat`` (00:13 to 00:18, in the same folder, reading the
sign-off folders and the bank views) gives each bank pin group's worst setup
slack at SS and worst hold slack at FF in func mode, first with the bank as
its Liberty cell and then flat, with the difference as flat minus view, in
ps. Its output, which equals the same command's on run 15's folders:

::

    bank   group         setup_top setup_flat     diff   hold_top  hold_flat     diff
    bank0  lanes             411.4      402.5     -8.9       35.8       29.7     -6.1
    bank0  open              448.6      426.9    -21.7       41.7       32.6     -9.1
    bank0  read              321.6      315.7     -5.9       49.6       44.2     -5.4
    bank0  credits           562.4      555.5     -6.9       28.0       24.8     -3.2
    bank0  done_window       493.2      486.2     -7.0       60.6       56.9     -3.7
    bank0  word              269.0      262.9     -6.1      144.7      141.3     -3.4
    bank0  ring_in          4694.3     4678.7    -15.6       24.2       18.2     -6.0
    bank0  ring_out         4629.9     4600.0    -29.9       66.4       63.2     -3.2
    bank0  scan              114.7       99.3    -15.4       58.3       53.8     -4.5
    bank1  lanes             253.6      248.7     -4.9       62.5       52.0    -10.5
    bank1  open              420.4      390.0    -30.4      101.7       99.8     -1.9
    bank1  read              387.3      358.2    -29.1      105.8      108.5      2.7
    bank1  credits           553.4      545.8     -7.6       33.8       30.9     -2.9
    bank1  done_window       557.2      550.0     -7.2       36.6       32.5     -4.1
    bank1  word              477.7      470.9     -6.8       49.0       45.0     -4.0
    bank1  ring_in          4629.9     4600.0    -29.9       66.4       63.2     -3.2
    bank1  ring_out         4630.2     4590.0    -40.2       76.5       76.6      0.1
    bank1  scan               79.7       64.6    -15.1       92.6       89.0     -3.6
    bank2  lanes             144.4      139.6     -4.8       70.9       65.2     -5.7
    bank2  open              281.6      256.6    -25.0       51.8       40.0    -11.8
    bank2  read              261.2      232.6    -28.6      178.9      173.6     -5.3
    bank2  credits           439.5      432.1     -7.4      103.0      100.2     -2.8
    bank2  done_window       513.9      507.5     -6.4       56.4       52.7     -3.7
    bank2  word              498.2      492.2     -6.0       33.6       29.8     -3.8
    bank2  ring_in          4630.2     4590.0    -40.2       76.5       76.6      0.1
    bank2  ring_out         4629.3     4596.2    -33.1       86.0       86.7      0.7
    bank2  scan               97.6       80.8    -16.8       79.6       78.0     -1.6
    bank3  lanes              97.6       72.5    -25.1      107.2      110.7      3.5
    bank3  open              223.4      185.9    -37.5       27.0       15.2    -11.8
    bank3  read              151.5      131.9    -19.6      198.7      195.3     -3.4
    bank3  credits           332.1      325.4     -6.7      171.1      167.9     -3.2
    bank3  done_window       296.4      289.5     -6.9      131.6      128.3     -3.3
    bank3  word              547.4      540.1     -7.3       43.6       40.4     -3.2
    bank3  ring_in          4629.3     4596.2    -33.1       86.0       86.7      0.7
    bank3  ring_out         4433.6     4368.6    -65.0      111.9      118.3      6.4
    bank3  scan               92.6       71.8    -20.8       52.6       45.5     -7.1
    bank4  lanes             412.3      406.7     -5.6       38.0       27.4    -10.6
    bank4  open              518.7      496.7    -22.0       41.2       32.3     -8.9
    bank4  read              326.0      318.8     -7.2       49.3       45.6     -3.7
    bank4  credits           563.8      557.1     -6.7       33.7       30.6     -3.1
    bank4  done_window       501.0      494.5     -6.5       70.1       66.2     -3.9
    bank4  word              295.3      288.1     -7.2      124.1      121.2     -2.9
    bank4  ring_in          4637.5     4597.4    -40.1       90.1       92.6      2.5
    bank4  ring_out         4419.5     4416.8     -2.7       19.1       15.7     -3.4
    bank4  scan              118.9       69.0    -49.9        5.5       19.0     13.5
    bank5  lanes             291.9      280.5    -11.4       66.3       56.1    -10.2
    bank5  open              420.3      389.8    -30.5       74.2       72.6     -1.6
    bank5  read              387.3      358.3    -29.0       93.3       93.5      0.2
    bank5  credits           543.0      535.4     -7.6       40.0       37.2     -2.8
    bank5  done_window       335.4      328.8     -6.6       23.6       19.5     -4.1
    bank5  word              501.4      494.7     -6.7       31.3       27.5     -3.8
    bank5  ring_in          4640.6     4607.6    -33.0       96.1       96.6      0.5
    bank5  ring_out         4637.5     4597.4    -40.1       90.1       92.6      2.5
    bank5  scan              112.3       62.5    -49.8       19.1       32.5     13.4
    bank6  lanes             177.1      170.9     -6.2       80.5       75.3     -5.2
    bank6  open              282.2      257.2    -25.0       57.4       47.5     -9.9
    bank6  read              262.1      233.7    -28.4      179.2      174.0     -5.2
    bank6  credits           442.6      435.4     -7.2       86.5       83.9     -2.6
    bank6  done_window       234.6      227.7     -6.9       50.3       48.5     -1.8
    bank6  word              484.8      477.9     -6.9       27.0       23.1     -3.9
    bank6  ring_in          4621.6     4588.4    -33.2      113.7      110.6     -3.1
    bank6  ring_out         4640.6     4607.6    -33.0       96.1       96.6      0.5
    bank6  scan              125.4       74.1    -51.3        4.9       18.4     13.5
    bank7  lanes              98.0       73.0    -25.0      124.2      122.9     -1.3
    bank7  open              224.4      187.4    -37.0       42.9       33.9     -9.0
    bank7  read              154.6      135.4    -19.2      197.2      193.5     -3.7
    bank7  credits           346.2      339.6     -6.6      158.1      154.9     -3.2
    bank7  done_window       160.8      153.7     -7.1      149.6      147.1     -2.5
    bank7  word              550.9      544.1     -6.8       28.8       25.1     -3.7
    bank7  ring_in          4433.6     4368.6    -65.0      111.9      118.3      6.4
    bank7  ring_out         4621.6     4588.4    -33.2      113.7      110.6     -3.1
    bank7  scan              119.8       62.2    -57.6        9.8       23.2     13.4

The views read hold up to 11.8 ps better than flat (the open group of banks 2
and 3) and setup up to 57.6 ps better on ``clk`` groups (bank 7's scan ports)
and 65.0 ps on the ring pins, whose slack is over 4 ns. The least flat slack
is 15.2 ps of hold (bank 3, open) and 62.2 ps of setup (bank 7, scan). The
scan ports' hold reads up to 13.5 ps better flat than in the view. The top's
padding of 25 ps behind bank outputs was sized on run 14's table and covers
these differences, where a top repaired on the views alone to the
flow's 10 ps hold margin would not.

