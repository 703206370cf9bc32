Release 1.2: make signoff from an empty folder
==============================================

Run 30 is ``make signoff`` as typed, at commit 2f72d73, in a clean clone
beside the locked limits, with an empty build folder, started at 20:53 on
15 cores. Runs 29a and 29b and ``make checks`` on run 28e ran beside it, at
4 to 8 threads each, so its wall times are longer than a build alone.

It was meant as release 1.2's build, and by the time it reached the top's
ECO its result was known not to be one: ``make checks`` on run 28e, which
it repeats, fails the bank budgets, and the ERRORS[4] scripts of that
commit leave the new nets unrouted (run 29a). It was kept running to show
that a make from an empty folder gives runs 27 and 28e, which one working
folder had built in steps and by hand.

=====================================  ================  ==================
stage                                  finished          against
=====================================  ================  ==================
bank, synthesis to GDS                 22:13             run 27: the same
                                                         wire (148,772 um)
                                                         and vias (272,594)
bank sign-off, 3 threads               beside the top    SIGNOFF PASS, 28
                                                         passed, the lock
                                                         check passing
top, synthesis to global route         23:15             run 28: 201,196
                                                         vias, 497,909 um
top, detailed route                    about 00:00       run 28: after the
                                                         first pass 4,267
                                                         violations, 454,790
                                                         um, 244,958 vias
top ECO, route, swaps, finish, GDS     01:25             run 28e: 247 nets
                                                         routed again, 1,884
                                                         new, no violation,
                                                         worst slack +18.04
                                                         ps in the flow
top sign-off, 10 threads               02:03             SIGNOFF PASS, 29
                                                         passed; all 100
                                                         figures of its
                                                         report equal 28e's
``make views``                         02:05             22 files, beside
                                                         the ERRORS[4] stage
=====================================  ================  ==================

The ECO stage's log equals run 28's line for line in what it sized, split
and repaired, and the threshold swap stage's equals 28e's, so the one ECO
stage of a make repeats what 28e took in two steps. The top's sign-off
closed with::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The make was stopped at 02:09, 5 h 16 min after its start, in the routing
step of the ERRORS[4] stage, which ran that commit's scripts, those of run
29a. So its ECO sign-off, ``make checks`` and the changed top's views did
not run in it. ``make checks`` ran on run 28e in its own folder, whose
netlists and parasitics this run repeats, and fails the bank budgets there
(``runs/28_base_1_2_top.rst``). The base's hand-off views of this run are
its own: ``make views`` wrote the 22 files of both levels, from this run's
sign-off results.
