Bank sign-off, first whole run
==============================

`signoff run signoff/bank.toml` was run once on the routed bank of run 06
(commit 428bfe4 of the flow), in about eight minutes. Timing, DRC, LVS,
equivalence, crossings, routing, grid and clocks passed. Three checks missed,
and gatesim failed on the bench's own assertions.

Lines from the run::

    OPEN  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          %Error: flit_assembly.sv:73: Assertion failed in packer_tb.dut.u_flit_assembly
    OPEN  electrical   11 of 13 items passed
          fail slew/func/FF: 36 pins over; worst _23607_/B 0.3348 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 0.99957 % (at most 0.8), 7 mV at u_memory.macro[1].u_regfile

=================================  ==============
figure                             run 06 layout
=================================  ==============
setup slack, SS, func              +3.8 ps
hold slack, FF, func               +2.2 ps
static IR drop, VDD                1.00%
DRC (judged rules)                 0
router violations                  0
power, workload, TT                26.7 mW
placed cells                       22,397
utilization of the core            64.9%
=================================  ==============

Diagnosis.

- Gatesim starts each flop at random values or at ones. The RTL assertions
  were enabled by the synchronized reset, which itself starts high, so they
  judged state from before the first reset. They now wait until a reset has
  been seen, and run only in simulation.
- The slew miss is one net, a BUFx10 from placement repair driving 88 pins.
  It met the slow corner's limit but not the fast corner's 320 ps after
  routing. Repair now keeps a 20% slew margin.
- The IR miss sits at the register files. Each is 8.36 um wide, so the M5
  straps at 5.4 um crossed its M4 rails with one or two straps of each net.
  The register files now get their own M5 straps at 1.35 um, six of each net
  over each macro.
- Hold of +2.2 ps leaves too little for flat timing, where a block's hold
  reads a few picoseconds worse. The bank's hold margin goes from 5 to 12 ps,
  with twice the default hold-buffer allowance.

These changes need a new bank run from synthesis (run 08).
