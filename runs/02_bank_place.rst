Bank first placement
====================

The depth-8 bank was placed on a fixed 87.264 x 75.6 um outline (53% of the
core at synthesis), with both macros in the outer (north) half, scan flops
swapped in after the floorplan and chains stitched after global placement.

.. image:: ../doc/images/bank_placed.png

From the detailed placement report::

    tns max 0.00
    wns max 0.00
    worst slack max 84.70
    clk period_min = 804.10 fmax = 1243.63
    Design area 3684 um^2 59% utilization.

Diagnosis. The worst setup path ends at a register-file input, from the W3
data register. The scoreboard lookup and the done window, the two deepest
pieces of logic, meet timing with margin, so no RTL change was needed. The
placement grew the area from 53% to 59% with the scan flops and the repair
buffers.

Result. Placed timing is within the 5% target (the worst slack is positive).
The early sign-off check of constraints and taps on this database gave
SIGNOFF PARTIAL with nothing failing.

Not checked. Hold is repaired only after the clock tree, so it is not given
here. The placement is of the depth-8 netlist.
