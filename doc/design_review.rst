=============
Design Review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Findings R1 to R10 come from that review.
The changes that the specification then made to the architecture were reviewed
the same way, which gave S1 to S3. The protocol models of the line slots and of
the release pipeline found M1 and M2. The combined window register that the
first routed top called for (a registered AND of the bank windows ahead of the
release decision) was reviewed the same way against the requirements and the
changed plan, which gave C1 to C3. Taking the flit register's load from the
top's read delay line, which the routed top of run 12 called for, was
reviewed the same way and gave F1 to F5. The clock structure, hold repair
and bank views of release 1.1 were reviewed the same way against the
requirements and the changed plan, which gave K1 to K6; that draft had the
register trunk repeated every 150 um with taps between the repeaters and the
gate copies on the register trunk. The revised plan, with the copies on the
express trunk, the clock nets on M6 and M7 and the delay cell for hold, was
reviewed again and gave K7 to K11. The bank arrival model and the BUFx3
padding that run 20b called for were reviewed the same way against the
requirements and the changed plan, which gave K12 to K17. The trunk rule
(``PACKER_TRUNK_RULE``), which run 22b's trunk layers called for, was
reviewed the same way and gave K18 to K33. The spare cells, the metal-only
ECO flow, the ERRORS[4] change and the port buffer split of release 1.2 were
reviewed the same way against the requirements and the changed plan, which
gave E1 to E12. Each row gives
the failing case, the fix or the reason for none, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An open of line L and an element for L are taken in the same cycle. The
       ingress check in the next cycle sees L closed, because the open is still
       in its pin register, and drops the element. L never completes and
       release stops there.
     - serious
     - The line check also accepts the line of the open waiting in the open
       pin register when that open is for the next slot.
     - Testbench run with elements in the same cycle as their open and in the
       cycle after.
     - fixed in the plan
   * - R2
     - All 256 lines are in flight. L is released and opened again at once.
       The open reaches a near bank before the read command, which has more
       repeater stages to that bank, clears L there. L stays closed in that
       bank and release stops for good.
     - serious
     - The read command reaches every bank through the same stages, and the
       slot is freed only once the clear has been applied in every bank. The
       stage counts are package constants.
     - Release pipeline model with those counts. Testbench run with all 256
       lines in flight, each opened again as soon as it is freed.
     - fixed in the plan
   * - R3
     - Lane 0 feeds bank 3 in every cycle. A credit round trip of 6 cycles
       becomes 7 with one repeater stage, so a depth of 6 gives 6/7 per lane
       and 3.4 elements per cycle where 4 are required.
     - minor
     - The round trip R is at most 6 cycles with every stage, and
       QUEUE_DEPTH is never below R.
     - Fixed lane-to-bank phase of the workload run,
       ``spread_elements_per_kcycle``.
     - fixed in the plan
   * - R4
     - A duplicate for line 40, half 10 waits behind a full queue while line
       40 completes, is released and is opened again with half 10 expected.
       The duplicate is written as new data and the genuine element is dropped.
     - serious
     - None in hardware, because a generation bit would widen the lane past
       its fixed 75 bits. The controllers must return each element once, and
       the specification states the limit.
     - Testbench error run with duplicates and unexpected halves while their
       line is open, checking drops and counters.
     - limit stated in the specification
   * - R5
     - A misaligned 8-byte element is dropped, so its line is never done and
       every later line waits behind it. An open that skips a slot is dropped,
       and so is every open after it.
     - serious
     - A head-line timeout set through the ring releases the head line with
       its missing halves zeroed, and flags and counts it. The bank masks the
       word by the halves written. A skipped slot is flagged and counted, and
       a core reset puts issuer and packer back in step.
     - Testbench error runs for a lost element with the timeout, and for a
       skipped open followed by a core reset.
     - fixed in the plan
   * - R6
     - The egress limit is written to 16, then ``rst_n`` alone is asserted in
       mid-traffic. The core falls back to its default of 32 and sends 32
       flits into 16 buffers. A ring reset alone leaves the core with the
       defaults or the old values, depending on the number of earlier writes.
     - serious
     - After a core reset the core fetches the configuration by handshake
       before it raises any ready. A ring reset acts on the core as a write of
       the defaults, with credit limits taken at the next load point.
     - Reset runs that write the configuration, reset each domain alone in
       mid-traffic and check the credits used afterwards.
     - fixed in the plan
   * - R7
     - A frame presented in the first ring cycle after ``ring_rst_n`` rises is
       cleared behind the synchronizer and never returns. Egress credits
       returned during a core reset are lost, and a receiver that was not
       reset can later push the counter past its limit.
     - serious
     - ``ring_in_ready`` is a register, low until every node is out of reset.
       The egress receiver is reset with ``rst_n`` and returns no credit
       before the packer has left reset.
     - Reset runs that present a ring frame and an ingress transfer in the
       first cycle after each reset ends.
     - fixed in the plan
   * - R8
     - At its east end the north strip carries 292 return nets and one or two
       ring hops, 337 to 382 nets. At 18 usable tracks per um they need 19 to
       21 um, not the 15 um planned, and widening the strips at 2:1 pushed the
       gaps between banks past 12 um.
     - minor
     - Spine 22 um, outer strips 21 um, west and east strips 26 um, gaps
       about 10 um, die about 432 x 216 um. The ring runs as a loop, so only
       one hop reaches each busy east end.
     - Congestion map and track counts of the first placed top level. CI
       floorplan check of the gap widths.
     - fixed: the first routed top had no global-route overflow, with 26% of
       M4 and 16% of M6 in use (run 09)
   * - R9
     - Ingress registers at 455 ps and egress registers at 548 ps are both
       inside the 450 to 550 ps window, but the egress registers are 63 ps
       from the mean of 485 ps, where sign-off allows 44 ps.
     - minor
     - At each level the registers on port paths share one arrival within
       20 ps at every corner.
     - Sign-off clock check at each level after the first clock tree.
     - open: the bank's port registers are within 12 ps, but the routed
       top's spread to 75 ps from their mean (run 09)
   * - R10
     - An RVT BUFx12 trunk to bank 3's clock pin takes about 340 ps and the
       bank's own tree about 240 ps, 581 ps before derates.
     - minor
     - Flops and clock buffers are LVT, with a BUFx12 or BUFx16 trunk on M5
       and M6. SLVT is kept for repair.
     - Insertion and skew script on the first clock tree, at banks 3 and 7.
     - fixed for insertion: at most 504.0 ps in bank 3 and 524.7 ps in bank 7
       at the slow corner, 555.1 ps in all, with an LVT tree from the tree
       builder (run 09); skew is 113 ps
   * - S1
     - Gathers outstanding at a core reset come back after it. Once the issuer
       has opened line 0 again, a late element meant for the old line 0 is
       written into the new one.
     - serious
     - After a core reset the issuer opens no line until every earlier gather
       has been returned and dropped, or cancelled.
     - Testbench run ``core_reset``, whose controllers keep pending returns
       through the reset while the issuer waits until they are returned and
       dropped.
     - fixed
   * - S2
     - A timeout release reads a line in the cycle in which a late element for
       the same line is written, so the macro returns an undefined word.
     - serious
     - From the registered read command until the clear, the bank drops and
       counts any element for that line, and a W3 write that meets the read is
       suppressed and counted.
     - Testbench run ``timeout``, which sweeps a late element over 12
       consecutive cycles around the release and repeats the cycles around
       the read in every bank, and the line-memory assertion.
     - fixed
   * - S3
     - Enable is toggled while the egress receiver still holds flits. The
       reload at idle gives back credits for buffers that are still full, and
       the receiver overflows.
     - serious
     - Idle requires every lane and egress credit to have been returned, so
       outstanding credits are never issued twice.
     - Testbench run ``credits``, which toggles enable while the receiver
       holds every flit.
     - fixed
   * - M1
     - All 256 lines are open and none has been chosen. With 8-bit open and
       head pointers the two are equal, so the packer is seen as empty.
       Nothing is released or timed out, the ingress check drops every
       element, and release stops for good.
     - serious
     - The open and head pointers are 9 bits, one bit wider than a line
       number. The head line is open while they differ, and the ingress check
       uses the span between them at the same width.
     - Line slot and release pipeline models, which fail with 8-bit pointers.
       Testbench run ``full``, which opens all 256 lines before the first one
       completes and reopens each line as it is freed.
     - fixed
   * - M2
     - A timeout read of a line meets the W3 write of a late element for it.
       W2 has set the written bit, the write is suppressed, and R0 still
       captures the bit, so the flit carries that half's data from the line's
       earlier use.
     - serious
     - R0 leaves out the halves of a W3 write that it suppresses, so they
       read as 0 and are counted in DROPS.
     - Release pipeline model, which fails without the fix. Testbench run
       ``timeout``, whose late element sweep checks the flit half and DROPS in
       every bank.
     - fixed
   * - C1
     - Lines A, B and C, consecutive slots with A at the head, get their last
       elements in one cycle in banks 0, 1 and 2 (W2 in cycle 0). They are
       decided in cycles 4, 5 and 6, so C's flit is valid in cycle 11, one
       over the 10-cycle limit. Before the change C's flit came in cycle 10.
       With one flit per cycle at egress, no pipeline can give eight lines
       done in one cycle a flit within 10 cycles each.
     - minor
     - The interface specification states how the latency is counted: with
       egress credits available, a line's flit is valid in the later of its
       last W2 plus WRITE_TO_FLIT and the previous flit plus one cycle, and
       the 10-cycle limit applies to the first term.
     - Workload run: ``write_to_flit_cycles`` for single lines, and the
       phase "lines done in one cycle" with 1, 2, 3, 4 and 8 lines, each flit
       checked against the rule.
     - fixed
   * - C2
     - Each bank sends eight window bits, and the top reads bits 5 to 0. With
       the one repeater stage left in the latency budget it would read bit 6,
       and bit 7 has no use.
     - minor
     - None in this release. The bank's port list fixes ``done_window`` at
       eight bits, and the bank's outline and port list are frozen. The top
       leaves bits 7 and 6 unconnected.
     - The package asserts that the window holds READ_TO_WINDOW + 1 bits
       (``release_control`` assertion).
     - accepted
   * - C3
     - The open table starts the head-line timeout in cycle *c*\ +3 of an
       open, while the timeout section counts from the first cycle in which
       the line is open at the top. With TIMEOUT = 1 the two readings put the
       release two cycles apart.
     - minor
     - The timeout section states the cycle in which the count starts.
     - Timeout run, phases "timeout count start" (TIMEOUT = 1 and 2, one
       open and two opens in back-to-back cycles) and "line done next to its
       timeout" (last W2 four and three cycles before the decision).
     - fixed
   * - F1
     - With ``rst_n`` held for 3 cycles at the top, the interface
       specification said that the flit register takes a word with no read
       behind it. With the load from the delay line, which the reset clears,
       that no longer happens, so the stated reason for the minimum was wrong.
       A credit that a bank returns in its last cycle before its reset is
       still counted after the top's reset.
     - minor
     - The minimum lengths section now derives the 4 cycles from the credits
       and windows. The 11-cycle minimum, set by the bridge, is unchanged.
     - Run ``core_reset``, phases core reset at its minimum in a release
       burst and one cycle short of its minimum.
     - fixed
   * - F2
     - The ``word_valid`` assertion had no stated window. Banks keep
       returning words for three cycles after the top enters reset, and in
       scan shift both sides carry chain data, so an unconditional check
       fails. ``word_valid`` now drives no logic, so a bank that drops or
       delays it is seen only by the assertion.
     - minor
     - The assertion skips the first eight cycles of the top's reset and
       every cycle with ``scan_en`` high, and the interface specification
       states that window. A failed assertion fails the run.
     - Runs ``core_reset``, ``both_resets`` and ``random`` with the
       assertion on. No mutant of the bank's ``word_valid`` is run at the
       top, which is listed as a weakness.
     - fixed
   * - F3
     - A repeater stage on the word return path would delay the words by a
       cycle while the delay line still loads the flit register at the old
       cycle, so each flit would carry the previous line's words, and the
       assertion, which compares at the bank outputs, would not see it.
     - minor
     - The plan's latency section states that a return stage must lengthen
       the delay line. No stage is used in this release.
     - Run ``workload``, whose flit data compare would fail.
     - accepted
   * - F4
     - The plan did not describe the enable's source or its budget, while
       the clock tree script moves the gate away from the delay line.
     - minor
     - The plan gives the enable path and its budget (about 460 ps for up
       to 300 um of wire from the east strip to the gate).
     - The top's sign-off timing at SS, which reports the path to the
       gate's enable.
     - fixed
   * - F5
     - ``word_valid`` has no load at the top, so its eight nets serve only
       the simulation check.
     - minor
     - The interface specification names it a check-only output. The top
       leaves the bank pins unconnected, and the bank's outline and port list
       are frozen, so the port stays.
     - Top synthesis and the flat netlist, where the pins have no net.
     - accepted
   * - K1
     - Taps hang on a repeater's wire 70 and 140 um down it. Their loads
       and the longer unbuffered wire slow each 150 um stage and build up
       toward the east strip, so the far register groups land late and the
       far taps see slow edges.
     - serious
     - The register trunk keeps a repeater every 70 um, as in release 1.0.
       On the placed top of run 18 the 150 um register trunk took 74 to
       78 ps for each 127 um stage, slower than 70 um repeats.
     - Run 18, the trunk arrivals of both versions.
     - fixed
   * - K2
     - The taps are padded to one arrival at the slow corner only. A long
       trunk's wire delay does not scale with the cells between corners, so
       far taps move later at FF than near ones, and the port registers at
       both ends of the die can leave the 35 ps window there.
     - serious
     - The plan keeps 70 um register repeats and asks for the clock nets
       on M6 and M7, which cuts the wire share. The figures at FF and TT come
       from ``make clock-insertion`` and sign-off's clock check at every
       corner; padding against both corners is the fix if they miss.
     - Sign-off's clock check at SS, TT and FF and ``make clock-stages`` on run
       23's routed top: the port registers sit within 24.9, 17.7 and 27.5 ps of
       the mean.
     - closed by run 23
   * - K3
     - The plan's trunk figures did not add up (305 ps for 450 um against
       63 ps for each 150 um stage), and a gate copy at the north-east
       corner, 600 um of trunk from the clock pin, would come after the far
       banks and set the common arrival above the aim.
     - minor
     - The copies hang on the express trunk and the plan gives measured
       figures. Run 18 with the copies on the register trunk predicted a
       common arrival of 618 to 654 ps, with them on the express trunk
       573 ps, and with the clock nets on M6 and M7 525 ps.
     - Run 18.
     - fixed
   * - K4
     - The plan's hold figure for an input bit mixed the need with the
       buffered part (64 ps is the need before the bit's own 16 ps of path)
       and so gave the wrong cell count.
     - minor
     - The plan gives the need, the bit's own path and the cells from
       run 17's measurement.
     - Run 17, ``make hold-buffers`` with ``HOLD_SPEF``.
     - fixed
   * - K5
     - If the views' clock-to-output arcs carried the bank's derate, the
       top would derate them a second time, about 16 ps at SS and 9 ps at
       FF, and bring back hold padding on 616 bank output bits.
     - minor
     - The output arcs are written nominal, a late and an early one, and
       only the checks carry the derates.
     - ``make view-flat``, the credits, window and word groups.
     - fixed
   * - K6
     - The changed plan gave two targets for the port registers (20 and
       35 ps) and two for insertion (550 and 560 ps).
     - minor
     - The plan states 560 ps and 35 ps for this release. The port budgets
       keep their 20 ps of arrival spread for the registers on bank port
       paths, which the taps hold.
     - ``make clock-insertion`` and sign-off's clock check.
     - fixed
   * - K7
     - Skew taken as one sink's late derated arrival against another's early
       one: an early west-strip register at 510 ps against bank 3's latest
       flop at 554 ps gives 554 x 1.05 - 510 x 0.95 = 97 ps, and over 100 ps
       with a padding step of error.
     - minor
     - None. The requirement's skew is taken between the late arrivals of
       all sinks, like with like, as ``make clock-insertion`` does; the OCV
       between two sinks is part of each path's timing check, which sign-off
       times with the derates.
     - ``make clock-insertion`` at SS, TT and FF.
     - not accepted
   * - K8
     - The 560 ps aim would hold only without the derates: 554 ps nominal is
       582 ps with the late derate.
     - minor
     - The script's arrivals are late derated arrivals already, as the
       flow's session reads the constraints with their derates, and the
       flat insertion figure is the late arrival. The plan says so.
     - ``make clock-insertion`` on the routed top.
     - fixed in the plan
   * - K9
     - The express trunk's stages are longer than the register trunk's,
       so more of their delay is wire, which does not scale between corners.
       The taps on the express trunk, the gate copies and the bank pins, land
       later at FF than the register taps, and the flit registers can sit 24
       to 43 ps above the mean there.
     - serious
     - None needed, as measured on the routed top. On the placed top of run 20
       the registers on port paths sit -17.9 to +17.8 ps from the mean at SS
       and -12.7 to +17.9 ps at FF (placement parasitics). If the routed
       figures miss, the taps are padded against both corners.
     - Sign-off's clock check of run 23 at SS, TT and FF: the port registers,
       flit registers included, sit within 24.9, 17.7 and 27.5 ps of the mean.
     - closed by run 23
   * - K10
     - An unrepeated 150 um stage of the express trunk on M6 has about 47 ps
       of RC, so the slew at the next repeater, a gate copy or a bank clock
       pin could pass 60 ps at TT.
     - minor
     - Sign-off limits the slew at the flops' clock pins, which hang on the
       leaf trees, not on the trunk. The trunk's slews are read on the routed
       top; the express trunk repeats more often if they are out of line.
     - Run 23: sign-off's clock-pin slew at TT, 23.4 ps at the top, and ``make
       clock-stages``, which reads the slew at every pin of the tree at each
       corner and mode and passed.
     - closed by run 23
   * - K11
     - The plan did not say over which registers the mean arrival is taken.
       Over the registers on port paths, two thirds of which capture from
       inputs, the lead would move the mean 10 ps and leave no hold gain.
     - minor
     - The mean is sign-off's, over every register of the clock at the level
       (about 3,470 for ``clk`` at the top, a third of them behind input
       ports), and the port delays count from the register nearest it. The
       plan says so.
     - Run 17's reference register; sign-off's clock check.
     - fixed in the plan
   * - K12
     - Padding is cell delay balanced at SS. Taps behind long trunk wire,
       such as the flit register behind the gate copies, land later at FF
       than the padded near taps, by about half the wire delay in their
       path, and could sit 33 to 38 ps after the mean at FF, against the
       35 ps aim, and up to 37 ps from the lane registers, against the port
       budgets' 20 ps.
     - serious
     - None in the script yet. This is K9 again, for the new padding.
       Run 20b's sign-off read the port registers at most 22.7 ps from the
       mean at FF (29.3 ps at SS), and its bank budgets passed with +27.1 ps
       of least slack. If a routed top misses, the taps are padded against
       both corners.
     - Run 23: port registers within 27.5 ps of the mean at FF in sign-off's
       clock check, and ``make budget-check`` 8 of 8 in both modes, least slack
       +29.9 ps.
     - closed by run 23
   * - K13
     - The last padding stage drives a larger load than a BUFx3, so its
       delay and slew grow and the 20 ps step and the bank pin slew, on
       which the bank count depends, move.
     - minor
     - None needed. Every padding chain ends on the input of its tap's
       BUFx12f (or the register root's BUFx16f), and the tap, not the
       padding, drives the bank pins, gate copies and leaf roots. The script
       measures its step with four stages ending on a tap (19.8 ps at SS in
       run 21).
     - The script's measured step in the tree stage's log, sign-off's
       clock-pin slew at TT.
     - not accepted
   * - K14
     - A 20 ps step can leave two taps up to 20 ps apart before the leaf
       model's error and the bank count's 3 ps are added, so registers on
       bank port paths can leave the port budgets' 20 ps window at SS.
     - serious
     - None in the script. The bank budgets are judged on the flat routed
       design, where a miss shows as a negative budget slack; the step was
       18.6 ps before.
     - Run 23: ``make budget-check`` 8 of 8 in func and shift mode, least slack
       +29.9 ps (bank 3, read).
     - closed by run 23
   * - K15
     - Counted at its derated midpoint, a bank's latest flop lands about
       21 ps after the common arrival, and a tap rounded up by half a step
       can carry it over 560 ps.
     - minor
     - None in the script. The insertion delay is measured on the routed
       top.
     - Run 23: ``make clock-insertion`` reads 565.5 ps at SS, over the 560 ps
       aim and under the 595 ps limit.
     - confirmed; the 560 ps aim is pending
   * - K16
     - The delay that every register tap needs sits at the register trunk's
       root, after the split from the express trunk, so it is not common to
       a register and a bank, and the derates count it on both sides of each
       path between them, about 5 ps of pessimism per 100 ps.
     - minor
     - None. It costs margin, not function: the paths between the top and
       the banks are timed with those derates at sign-off and in flat timing.
     - Sign-off's timing, ``make flat-timing``.
     - not accepted
   * - K17
     - The plan did not say whether the bank count includes the register
       files' clock pins, which lie farthest from the bank's clock pin.
     - minor
     - The flat insertion figures count every sink of each bank, its flops
       and its two register files' clock pins, whose arrival rests on the
       abstract register-file model and is an estimate.
     - ``make clock-insertion``, which lists each bank's sinks.
     - fixed in the plan
   * - K18
     - A width rule does not choose the layer. Each rule wire takes about
       three tracks, so on a busy M6 the router has more reason to push
       trunks down to M4 or lower.
     - serious
     - None in the flow. The global router ignores the clock layer range on
       these nets (the platform's set-up passes M6 to M7 to it, and run 22b
       routed trunks on M4), and it has no layer range for single nets. The
       rule halves the resistance on whichever layer is taken.
     - Run 24 stopped in detailed routing, so no routed layer figure exists.
     - withdrawn with the rule, which stays off after run 24
   * - K19
     - The estimate at half of M6's resistance is early wherever a trunk
       lands on M4, whose rule wire has 0.85 times M6's plain resistance, so
       the far banks can again come after the target.
     - serious
     - None in the script. The residual is measured on the routed top for
       each bank pin against the script's prediction.
     - Run 24 stopped before a routed arrival.
     - withdrawn with the rule
   * - K20
     - The only evidence was run 22b's extraction with the trunk resistance
       halved, which keeps 22b's layers, lengths and capacitance.
     - serious
     - The plan calls it an estimate, and the change stays behind
       ``PACKER_TRUNK_RULE`` until a routed top with it signs off.
     - Run 24, stopped in detailed routing before a routed figure.
     - fixed in the plan
   * - K21
     - The repairs after the tree and after global routing estimate the
       trunks as plain M6 wires and so see the far banks up to 28 ps late,
       which adds hold buffers on paths from the top into banks and hides
       hold on paths out of them.
     - serious
     - None before routing. The ECO stage repairs setup and hold on the
       extracted layout.
     - Run 24 stopped before a routed hold figure.
     - withdrawn with the rule
   * - K22
     - The rule's capacitance per um is assumed equal to a plain wire's.
       Where neighbour tracks are empty the doubled width adds capacitance
       that the doubled spacing does not take back.
     - minor
     - None. The routed extraction gives the figure.
     - Run 24 stopped before an extraction.
     - withdrawn with the rule
   * - K23
     - The channel and spine budgets count no rule wires. Two rule trunks in
       the spine need about six tracks, not two.
     - serious
     - None. Global routing of run 24 ended with no overflow; it took 39
       minutes against 19.5 for run 21 and dropped the rule on four
       ``ring_clk`` bank taps.
     - Global route overflow and rule warnings (run 24).
     - closed by run 24's global route
   * - K24
     - ``ring_clk`` runs at 200 MHz with margin and gains nothing it needs
       from the rule, but its trunks take tracks in the strips.
     - minor
     - Accepted: a later build leaves ``ring_clk`` out of the rule. Run 24
       still has it.
     - Run 24 kept ``ring_clk`` in the rule and was stopped in detailed routing.
     - withdrawn with the rule
   * - K25
     - A rule wire on M2 or M3 next to M1 buffer pins can block neighbouring
       cells' pin access or give new DRC classes.
     - serious
     - None before routing. Run 24's detailed routing and sign-off's DRC
       judge it; the rule can be limited to M4 to M7 if they fail.
     - Run 24: detailed routing did not converge, with 1,454 rect-only
       violations where the rule wires meet default-width stubs.
     - confirmed; the rule is left off
   * - K26
     - The global router can drop the rule under congestion and the detailed
       router tapers it at pins, and no check sees a loss. The ECO stage also
       routes nets again.
     - minor
     - The rule warnings of global routing are read (four ``ring_clk`` taps
       in run 24), and the routed wires of the rule nets are counted by layer
       and taper.
     - Run 24: global routing dropped the rule on four ``ring_clk`` taps;
       detailed routing was stopped.
     - withdrawn with the rule
   * - K27
     - The leaf nets stay estimated as plain M6 wires while the router puts
       them on M2 to M7, and the leaf model was fitted to estimates, so each
       tap carries its own error into the port skew windows.
     - minor
     - None. It predates the rule; the top's sinks reached 556 ps in run 22b
       against a 530.8 ps target.
     - Run 23: ``make clock-insertion`` reads 565.5 ps at SS against the tree
       stage's 530.8 ps target of run 21, the same tree.
     - confirmed; the 560 ps aim is pending
   * - K28
     - A far bank clocked early or late by the estimate's error shifts hold
       on paths into it at FF, where the wire error weighs more against cell
       delays.
     - serious
     - None before routing; judged on the routed top.
     - Run 23, without the rule: sign-off hold at FF +5.1 ps at the top, ``make
       flat-timing`` +6.6 ps at FF, ``make budget-check`` 8 of 8.
     - closed by run 23 for the release without the rule
   * - K29
     - The bank's count of its own tree depends on its clock pin's slew,
       which the rule changes.
     - minor
     - The script reads the pin slew from its own estimate, as before.
     - Run 24 stopped before a routed slew.
     - withdrawn with the rule
   * - K30
     - Clock slew at every clock pin and the vias at the BUFx16f pins are
       unchanged by the rule.
     - minor
     - None. Sign-off's clock slew limit applies at every corner; there is no
       electromigration check in sign-off.
     - Run 23, without the rule: sign-off ``clocks`` and ``electrical`` passed,
       clock-pin slew 23.4 ps at TT.
     - closed by run 23 for the release without the rule
   * - K31
     - Wider trunk wires add a little clock power, and an earlier common
       arrival removes padding stages.
     - minor
     - None.
     - Run 23 has no rule; its top power is 17.76 mW at TT.
     - withdrawn with the rule
   * - K32
     - The plan said that every clock net was routed on M6 and M7 and
       predicted a common arrival for that case, which no run had.
     - serious
     - The plan gives the routed layers of run 22b, the rule as an option,
       and the predicted common arrival with and without it.
     - This plan.
     - fixed in the plan
   * - K33
     - The plan did not say which nets take the rule, how the capacitance is
       estimated, or which release carries it.
     - minor
     - The plan names the nets (trunks, roots, bank taps' nets), the
       capacitance assumption, and that release 1.1 is built without the
       rule.
     - This plan; the tree stage's log lists the count.
     - fixed in the plan
   * - E1
     - The port split moved a load to the twin only under 80 ps of setup slack.
       If the enable had the 193 ps that its sign-off figure plus its 186 ps of
       hold cells suggest, it would stay behind the delay again, and a twin load
       with 45 ps of hold slack could lose 47 ps to routing and then need delay
       itself.
     - serious
     - Confirmed: on release 1.2's first placement the setup rule split only
       open_valid, and a rule by hold slack alone (60 ps) left the enable (36
       ps) with the pin register (16 ps). The split now moves the loads whose
       logic reaches a clock gate's enable, the cause of the path, whatever
       their slacks, and leaves clock ports alone. A twin load that later misses
       hold gets its own delay cell behind the twin.
     - The tree stage's log (each split and its loads) and the top's sign-off
       setup at SS on the first routed top with the split: run 28 split the
       four ingress valids, and run 28e's sign-off reads +23.1 ps at SS.
     - fixed by run 28e
   * - E2
     - The ECO stage repaired setup to 5 ps and the threshold swaps to 3 ps,
       below release 1.2's +10 ps target at SS, and routing can move a path by
       32 ps.
     - serious
     - The ECO stage repairs setup to 15 ps and the swaps to 13 ps. The plan
       states the targets.
     - The top's sign-off setup at SS: +23.1 ps in run 28e. The ECO's hold
       cells cost bank budgets, though (run 28e's ``make budget-check``:
       bank 3's ``scan_in[0]`` 57.6 ps over, behind an HB4xp67).
     - fixed by run 28e; the budgets are open
   * - E3
     - The flow's global connection skips dont_touch cells, so the 425 spare
       gates of each bank and the 390 of the top would keep their supply pins
       open.
     - serious
     - The spare script connects the supplies before it marks the cells and
       stops if a supply pin is left open. ``make bank-check`` failed on the
       first trial placement (850 open supply pins) and passes on the fixed one.
     - ``make bank-check`` and ``packer-check`` (supply pins), sign-off's grid
       and LVS.
     - fixed
   * - E4
     - A dont_touch spare cannot be rewired, and the unmarked spare flops can be
       resized by repair.
     - minor
     - The ECO map clears dont_touch on each spare it takes and on its tie net,
       rewires, and marks the spares again. The plan says that a repair may
       resize a spare flop or change its flavor, which does not matter to its
       later use (one bank flop became SDFHx2 in placement).
     - The ECO map script and its sign-off ``frozen`` check.
     - fixed in the plan
   * - E5
     - The ECO routes only the changed nets, but every incremental route of
       release 1.1 stopped with DRT-1231, and a full route fails the bound on
       nets routed again.
     - serious
     - Run 26 found the cause (kept wires with a vertex exactly on a gcell line
       over their own pin, the access point across it) and the ECO rips up those
       few nets before it routes; on release 1.1's base it routed 353 nets clean
       and kept 95.6% of the wire.
     - Run 26; the ECO's ``nets_rerouted`` goal. The router takes up kept
       nets whose pin access moved, most of them clock nets far from the
       change, and the ERRORS[4] route gives them their saved wires back
       where no new wiring lies within 1 um. Run 35's sign-off counts 46
       nets routed again against the goal's 80.
     - fixed by runs 26 and 35
   * - E6
     - ERRORS[4] rebuilt as whole fan-in cones needs a 6-bit compare (about 22
       gates) and a 9-way read mux, more AO21, OA21 and AO22 spares than the
       groups beside release and the ring bridge hold.
     - serious
     - The patch is the difference at nets that both netlists share (the AOI21
       that is ``credit_accept``, the holding registers' enable, the old read
       data), and the plan gives its dry run: about 14 spare cells in three or
       four groups.
     - The ECO map script, sign-off ``equiv`` against the resynthesized netlist.
     - fixed in the plan
   * - E7
     - The specification had no ERRORS[4] text, and the RTL patch sets the flag
       for a credit before the first load, where no limit has been loaded yet.
     - serious
     - The specification states each case: the load cycle, a lowered limit,
       before the first load, during a core reset, and that the flag changes no
       flit and no credit.
     - Interface specification, Credits and Registers of node 0; the bench's
       run ``surplus_credits``, with a phase for each case.
     - fixed in the specification
   * - E8
     - The plan gave no cost of the spare flops and said that their clock pins
       were their only dynamic power, though their scan inputs toggle with the
       chain.
     - minor
     - The plan gives about 1.5 uW a flop at TT, 0.9 mW for the die's 586 clk
       spare flops, and takes insertion and skew from the first routed top.
     - ``make clock-insertion`` and ``make power-groups`` on the first routed
       top with spares: on run 28e the ``clk`` skew is 73.9 ps at SS against
       63.2 ps, and the top's clock network 0.82 mW above release 1.1's,
       most of it in 148 more padding stages whose cause was not established.
     - fixed in the plan; measured by run 28e
   * - E9
     - The greatest distance to a group was given only for the top and at global
       placement, and the greedy choice was called the least possible.
     - minor
     - The plan calls the choice greedy and gives the bank's figure. ``make
       spare-report`` measures both levels on their final layouts.
     - ``make spare-report``.
     - fixed
   * - E10
     - The 2% counted tie cells, and the mix was said to follow the logic's
       share of flops and of OR3, which it does not.
     - minor
     - The plan gives 2% with ties and 1.7% without, and says which kinds of
       cell the mix takes and why it has fewer flops than the logic.
     - This plan.
     - fixed in the plan
   * - E11
     - Release 1.2's RTL exists only as a patched copy, and a later change to
       ``rtl/`` would rebuild another base under the same patch.
     - minor
     - ``make eco-sources`` writes the release's RTL to ``build/eco/src``, which
       the hand-off takes, and ``eco/`` records the base sources' checksums,
       which it checks before patching.
     - ``make eco-sources``.
     - fixed
   * - E12
     - The bank's 8 x 493 spares serve no described flow.
     - minor
     - The plan says that they are held for a later bank change and that no bank
       ECO flow exists yet.
     - This plan.
     - fixed in the plan
