Bank views against flat timing, by pin group
============================================

The flat timing of run 12 and the top's own sign-off, which reads each bank
as its Liberty view, do not report the same boundary paths (bank 4's ring
output misses hold at FF flat but not in the top's run). ``scripts/view_flat.tcl``
(`make view-flat`) takes the worst setup slack at SS and the worst hold slack
at FF through each bank pin group of each placement, once with the top's
netlist and the run 10 bank views (``bank_slow.lib``, ``bank_fast.lib``,
the ones the top's sign-off read) and once flat with both sign-off netlists
and parasitics, in func mode, one corner per session.

Range of the difference, flat less top view, over the eight placements:

============  ========================  =======================
group         setup, SS (ps)            hold, FF (ps)
============  ========================  =======================
lanes         -23.4 to -2.5             -11.0 to +8.4
open          -59.9 to -8.3             -12.4 to +5.4
read          -30.6 to -18.7            -5.2 to +4.3
credits       -7.8 to -6.6              -3.6 to -2.2
done_window   -7.3 to -6.7              -3.7 to -1.3
word          -7.6 to -6.9              -3.9 to -2.1
ring_in       -77.5 to -14.0            -5.6 to +6.1
ring_out      -77.5 to -5.3             -3.7 to +6.1
scan          -77.5 to -16.7            -7.8 to +16.1
============  ========================  =======================

The views do not yet agree with flat timing within a few picoseconds. Flat
setup is always the lower, by about 7 ps on the registered outputs (credits,
done window, word) and by up to 78 ps on the inputs. Every setup and hold
check in ``bank_slow.lib`` is a single number (1,500 of 1,500), so the top's
view ignores the input slew, and the worst input paths arrive with slow edges
(353 ps at ``bank6/scan_in[0]``, 442 ps at ``bank7/ring_in_data[41]``) that
cost the bank's first buffer 86 and 97 ps flat. About 8 ps of the scan gap
comes from the constraints: the scan input delay counts from a different
reference register in each view (555.8 ps against 563.4 ps on bank 6). The
hold differences (up to 12 ps tighter flat on open and lanes, 16 ps looser on
the scan inputs of banks 4 to 7) were not traced.

Two misses show in both views: ``word_valid`` into the flit clock gate's
enable on banks 4 to 7 (setup down to -134.4 ps flat; ``flat_timing.tcl``
times only paths that end at registers and so reports these banks' boundary
setup as met), and bank 4's ``ring_out`` into the top's ring node (hold -6.0 ps
in the top view, -9.7 ps flat).

Next: views that carry slew-dependent checks (the views written from a
database whose input pins see their real slews, or a slew limit on the bank's
inputs that the top must meet), and the gate-enable paths in the flat timing
script.

Not checked: the four sessions ran from a shell script with the settings
that `make view-flat` passes, not from make itself, and only the table stage
was then run again from the repository. A pin group with no timed path prints
``none`` instead of failing.
