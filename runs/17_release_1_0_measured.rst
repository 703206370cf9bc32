Release 1.0 measured: clock, power and hold
============================================

The release 1.0 databases of run 16 were measured before any change for
release 1.1, with the three scripts added for the purpose. No flow stage
was run. Each script read the sign-off folders of run 16 (a copy of the
build folder of commit c96118b):

- ``make clock-stages``: the flat design at SS, TT and FF, every clock path
  traced from the port to the earliest and latest sink of each strip and
  bank, about 3.5 minutes a corner.
- ``make power-groups``: the top's power table that its sign-off run wrote
  at TT with the workload's activity, split by group, 25 seconds.
- ``make hold-buffers`` with ``HOLD_SPEF`` set to the top's FF parasitics,
  the top with the bank's fast view in functional mode, 65 seconds.

Power by group
--------------

The top's own power is 20.55 mW at TT on the workload (the banks, 213.3 mW,
are macros in this table and are not counted).

=========================  ======  ========  ======
group                      cells   mW        share
=========================  ======  ========  ======
clock network              962     6.854     33.3%
of which trunks            64      0.606
of which taps              47      0.331
of which padding stages    294     1.912
of which clock gates       5       0.012
of which leaf buffers      321     3.727
of which leaf dummy loads  231     0.268
registers                  3,884   5.469     26.6%
combinational logic        14,735  5.644     27.5%
hold buffers               7,312   2.095     10.2%
port buffers               1,559   0.491     2.4%
=========================  ======  ========  ======

Clock membership was traced from the two clock ports, and it agrees with
the cell names and with the database's net types on every cell. 294 buffers
at the ports that the repair named ``wire*``, ``place*`` and
``scan_*_buffer_*`` are counted as logic.

Clock latency by stage
----------------------

Latest sink of each group at SS, late rising arrivals, ps. ``register
pad`` is the padding at the register trunk's root and ``tap pad`` the padding
behind each tap. A bank's row ends at its own tree.

======  =====  =====  =======  ========  ============  ======  ===  =======  ====  ====  ====
clk     early  late   root     express   register and  gated   tap  tap pad  gate  leaf  bank
                                         register pad  trunk                             tree
======  =====  =====  =======  ========  ============  ======  ===  =======  ====  ====  ====
west    542.5  577.6  27.8     0         198.6         0       19   248.3    0     84.0  0
east    544.2  551.0  42.9     173.6     0             166.1   46   21.1     28.3  73.6  0
north   545.1  562.3  42.9     173.6     0             182.3   49   21.1     28.3  64.9  0
south   548.3  584.9  42.9     173.6     0             205.0   49   21.1     28.3  65.4  0
spine   552.1  566.8  27.8     0         260.8         0       19   153.4    0     105.9 0
bank0   554.9  589.4  42.9     121.2     0             0       28   163.2    0     0     233.9
bank1   547.1  581.6  42.9     124.1     0             0       28   152.3    0     0     234.0
bank2   543.7  578.2  42.9     182.6     0             0       28   91.0     0     0     233.7
bank3   560.4  594.9  42.9     236.5     0             0       28   53.5     0     0     233.9
======  =====  =====  =======  ========  ============  ======  ===  =======  ====  ====  ====

Banks 4 to 7 equal banks 0 to 3 within 0.1 ps. For ``ring_clk`` the latest
sink is bank 4's at 481.2 ps, the register trunk's root holds 204 ps of
padding (11 stages), and bank 0's tap holds 251 ps (13 stages).

Three things set the insertion delay. The flit register's clock gate and
the trunk of its own behind it (166 to 205 ps) make the latest unpadded
taps of the top, at 590 ps predicted, and every other tap is padded to the
common arrival of 572 ps. The bank's own tree adds 200.7 to 234.0 ps after
its clock pin. The express trunk to banks 3 and 7 costs 236.5 ps for about
450 um, and it is routed on M4 and M5 with minimum width, where the plan
had M5 and M6. Padding is 338 ps of the latest west-strip sink's 578 ps and
91 to 163 ps of every bank's but 3 and 7.

Hold buffers by class
---------------------

At FF in functional mode, 7,312 hold buffers, all BUFx2_ASAP7_75t_R. The
chain is the delay of the hold buffers in front of each endpoint.

===========  =======  =========  ========  ==========  =========  =========
class        buffers  endpoints  per end   chain mean  chain max  slack min
===========  =======  =========  ========  ==========  =========  =========
input ports  5,695    1,168      4.88      64.2        103.2      2.8
scan         614      257        2.39      30.7        126.9      8.1
top to bank  0        0
ring         43       43         1.00      12.3        14.5       21.7
inside top   960      271        3.54      46.3        82.4       7.2
===========  =======  =========  ========  ==========  =========  =========

Of the inside-top class, 958 buffers serve 268 endpoints behind bank
outputs, which the route stage pads to 25 ps of hold (315 of them are its
``hold_pad`` cells). Of the scan class, 158 are the 30 ps padding of scan
inputs across clock gates.

An input port's delay counts from the register nearest the mean clock
arrival (``lane[1].u_ingress_port/pin_valid``, 304.3 ps early, 350.9 ps late,
mean 327.6 ps at FF), and a hold check takes its early end. The path that
each input bit needs at FF, endpoint means in ps:

=================  ====  =======  =========  ======  ===========  ====  ======  ======  ====  =====
group              ends  capture  reference  early   uncertainty  hold  margin  needed  own   chain
                         late     mean       derate                                     path
=================  ====  =======  =========  ======  ===========  ====  ======  ======  ====  =====
ingress data       1024  344.9    327.6      23.3    8.0          5.5   10.0    64.2    15.7  66.2
ingress tag/valid  75    345.4    327.6      23.3    8.0          5.1   10.0    64.3    24.1  53.4
open               20    348.7    327.6      23.3    8.0          2.5   10.0    64.9    44.6  31.4
ring               45    271.2    259.9      17.9    8.0          5.4   10.0    52.6    14.1  55.0
=================  ====  =======  =========  ======  ===========  ====  ======  ======  ====  =====

So the derated spread of the clock tree between the reference and the
capturing register, about 41 ps at FF, is two thirds of what each input
bit needs. The ingress registers sit 17 ps after the mean at FF, the
reference's early derate takes 23 ps. A BUFx2 gives about 13.5 ps in the
chain, so an ingress bit takes five.

What this sets for release 1.1
------------------------------

- The flit gate's own trunk and the padding to its arrival are the first
  cause of the insertion delay and of 1.9 mW of padding.
- The express trunk's wire layer, not its buffers, is the second.
- The input ports' hold need is mostly the tree's derated spread, which a
  shorter tree lowers in proportion, and the cell that the repair uses.

Not run: the three scripts at TT and FF for power and hold (the sign-off run
writes power at TT only, and hold is judged at FF). ``clock-stages`` also
ran at TT and FF, and those logs were read but are not tabled here.
