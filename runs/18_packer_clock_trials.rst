Top clock structure trials for release 1.1
===========================================

Run 17 found that the flit register's single clock gate, with a trunk of its
own behind it, set the common arrival of every tap (572 ps at SS predicted,
590 ps at its far taps), and that the express trunk ran on M4 and M5 at
about 63 ps for each 150 um stage. These trials changed
``flow/scripts/packer_clock_tree.tcl`` step by step on run 16's placed top
and read the arrivals that the script predicts at SS with placement
parasitics. Trials 18a to 18c ran the script alone in an openroad session of
their own (about 50 seconds each); trial 18d ran the flow's clock tree and
global route stages with their repair, on 8 threads.

In every trial the wide gate is cloned, one copy for each trunk node that
its 512 registers hang on, and the registers behind input ports get taps of
their own, 15 ps early (1,183 registers found by walking from the data
ports).

=====  ==========================================  ==========  =========  =================
trial  change                                      clk target  ring_clk   latest unpadded
                                                   (ps)        (ps)       taps
=====  ==========================================  ==========  =========  =================
1.0    run 16, one gate with its own trunk         572.3       440.4      flit gate taps
18a    copies on the register trunk, which repeats 618.3       440.4      gate copies at the
       every 150 um with taps between repeaters                           east corners
18b    copies on the register trunk, 70 um repeats 654.5       440.4      gate copies at the
                                                                          east corners
18c    copies on the express trunk (8 copies)      573.3       440.4      original gate and
                                                                          copy 4
18d    18c with every clock net on M6 and M7,      525.4       398.7      gate copies
       estimated on M6
=====  ==========================================  ==========  =========  =================

Trial 18a was the plan's first draft. Its register trunk took 74 to 78 ps for
each 127 um stage with the taps on the wire, slower than the 64 ps of a
70 um pair of stages, and the design review found the same (K1). In 18a and
18b the copies at the north-east and south-east corners hang 600 um of
register trunk from the clock pin, and they set the target (K3). On the
express trunk the copies come 45 to 80 ps earlier, but the target stays at
release 1.0's, because the gate, its tap and its leaf tree add about 150 ps
to a trunk that is itself about 420 ps long at the far corners.

The clock nets' layer was the remaining lever. ASAP7's M6 has 58% of M4's
resistance, and the platform lets clock nets use M4 to M7, where the router
took M4 and M5. With ``MIN_CLK_ROUTING_LAYER = M6`` and the trunk estimate on
M6, the common arrival fell by 48 ps.

Trial 18d through global route
------------------------------

The flow's clock tree stage and global route stage then ran on 18d, with
HB4xp67_ASAP7_75t_R allowed for hold repair, the flow's default buffer
limit, and no hold padding behind bank outputs (the release 1.0 bank views
were still in use).

==========================================  ===========  ===========
figure                                      run 16       trial 18d
==========================================  ===========  ===========
hold buffers after the clock tree stage     \-           1,654 HB4xp67
global route overflow                       0            0
setup WNS before and after repair, ps       \-           -43.8, +9.1
hold WNS before and after repair, ps        \-           -16.3, +8.9
hold buffers added at global route          \-           377, and 51 scan pads
==========================================  ===========  ===========

About 2,080 hold buffers in all at global route, against 7,312 at the end
of run 16. The global router ended with no overflow after nine extra
iterations. The setup paths that missed before the repair were not read
one by one.

Not checked: the placed top was run 16's, placed with the release 1.0 views;
no trial reached detailed routing; port register skew was not predicted at
FF (design review K2).
