Top on the ECO bank's views, to global route
============================================

Before the top was rebuilt from the new bank, the flow of run 09 was run
again from synthesis in a folder of its own (``build/packer_diag``, 6
threads) on the run 08 ECO bank's views, to find why a clean `make
packer-final` had shown -235 ps of ring_clk hold at global route
(``u_ring_bridge/down_hold``, ``u_top_ring_node/node_data``), which run 09
did not have.

The tree stage repeated the earlier attempt to the picosecond: the same
latencies (``540.06`` ps at ``u_open_control/broadcast_mask[7]``, ``358.10``
ps at ``u_reset_control/ring_stage[1]``) and 4,323 hold buffers. Its
post-tree repair had already read the new flow SDC with the 270 ps transition
target, so the flow's repair after global routing then had 340 nets of slew
to mend, and it legalized after each insertion::

    repair_design -verbose
    ...
        20000 |     +0.3% |       3 |     489 |           342 |      8028

After 90 minutes in that one step the run was stopped, so the flow's own hold
figure after global routing was not reached. The same database was then
routed globally in a script session with no repair
(``global_route``, ``estimate_parasitics -global_routing``), which shows the
state that the repair starts from:

.. list-table::
   :header-rows: 1

   * - figure, fast corner
     - placement, clock wires on M5
     - global routes
   * - worst hold, ``clk``
     - +9.6 ps
     - -30.2 ps (``flit_data``)
   * - worst hold, ``ring_clk``
     - +10.2 ps
     - -48.3 ps (bank 0 ``ring_in_data``)
   * - top ring register, earliest clock
     - 183 ps
     - 189 ps
   * - latest bank ``ring_clk`` pin
     - 337 ps (bank 4)
     - 389 ps (bank 0), plus 56 ps inside the bank

With routed clock wires the bank ``ring_clk`` pins arrive about 250 ps after
the top's earliest ring registers, so every hop from the top's ring node into
bank 0 and out of the banks into the top loses hold; that is also the cause
of run 09's flat hold miss at bank 0's ring pins. The -235 ps of the earlier
attempt was not reproduced: with global routes alone the worst ring hold is
-48 ps, so the rest came from inside the flow's repair step, which was not
rerun to the end.

Consequences for the rebuilt top (run 12):

- the ring clock gets its own trunk that takes the bank ``ring_clk`` pins
  from a point level with the top's ring registers (``packer_clock_tree.tcl``);
- the flow's repair after global routing is replaced by a timing repair
  alone (``packer_post_grt.tcl``), since slew was already repaired to 270 ps.

Not checked here: the trial top was not routed in detail.
