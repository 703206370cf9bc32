Bank placement at QUEUE_DEPTH 7
===============================

The bank was synthesized and placed at QUEUE_DEPTH 7 by `make ci` on a clean
checkout (commit 68b7b7c), on the outline sized for that depth: 84.672 x 73.44
um, 53.5% of the core at synthesis.

.. image:: ../doc/images/bank_placed.png

From the detailed placement report::

    tns max 0.00
    wns max 0.00
    worst slack max 91.84
    clk period_min = 796.96 fmax = 1254.76
    Design area 3474 um^2 59% utilization.

From the landing checks (`scripts/check_bank.tcl`)::

    PASS bank_utilization: 53.5% (3145 um2 in a 82.51 x 71.28 um core), expected 53 +- 1.5
    PASS macro_pins_facing: u_memory.macro\[0\].u_regfile pins east, u_memory.macro\[1\].u_regfile pins west
    PASS supply_pins: every supply pin is on a supply net
    PASS chain_0: 818 flops on clk, at most 1200 on clk
    PASS chain_5: 162 flops on ring_clk, at most 1200 on ring_clk
    35 passed, 0 failed

=====================  ================  ================
figure                 depth 8 (run 02)  depth 7
=====================  ================  ================
cells at synthesis     20,932            19,222
worst setup slack      +84.7 ps          +91.8 ps
placed area            3,684 um2         3,474 um2
scan flops             4,549             4,249
SLVT share (placed)    9.7%              11.2%
=====================  ================  ================

Diagnosis. The smaller queues shorten the arbiter's head multiplexers, and
the worst path still ends at a register-file input. The first placement of
the depth-8 netlist left 2,616 supply pins of repair buffers floating;
`global_connect` after detailed placement cured that, and the check now
passes.

Result. Placed timing is met at the slow corner with ideal clocks. The scan
shift simulation passes on all six chains, and the early sign-off check gives
SIGNOFF PARTIAL with nothing failing.

Not checked. Hold, the clock tree and routing.
