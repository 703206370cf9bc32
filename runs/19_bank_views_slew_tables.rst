Bank timing views with slew tables and derates
===============================================

Release 1.0's bank views, written by the flow's ``write_timing_model``,
read the boundary up to 11.8 ps of hold and 65.0 ps of setup better than
flat timing (run 16, ``make view-flat``). The causes were measured on run 16's
layouts before the new writer was chosen:

- The model ignores ``set_timing_derate``. Setting the derates to 1.0 or to
  0.8 and 1.2 gave byte-identical checks, so the bank's own clock tree
  (about 190 ps at SS) and its input paths carried no 5% early or late
  derate, 5 to 20 ps on every input group.
- Every check is one number, taken at the slew of the budget's driving
  cell. Flat timing sees slow edges from long top nets, for example 234 ps at
  ``bank7/hold5740/A``, where the first buffer takes 77.9 ps instead of about
  35 ps. This was most of the ring, scan, lane and open errors.
- The clock-to-output arc holds the late path only, with an ideal clock
  edge, so hold on the outputs read 3 to 7 ps high.

``flow/scripts/bank_views.tcl`` now writes each corner's view in a session
of its own, from the routed bank with its parasitics and the bank's final
constraints (clocks, exceptions and derates kept, port budgets and drivers
dropped, uncertainty set to 0 because the top adds its own). It keeps the
pins, capacitances and clock tree paths of the flow's model. Each setup and
hold check is a table over the clock pin's slew (0 to 60 ps) and the data
pin's slew (5 to 620 ps), each value the period less the port's worst slack
from a zero input delay, with the derates on. Each output has a late and an
early arc, both nominal and over clock slew and load; the two carry
complementary ``when`` conditions on the clock pin, because OpenSTA keeps
only one arc's tables where two join the same pins. With the derates off the
sweep gave the flow model's 1,500 check values within 0.001 ps. A view takes
85 seconds at 4 threads; the three corners and the abstract take about
5 minutes under make.

``scripts/view_flat.tcl`` now judges each pin group of each placement: a
view may read worse than flat timing, but not better by more than 15 ps of
setup at SS or 5 ps of hold at FF, and a group without a timed path fails.
On run 16's layouts, view less flat timing in ps, range over the eight
banks:

===========  ================  ===============  ================  ===============
group        setup, 1.0 views  setup, new       hold, 1.0 views   hold, new
===========  ================  ===============  ================  ===============
lanes        +4.8 to +25.1     +0.4 to +1.8     -3.5 to +10.6     -0.9 to +0.3
open         +21.7 to +37.5    +1.7 to +2.6     +1.6 to +11.8     -0.6 to +0.1
read         +5.9 to +29.1     +1.4 to +2.9     -2.7 to +5.4      -0.8 to +0.7
credits      +6.6 to +7.6      -1.2 to -0.3     +2.6 to +3.2      +0.2 to +1.0
done_window  +6.4 to +7.2      -1.3 to -0.6     +1.8 to +4.1      -1.5 to +1.0
word         +6.0 to +7.3      -1.8 to -0.6     +2.9 to +4.0      0.0 to +1.1
ring_in      +15.6 to +65.0    +0.2 to +1.6     -6.4 to +6.0      -1.1 to +0.5
ring_out     +2.7 to +65.0     0.0 to +1.6      -6.4 to +3.4      -1.1 to 0.0
scan         +15.1 to +57.6    +8.5 to +8.9     -13.5 to +7.1     -20.9 to -7.6
===========  ================  ===============  ================  ===============

The release 1.0 views fail 46 of the 72 groups and the new ones pass all 72.
The scan groups still differ, in the pessimistic direction for hold: the
top's port budgets count from the mean clock arrival of the top's own
registers (``at_mean_arrival``), while flat timing counts the banks'
registers too, so flat timing measures the scan input delays from a later
register, 6.8 ps later at SS (bank 7) and 21 ps at FF (bank 4's ring chain).
Within the bank the view's check and flat timing agree within 1 ps on those
paths.

Checks seen to fail: the table stage on the release 1.0 views (26 passed,
46 failed), on a group with no timed path, a missing table file and a
malformed row; the view writer on a missing SPEF, a bad corner name, an
unexpected SDC command and a port left without a check.

Not checked here: the TT view against flat timing, setup at FF and hold at
SS, and any layout but run 16's. All data ports are swept at one slew at a
time, so a path where two port slews meet is taken at that common slew.
With the new views the top's own FF hold reads -1.9 ps and -2.5 ps on the
ring scan input (``scan_in[5]``) of banks 4 and 6, against +19 ps flat, the
pessimism above; the top's repair covers it.
