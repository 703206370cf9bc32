ERRORS[4] patch and its bench
=============================

Run 25 covers the function checks of release 1.2's first change, ERRORS[4],
which is set when the packer ignores an egress credit that finds its egress credit
counter at the loaded limit (Interface specification, Credits and Registers
of node 0). The released ``rtl/`` and ``tb/`` stay as release 1.1 built them
(unchanged since 690371d). The change comes as two patches,
``eco/errors4_rtl.patch`` and ``eco/errors4_bench.patch``, which ``make
eco-sources`` applies to a copy in ``build/eco/src`` after checking the
copied sources against ``eco/base.sha256``. ``signoff/packer_eco.toml`` runs
sign-off on that copy. Every sign-off run here used 4 threads.

RTL change
----------

The patch adds one status bit at the top end of the snapshot
(``CREDIT_ERROR_BIT`` = 228, so ``TOP_STATUS_BITS`` goes from 228 to 229),
and no existing register changes its name or bit position:

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Register
     - Clock
     - Enable
     - Reset
   * - ``u_status_counters.credit_error``
     - ``clk``
     - none, it holds itself (sticky OR)
     - core reset or counter clear, the existing ``!rst_n || clear``
   * - ``u_ring_bridge.up_hold[228]``
     - ``clk``
     - the holding register's own, ``!request && !acknowledge_sync``
     - none, as bits 0 to 227
   * - ``u_ring_bridge.up_data_ring[228]``
     - ``ring_clk``
     - ``up_strobe``
     - ring reset, as bits 0 to 227

The flag's set term is ``credit_ignored = credit_pin && !credit_accept`` in
``release_control``, which reuses the pin register and the counter's existing
compare. Node 0's read mux gives ``status[228]`` as bit 4 of ERRORS, on the
same address decode as bits 0 to 3. The gates are the set term, the sticky
OR with the reset-or-clear term, and one read mux term, plus the enables of
the two new bridge bits. On release 1.1's synthesized netlist the holding
bits are ``up_hold[0]`` to ``up_hold[227]`` inside ``u_ring_bridge``, so the
new bit is named ``up_hold[228]`` and falls under the ``up_hold*`` crossing
of the configuration. This was read from the names only, since the
``crossings`` check needs the ECO's netlist.

Bench change
------------

The bench's ERRORS model gains bit 4, which it takes from a model of the
egress credit counter. With no line in flight the counter stands at the
loaded limit less the flits held, plus the surplus credits that it counted
and no ignored credit has made up, and in traffic the outcome is settled
once every flit has its credit back. The egress receiver can return a
surplus credit in a planned cycle. Run ``credits`` now expects ERRORS[4]
after phase "Ignore extra egress credits", which returns six credits to an
idle packer (``slow receiver: counters match ... errors 10000``). No other
existing check changed.

The new run ``surplus_credits`` (7,845 cycles) returns one credit too many
in traffic and with flits held, at the limit, after EGRESS_CREDITS is
lowered and loaded, at each clk edge from the third after the capture that
takes enable to the rise of the readies (the load is among them), during a
core reset and before the first load. It checks the flag by ERRORS reads over
the ring, the read during a core reset (last snapshot, with the flag), the
clear by a counter clear and by a core reset, and after each case that the
loaded egress limit holds exactly and, at the end, every counter.

Sign-off allows twelve bench runs, and design.json had twelve. Tests
``errors`` and ``timeout`` now share one run, ``+test=errors,timeout``, in
which the bench runs the listed tests in turn. Each starts with ``power_up``,
which applies both resets again and restores the register defaults in the
model, so each makes the checks of its own run. The two were chosen because
both check the error flags and counters, and ``errors`` is the shortest run
(5,148 cycles). Merging two reset-from-random runs (``random``, seeds 1 and
2) would have lost one of the two power-ups from random values.

Results
-------

``signoff run signoff/packer_eco.toml -j 4 --only lock,design,bench --out build/signoff/eco_bench``::

    PASS  bench        16 of 16 items passed, 55 s
    SIGNOFF PARTIAL packer_eco (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

``--only lock,design,bench,coverage,mutants --out build/signoff/eco_function``::

    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 104 s
    lines     99.716 % (at least 90), 703 of 705 covered
    branches  99.639 % (at least 90), 276 of 277 covered
    PASS  mutants      2 of 2 items passed, 581 s
    all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL packer_eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The uncovered lines are the head-line timer's saturation at 65535, as in
release 1.1. The survivors are release 1.1's known two, 16 (``port_empty[3]``
stuck at 1 in the idle test) and 91 (bank 3's FULL_CYCLES clear). No mutant of the draw lies in the new logic. Three changes of the patched
RTL, made by hand on a scratch copy and run with ``surplus_credits`` alone,
were each caught: no flag in the cycle of a load (clk edge 6 of the sweep),
the flag not cleared by a counter clear, and the flag not cleared by a core
reset.

The unpatched base, ``signoff run signoff/packer.toml -j 4 --only
lock,design,bench --out build/signoff/base_bench``, still gives ``PASS bench
16 of 16`` and SIGNOFF PARTIAL.

The patched bench on the unpatched RTL (``make eco-sources
ECO_PATCHES=eco/errors4_bench.patch``, then the bench into
``build/signoff/eco_bench_unpatched_rtl``) fails, as it must::

    FAIL  bench        14 of 16 items passed, 67 s
      fail run/test=credits: BENCH FAIL slow receiver: ERRORS reads 0, expected 16
      fail run/test=surplus_credits: BENCH FAIL surplus credit in traffic: ERRORS reads 0, expected 16

=================================  ==========================  ===============================
figure                             release 1.1 (base)          ERRORS[4] patch
=================================  ==========================  ===============================
bench runs                         12                          12
simulated time of all runs         191 us                      197 us
all runs, sign-off's time          33.4 s and 26.3 s           33.2 s and 33.4 s
coverage, lines and branches       99.7%, 99.6% (run 23)       99.716%, 99.639%
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20
top flops added                    \-                          2 on ``clk``, 1 on ``ring_clk``
=================================  ==========================  ===============================

Sign-off's time for all runs depends on the machine's load, which other
work shared: the base took 33.4 s and 26.3 s in the two checks of this run,
the patched runs 33.2 s and 33.4 s, and a first version of
``surplus_credits`` with about 15,400 cycles took the patched runs to 42.4 s at a
load average of 10, over the 40 s budget, so the run was cut to 7,845 cycles
(fewer settles, one bridge capture per load, the sweep from the third clk
edge). The simulated time, which the load does not change, rose by 3%.

Not run
-------

Gate-level simulation and every layout check (equivalence, structure,
crossings, timing, power, IR, DRC, LVS and the rest) were not run, because
the ECO's netlist and metal-only layout do not exist yet. The ``[files]``
table of ``signoff/packer_eco.toml`` names where they will be. ``make ci``, the model
tests and ``make bridge-bench`` were not run; the model and the bridge's
RTL did not change.
