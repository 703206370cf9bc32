Bank first synthesis and queue depth
====================================

The bank was synthesized by the flow (Yosys with the SystemVerilog reader,
ASAP7 slow corner, LVT first, empty adder map, flat) at the planned queue
depth of 8, and again at 7 in a scratch copy of the same flow.

======================  ============  ============
figure                  depth 8       depth 7
======================  ============  ============
cells (with 2 macros)   20,932        19,222
area                    3,310 um2     3,133 um2
flops                   4,549         about 4,250
SLVT share              14.0%         \-
======================  ============  ============

From the stat report (depth 8)::

    20932 3.31E+03 cells

From the stat report (depth 7)::

    19222 3.13E+03 cells
    Chip area for module '\bank': 3133.237580

Diagnosis. The queues are 2,368 of the 4,549 flops at depth 8, so the depth
moves the cell count by about 1,700 cells a step. Depth 7 gives 19,222, 778
cells under the 20,000 estimate, against 932 over it at depth 8. The credit
round trip is 6 cycles, so 7 keeps one lane at one element per cycle. The
Python throughput model gives 4,000 spread and 3,999.8 random elements per
kcycle at depth 7.

Fix. QUEUE_DEPTH was set to 7 in the package. The bench then measured 4,000
spread and 4,000 random elements per kcycle on the RTL.

Not checked. The depth-7 netlist has not yet been placed; the placed bank
below is still the depth-8 one.
