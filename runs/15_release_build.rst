Release build from an empty build folder
========================================

Both levels were built from an empty build folder in a clean clone, with
pinned thread counts: the bank by ``make -j2 BANK_CORES=12 bank-abstract``
at 50686ec, then the top and everything after it by ``make -j2
PACKER_CORES=12 SIGNOFF_BANK_CORES=3 SIGNOFF_CORES=10 signoff``. No input of a
bank stage changed after 50686ec, so each later make found the bank current by
its content stamps. That make ran three times. At 6398c97 it built the top to
GDS, and its top sign-off left only slew on 8 pins. At d8c39b5 it added the
slew ECO stage below, and its top sign-off met every check but failed on
the three pending rows that no longer had a miss under them. At 21a5639, with
those rows dropped, it found the top current, and ran both sign-off runs, the
views and the checks. A bank sign-off started by the first make was stopped
before it could record its figures.

Changes since run 12, each with its cause:

- The bank port split is 0.65 T for the core ports and 0.70 T for the scan
  ports of the ``clk`` chains (was 0.60 T and 0.50 T). Run 12's budget check
  put the lanes of banks 3 and 7 at 561 ps and the scan ports at up to 587 ps
  outside the bank, while the bank's own run 10 left 95 ps and 244 ps unused
  inside.
- The flit register loads from the last stage of the top's read delay line,
  not from the AND of the eight ``word_valid`` inputs (run 12 setup -126.9 ps,
  design review F1 to F5).
- The top's flow slew target is 220 ps with a fan-out bound of 40, and slew
  is repaired again after the clock tree script moves the flit clock gate
  (run 12's global routes: 523 ps on the gate's test enable, long nets up to
  47% over the placement estimate).
- After global routing, scan inputs launched under another clock gate or from
  a port are padded to 30 ps of hold, and endpoints behind bank outputs to
  25 ps (run 12: detailed routing took up to 27 ps from the first; run 14:
  the bank views read hold up to 16 ps better than flat timing at the
  second).
- The wide clock gate's tap gets one padding stage more (run 12: flit data
  registers 46 ps before the mean at SS, 24 ps after it at FF).
- The flat timing script counts clock gates as endpoints.

Bank
----

``make bank-abstract`` built the bank from synthesis to its views in about an
hour on 12 threads (detailed routing 41 minutes, 0 violations). The ECO stage
found nothing within the setup margin and swapped no cell. The sign-off run
under ``make signoff``:

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 run 10              run 15
=====================================  ==================  ==================
setup, SS                              +17.6 ps            +21.0 ps
hold, FF                               +7.0 ps             +9.2 ps
worst slew, FF                         0.236 ns            0.236 ns
port register skew, clk, SS            11.3 ps             12.2 ps
static IR drop, VDD                    0.64%               0.67%
cells synthesized, placed              19,994, 25,743      19,922, 24,773
power, workload, TT                    26.3 mW             26.7 mW
mutants, all and control               29/30, 20/20        29/30, 20/20
=====================================  ==================  ==================

With the top's share of the core ports at 0.65 T, the bank's worst input
path in run 10's layout would have kept 50 ps (lanes, 94.8 ps at 0.60 T);
the rebuilt bank meets it with the setup above.

Top through routing
-------------------

The top's flow took about 72 minutes on 12 threads, 42 of them in detailed
routing (0 violations). The synthesized top has 15,794 cells.

=====================================  ==================  ==================
figure                                 run 12              run 15
=====================================  ==================  ==================
hold buffers after the tree            6,830               6,450
setup at global route, before repair   -89.6 ps            -63.4 ps
setup at global route, after repair    -85.0 ps, 1         +14.6 ps
hold at global route, after repair     +10.0 ps            +10.0 ps
hold padding after global route        \-                  515 buffers
slew over 220 ps at global route       \-                  180 pins
detailed route, 12 threads             65 min (8 threads)  42 min, 0 errors
=====================================  ==================  ==================

The hold padding selected 130 scan inputs (launched under another clock gate
or from a port) and 637 endpoints behind bank outputs, and added 420, then 95
buffers in two rounds. Hold buffers by class after global routing
(``make hold-buffers`` on ``5_1_grt.odb``): 5,695 on input ports, 614 on scan
paths, 960 inside the top (the padding's buffers behind bank outputs among
them), 43 on the ring, none between the top and a bank.

The base database's sign-off (stopped before its DRC check, which the ECO
result repeats) met setup, hold and the clock checks in both modes at SS, TT
and FF, and failed only slew:

    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 8 pins over; worst u_ring_bridge/_2402_/A 0.3626 ns (at most 0.32)

=====================================  ==================  ==================
figure                                 run 12              run 15, base
=====================================  ==================  ==================
setup, SS                              -126.9 ps, 1        +22.6 ps
hold, SS and FF                        -16.7, -10.9 ps     +15.9, +1.3 ps
slew over 0.32 ns, SS, TT, FF          70, 58, 62 pins     8, 2, 1 pins
port register skew, clk, SS            45.9 ps             within 44.4 ps
=====================================  ==================  ==================

The eight pins are loads of buffers in the north strip whose nets run down to
the spine across the north bank row, where the detailed routes are longer
than the global routes that the repair saw.

Slew ECO
--------

``packer_eco.tcl`` reads the routed base with its extracted parasitics,
lists every pin over 280 ps, sizes each buffer that drives one to BUFx12f
(39 buffers, mostly BUFx3), legalizes (largest move 0.7 um), and routes the
145 changed nets again. Before that, the resizer's ``repair_design`` was
tried in the same session: it reads no extracted parasitics (``EST-0027``),
so on placement estimates it inserted one buffer, and on incremental global
routes it had not finished after 12 minutes. A threshold-swap hold ECO in
the finish stage was also tried on run 12's database and dropped: with both
corners loaded it read -106 ps on window pin scan inputs where sign-off read
-16.7 ps.

The ECO's detailed routing took about 35 minutes on 12 threads (it starts
from every region's pin access) and ended with 0 violations. The finish and
GDS stages then ran on the eco variant.

Top sign-off
------------

The top's run at d8c39b5 met every check and failed on the three pending rows
that no longer had a miss under them. The run at 21a5639, under ``make -j2
signoff``, overlapped the bank's own run, which had emptied its folder when
the top's levels check looked for it:

    FAIL  levels       0 of 1 items passed, 0 s
            fail bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL packer (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. The Makefile now keeps the top's run after the
bank's. With the bank's run on record, ``signoff run signoff/packer.toml
--only levels`` passes, and the top's run was made again alone with the
Makefile's own command (``signoff run signoff/packer.toml -j 11 --record
--out build/signoff/packer``). Its verdict:

    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================  ==================
figure                                 run 12              run 15
=====================================  ==================  ==================
setup, SS                              -126.9 ps, 1        +22.4 ps
hold, SS and FF                        -16.7, -10.9 ps     +15.7, +2.0 ps
worst slew, SS                         0.472 ns, 70 over   0.311 ns, none over
port register skew, clk, SS and FF     45.9, 24.5 ps       24.2, 43.9 ps
clock pin slew, TT                     51.1 ps             29.0 ps
static IR drop, VSS and VDD            1.74%, 1.56%        1.24%, 0.82%
cells placed (sign-off's count)        \-                  28,452
DRC, LVS, equivalence                  pass                pass
=====================================  ==================  ==================

The top's power on the workload at TT is 20.6 mW without the banks, and
each bank counts with the 26.7 mW of its own run, about 234 mW in all. Both
figures are estimates (abstract register-file model).

Checks
------

``make views`` and ``make -k checks`` ran on a copy of both sign-off
folders, kept while the top's run was made again; the copy holds the same
netlists and parasitics. The make ran the bridge bench, scan shift, four-state
reset, SLVT share, flat timing in func mode at SS, TT and FF and in shift mode
at SS, clock insertion at SS and the func-mode budget check. The other five
flat runs (shift mode at TT and FF, clock insertion at TT and FF, the
shift-mode budget check) were started by hand with the Makefile's settings
beside it, to finish before the session's landing, and the make was stopped
once they had passed, before it wrote the top's SS timing view. ``make views``
then wrote that file, 22 files in all.

=====================================  ==========================================
check                                  run 15
=====================================  ==========================================
flat timing, func                      setup +21.0 / +230.7 / +321.2 ps, hold +15.9 / +12.9 / +2.0 ps (SS / TT / FF), 11 passed each
flat timing, shift                     setup +689.0 / +748.6 / +780.9 ps, hold +15.9 / +12.9 / +2.0 ps, 11 passed each
clock insertion, clk                   594.9 / 466.1 / 398.0 ps, skew 52.4 / 56.3 / 63.0 ps
clock insertion, ring_clk              481.2 / 389.8 / 337.4 ps, skew 38.6 / 58.7 / 68.6 ps
bank budgets, func and shift, SS       8 passed, 0 failed in each mode; least slack +8.1 ps (bank 3 scan_out)
scan shift, bank and top               19 and 112 checks passed
four-state reset                       10, 8 and 8 passed, 0 failed (top, bank, bank synthesis)
SLVT share                             bank 7.7%, top 11.1%
ring bridge bench                      5 passed, 0 failed
=====================================  ==========================================

The flat timing now counts the 229 clock gates as endpoints, so the flit
gate's enable is among the paths above. The views-against-flat table of run
14 was not repeated on these layouts.
