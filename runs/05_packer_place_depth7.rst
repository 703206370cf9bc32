Top level placed on the QUEUE_DEPTH 7 bank
==========================================

The top was placed twice on a clean checkout (commits 095dc32 and 62e04e5 of
the flow), each time on interim views of the depth-7 bank: first from the
bank's placed database, then from its clock tree database. The die follows
from the bank outline: 423.36 x 211.68 um, banks at a 95.04 um pitch with
10.368 um plain channels.

.. image:: ../doc/images/packer_placed.png

First attempt, views of the placed bank::

    wns max -400.74
    tns max -313544.03
    -684.0  177.8   macro clock tree delay
    Startpoint: scan_in[8] (input port clocked by clk)
    Endpoint: bank0 (rising edge-triggered flip-flop clocked by clk)

Diagnosis. The view of a placed bank times its clock pin through the
unbuffered clock net, so every bank arc carried 684 ps of clock delay and
every path into a bank failed. The views are now written from the bank's
clock tree database (4_cts), as a routed bank's would be.

Second attempt, views of the bank's clock tree::

    wns max 0.00
    tns max 0.00
    worst slack max 27.13
    Design area 52625 um^2 60% utilization.

The worst paths are all in the release decision: the eight window pin
registers sit near their banks, and their outputs cross the die to the AND,
the head select and the timeout and egress credit registers (window_pin to
timeout_release, 810.6 ps of arrival against 837.8 ps required). The next
paths are egress_count and select, all within 55 ps.

Floorplan and scan check (`make packer-check`)::

    PASS gap_bank0_bank1: 10.368 um, at most 12
    130 passed, 0 failed

Scan shift simulation of the top's own chains: 112 passed, 0 failed. SLVT
is 17.3% of the top's standard cells.

==================  ===========================  ===========================
figure              views of the placed bank     views of the clock tree
==================  ===========================  ===========================
WNS                 -400.7 ps                    0 (worst slack +27.1 ps)
TNS                 -313.5 ns                    0
area                52,769 um2, 60%              52,625 um2, 60%
==================  ===========================  ===========================

Not checked. Global routing overflow on this die (run 03 had none on the
earlier outline), hold, the clock tree and routing. The bank's own clock tree
in these views had not been repaired for timing, so its port arrivals will
move.
