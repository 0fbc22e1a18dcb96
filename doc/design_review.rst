=============
Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and had only the requirements and the plan.
They worked concrete cases through it by reading and arithmetic, and reported only faults they could show.
A second reading of the plan and requirements added the cases C1 to C5.
A reading of the first full pass as it landed (the README, run record r19 with its excerpts, the constraints, the flow configuration and the layout picture; nothing was run for that reading) added the cases F1 to F9; they concern the layout rather than the plan, and their fixes are in the flow, the RTL after freeze and the own checks as well as in the specification.
Every fix below is in the specification; the last column names the test or run that covers it, and the status gives the result at the commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Every output pad drives 10 pF, above the Liberty load and slew limits of the 16 mA pad, so capacitance and slew fail on all 23 outputs.
     - serious
     - ``sg13g2_IOPadOut30mA`` on every output; each output pad's outside pin listed as a macro pin held to its table range.
     - sign-off timing, electrical check, every mode
     - passes in r19: the timer's own reports still show the 23 output pads' outside pins over their Liberty slew and capacitance limits, as expected, and sign-off holds those listed pins to their delay tables' range instead and does not count them; its slew and capacitance misses (172 and 31 pins at the slow corner) are all on core nets
   * - R2
     - The lane-count rule could pick one lane, which needs about 12,500 cycles a shot, more than the 12,000 between shots at 10 kHz.
     - serious
     - ``FIT_LANES`` is 2 or 3; one lane is ruled out by throughput.
     - bench ``workload``: ``shot_cycles`` and ``dropped_shots`` goals
     - passes: 8,182 cycles, no drop
   * - R3
     - The echo arrives many fire intervals after its own fire, so correlating it with the latest fire's transmit pulse pairs it with another shot's pulse.
     - serious
     - The digitizer frames each window with the transmit record of the shot that the return belongs to; the chip gates within one fire interval.
     - bench ``review``: folded delay with differing transmit pulses, against the model
     - passes
   * - R4
     - With one window in flight, a folded delay over 95.2 us drops every second shot at 10 kHz.
     - moderate
     - Each fire schedules its own gate (two pending at most); a window takes whichever raw bank is free.
     - bench ``workload`` at a 97 us gate delay, ``dropped_shots`` 0
     - passes
   * - R5
     - Filtering the transmit record put the pulse's self-correlation in the peak search: canopy top at the laser pulse and a cloud shot reporting the pulse as ground.
     - serious
     - Only the 960 return samples are filtered; peak search and fits stay inside them.
     - bench ``review``: strong pulse with weak ground, and a shot with no return
     - passes
   * - R6
     - A two-flop reset synchronizer on the gapped SPI clock loses the first two bits of the first frame after reset.
     - serious
     - SPI frame logic is reset by ``spi_cs_n`` high; ``rst_n`` resets only the request toggle.
     - bench ``spi`` and ``reset_chip``: a frame right after ``rst_n`` rises
     - passes
   * - R7
     - BIST reads on the dig-clocked macro ports were untimed or timed as a crossing, and ``*_BIST_EN`` could switch mid-access.
     - serious
     - ``mbist_en`` puts the dig root on ``core_clk`` and holds the dig side in reset; ``*_BIST_EN`` changes only with ``*_MEN`` low a cycle either side.
     - bench ``mbist`` on RTL and final netlist; ``mbist`` timing mode
     - passes on RTL and on the final netlist (sign-off's gate-level runs, r11, r16 and r19); the ``mbist`` timing mode ran at sign-off (r11, r16, r19): in r19 its hold, removal and recovery are met in every corner and it misses setup only on the same paths as ``func`` (-1.622 ns, pending). The held dig side, on which the mode's SDC leaves out the setup of the bus registers and the output and gate pads, is proved in ``formal/mbist_hold.sby`` (in CI)
   * - R8
     - A soft reset that clears a bank toggle sends an edge across and can release a stale record or window.
     - serious
     - No soft reset clears a toggle (see C3 for the refined rule).
     - bench ``reset_core`` and ``reset_dig``, mid-traffic
     - passes
   * - R9
     - In shift, a 0 shifted into the core reset synchronizer clears every core flop mid-shift.
     - moderate
     - In ``test_mode`` each domain's reset comes from the ``rst_n`` pad after the synchronizer and soft-reset gating, and so do the release registers and the dig hold synchronizer inside ``wfp_clocking``.
     - scan shift simulation through every chain (``make scan-shift``)
     - The first shift simulation, on the stitched netlist of ``969f0e1``, lost half the bits of one chain: six registers in ``wfp_clocking`` still took their reset from a synchronizer's output in test mode. They now take the bypassed resets; the simulation of the fixed netlist is in the run records.
   * - R10
     - A surface in the first 64 return samples during search inflates the background noise and raises the threshold about five times.
     - moderate
     - The averages are updated only when the first crossing lies after return sample 72 (see C1 for the forced update).
     - bench ``review``: return in the first 64 samples, against the model
     - passes
   * - R11
     - The fit band at 500 um would be 68% full before clock and repair buffers, over the placer's density.
     - serious
     - The band gets the height that its logic needs: 1,020 of the 1,350 um between the macros at the 1,981 um core, placed at a density of 0.70.
     - placement density map, layout picture and flip-flops by zone of the placed design
     - At 650 um the band held only part of its logic, and the solver and sequencer spread over the strips, which cost 8 ns after routing (r11). With the band at 1,020 um the solver stays whole and global route reads -2.361 ns for -4.771 (r15); at sign-off setup is -3.943 ns for -8.566 (r16), worst in the framer, with no repair after routing yet, and -1.622 ns (r19) after the ECO stage, worst in the fit control on long single-drive nets.
   * - R12
     - SRAM input hold at the slow corner is up to 1.1 ns, so a data pin clocked 0.3 ns after the macro misses hold by about 0.5 ns.
     - moderate
     - Budget 1.1 ns data and 1.0 ns address hold, balance SRAM clocks early, count hold repair on about 600 macro inputs.
     - hold at slow and fast corners on the first full pass
     - After the tree the flow's repair leaves no hold miss at either corner (r07 to r10, placement parasitics), and sign-off on the routed chip found the SRAM data pins short of hold by up to 0.580 ns at the slow corner and 0.456 ns at the fast one (r11). With the floorplan of ``e1a8fd6`` ``func`` has no hold miss at any corner (r16), without repair after routing. Passes in r16, and in r19 after the ECO stage's hold repair on the routed wires (+0.016 ns worst hold in every mode).
   * - C1
     - Averages blocked by an early crossing never follow a rising background: the threshold stays near the old noise, every shot crosses early, and the update stays blocked until a reset.
     - serious
     - The first shot after a reset loads the averages; a shot with no crossing updates them; after ``FORCE_SHOTS`` blocked shots the update is forced.
     - model test and bench ``review``: night-to-day noise step
     - passes
   * - C2
     - Rewriting the model sum over one window when the center moves leaves old tails or unmatched subtractions, a lasting error in the residual.
     - serious
     - The accumulate pass writes back the model sum less the old component over the old window; the add pass adds the new component over its new window.
     - model fit tests and every bench record (component table against the model)
     - passes
   * - C3
     - A producer's soft reset frees a bank that its consumer still uses, or creates a phantom full bank.
     - serious
     - A soft reset changes only the consumer's toggles; a producer keeps its toggles through its own reset, discards a partly written bank and waits for the consumer.
     - bench ``reset_core`` and ``reset_dig``
     - passes
   * - C4
     - When the tracked delay wraps past the fire interval, two gates come 12 cycles apart and two windows would share the bus.
     - serious
     - A gate within 512 cycles of the previous one is suppressed and is not a tracker miss; tracker differences are taken modulo the fire interval.
     - bench ``tracker``: range drifting across the wrap
     - passes
   * - C5
     - With more than six peaks, keeping the first or the strongest six drops the ground, and the last canopy layer is reported as ground.
     - serious
     - The last peak is always a seed; the other five are the five largest of the remaining peaks, the earlier winning a tie.
     - model test and bench ``review``: seven peaks with the ground last
     - passes
   * - F1
     - The flow's estimates are blind to the routed wires: r19 read -0.108 ns after the tree, -2.773 ns routed and -1.622 ns at sign-off, with no repair at global route, so every long-net fix waited for the ECO stage.
     - serious
     - Layer capacitance for the global-route estimates set against sign-off's extraction (times 1.10 on Metal2-3 and 1.40 on Metal4-5 at the slow corner: median delay ratio 1.026 on r19's worst 200 endpoints, from 0.878); repair at global route on them; detailed routing starts only within 0.2 ns of met (``GRT_GATE_NS``).
     - run record r21 (correlation table); the global-route gate
     - in part: on r21 (RTL of freeze) global route read -0.594 ns and the routed chip -0.810 ns on 43 endpoints (r19: -2.773 ns on 133); the estimates match the extraction at the median within 5% on r19 and r21 (1.026, 1.049) but not path by path (p10 to p90 0.96 to 1.14 on r21); the gate stopped r21 and r22 (-1.069 ns, datapath logic depth). r22's depth came mostly from synthesis: synth's own ABC pass rebuilt the adders' carry networks as chains (a 40-bit accumulate 28 cells deep), and without it (``SYNTH_ARGS = -noabc``) and with the north-east blockage closed down to the upper strip, r25 (the current RTL) read -0.294 ns at global route on 14 endpoints, outside the gate by 0.094 ns, and its routed chip met setup at sign-off (r25s, before the ECO: +0.031 ns); the gate read pessimistic there, where on r21 it read optimistic (run record r23); in part, the ECO's result not yet judged
   * - F2
     - A control decode on a long wire: the fit control's lanes-idle decode (``sg13g2_nor4_2``) drove 246 fF across the fit band, 37 of the 78 failing paths through the lower strip's channel, and the repair gave up on it (RSZ-0075).
     - serious
     - Every decode that leaves the fit control comes from a flop, one kept copy per consumer, computed from the next state so that no cycle moves (RTL change after freeze, ``fe3af78``).
     - bench, coverage and mutants on the merged RTL; a same-cycle equivalence proof against the old RTL (not committed)
     - fixed in the RTL: r22's global-route misses hold no fit-control path (171 endpoints, all in the lanes, the solver and the matched filter), nor do r25's (14). Timing-driven global placement judged at placement (run record r23): before repair -2.097 ns on 33 endpoints with it, -4.878 ns on 1,024 without it (r24, r24b); it is on
   * - F3
     - The BIST bus across the core: ``frame_bank0``'s BIST address pins saw 2.104 ns of slew for 0.595. The ECO's repair had buffered the net with a ``sg13g2_buf_1`` (``load_slew17251``) sized on the first routes' nominal wires; routed again, that buffer drove both of the macro's BIST address pins over the new wire.
     - serious
     - A register stage beside each macro for the BIST request, write data and returned word, with its own clock gate; ``mbist_done`` one cycle later (RTL change after freeze, ``03fb022``).
     - bench ``mbist`` (exact cycle of ``mbist_done``); gate-level ``mbist`` at sign-off
     - fixed: bench passes (``mbist_done`` at core cycle 10,251); sign-off r25s, the first routed layout of it, has no slew or capacitance miss at any corner and passes the gate-level BIST. Placed freely, the raw banks' stages stood 562.8 and 623.7 um from their pins (r28n), and their read became the ECO's last setup miss (r27); r28 fences the raw banks' stages beside their pins (56.7 um, floorplan check), while a fence at every bank congested global route over both SRAM strips (r28a); r28's worst read then moved to the capture unit's register of the same bank, which r29 fences with the stage (60.5 um), and no SRAM read was among r29's misses after the tree, routed or after any ECO round
   * - F4
     - Repairs undone by a second routing: the ECO's buffers met 436 fF after the whole chip was routed again.
     - serious
     - The ECO keeps the global routes of the nets it did not touch and routes along them, then repairs a second time on its own extracted routes. A detailed route that kept the untouched nets' wires read 347,000 violations at 60% of its first pass on r19 (run e20), against 17,824 for a fresh route, so the wires themselves are drawn again.
     - ECO stage of r21 and r22
     - in part: r21's ECO changed 245 cells after repair at global route; its repair reached -0.218 ns and read -0.409 ns with 66 slew and capacitance misses on its own routes, so the second round is needed; r21 did not finish it; the detailed route keeping untouched wires failed (e20). r25's ECO ran both rounds: -0.227 ns and 49 misses after round 1, then at sign-off's timing, electrical and antenna checks (r25q) -0.028 ns on one endpoint, hold met, no antenna net, two of its buffers over the capacitance limit; r25t (one more round on that result, by hand) met setup (+0.036 ns) and hold (+0.045 ns) at the whole sign-off, which then failed ``routing`` on min-area markers that the wire-ordering step after the ECO had made (removed at the commit after ``778ba0a``, run record r26). r27 tried again to route only the touched nets: the router stopped on reading back the wires of 59 untouched nets at SRAM and pad pins (``DRT-1010``), and with every SRAM and pad net's wires cleared too its first pass read 766,733 violations (run record r27); after three attempts (r15, e20, r27) the ECO draws every wire again, in rounds. r29's three rounds: the repair reached +0.250, +0.097 and +0.204 ns, its own extractions then read -0.430, -0.124 and -0.109 ns, each time worst at one crossing that carries hold padding of the flow's hold view; but every extraction after the first in a session came out 1/0.88 times too high at both corners (found on r29, reset in ``flow/extract.tcl`` since), and the flow's report on r29's ECO result in a session of its own read setup met (run record r29): how much of each round's apparent loss was the reroute is not yet known. r30, with each extraction in a process of its own and its scale reset, read setup met after each of its two rounds on its own routes (its repair had reached +0.250 and +0.201 ns), and its second round met setup, hold and the drivers' limits, so the loop ended; sign-off then read setup +0.202 ns, hold +0.030 ns and no slew, capacitance or fanout miss (run record r30): fixed, with every wire still drawn again in each round, since routing only the touched nets failed three times
   * - F5
     - Skew from both ends: BIST read registers behind the capture gate at 2.405 ns, a framer flop behind one of the ECO's far-sink buffers at 3.099 ns; the own check read nominal wires and registers only.
     - serious
     - Far registers become leaves of their own beside the old leaf, at the same depth; SRAM clock pins join one stage above the leaf instead of two, each behind a buffer of its own beside the leaf's driver; a clock gate whose registers run more than 0.15 ns early gets buffers ahead of it; the own check reads sign-off's slow-corner wires over every ``core_clk`` sink, SRAM clock pins included (r19 there: 3.192 ns, 0.719 ns).
     - ``make check-clock-tree`` after sign-off
     - in part: r21 reads 3.178 ns and 0.689 ns over every sink (r19: 3.192, 0.719 on sign-off's wires), four BIST read registers behind the capture gate earliest at 2.490 ns, the rest within 0.571 ns; r22 moves those registers behind gates of their own. The SRAM clock pins now have a buffer each beside the leaf's driver, since hanging them on the leaves' input nets stretched those nets over the macros and made their leaves the latest sinks (r22 at global route: 3.684 ns against a median of 3.205 ns); r25 at the tree stage: registers 3.121 ns / 0.373 ns, SRAM clock pins 2.785 to 2.940 ns (placement parasitics); on r25s's routed database, on sign-off's slow-corner wires, insertion 3.065 ns and skew 0.584 ns over every ``core_clk`` sink: PASS, before the ECO (which adds hold buffers, not clock buffers); far SRAM clock pins now become leaves of their own as far registers do (r29: ``frame_bank0``'s ``B_BIST_CLK``, whose slew read 0.670 ns for 0.595 ns on r28n, and each raw bank's port A); on r29's final database, on sign-off's slow-corner wires, insertion 3.080 ns and skew 0.534 ns over every ``core_clk`` sink (own check PASS), clock-pin slew 89.5 ps and sign-off ``clocks`` passed, and ``frame_bank0``'s ``B_BIST_CLK`` met its slew limit; on r30's final database (the same tree, the ECO's hold buffers) 3.098 ns and 0.555 ns (PASS), clock-pin slew 90.7 ps; on r35's layout of the mended RTL 3.093 ns and 0.714 ns (FAIL: ``frame_bank1``'s BIST stage at 2.379 ns, ``model_bank1``'s, whose gate drove its first tree buffer 239 um away, at 3.093 ns), so the ECO stage's first round now balances the clock gates again on the slow corner's extracted wires (``flow/eco_clock.tcl``), and r37 reads 2.970 ns and 0.471 ns (PASS), clock-pin slew 89.9 ps
   * - F6
     - The power window: sign-off averaged the whole workload, reset, configuration and search included.
     - moderate
     - The workload holds a 20-shot window of tracked six-component shots at 10 kHz, marked by FIGURE lines that ``[power]`` reads; the bench fails if the window is not that load; ``make peak-window`` gives each unit's busy share.
     - bench ``workload``; ``make peak-window``; ``make power-report``
     - fixed: r19 in the window 122.77 mW, IR drop at 1.25 times 1.48% (VDD) and 1.44% (VSS). The requirements' overlap (filter on the next shot and framer draining while both lanes fit) does not occur in this design: a shot's work takes about 9,400 of the 12,000 cycles between windows and the units run one after another, so the window is the steady 10 kHz load
   * - F7
     - Fill that the extraction does not see: metal fill inside the I/O filler cells and over standard cells, and GatPoly bars of the project's own shape.
     - moderate
     - Fill out of the I/O cells, fillers, corners, bond pads, seal ring and SRAMs; 0.42 um from signal wires on Metal2-3, 1.0 um on Metal1 and Metal4-5, 3.0 um on the top metals; the kit's fill layers, grids and shapes, with a GatPoly bar of 1.7 um and metal strips between the kit's squares where the kit's own pattern left GatPoly and Metal2-3 under their density minimum; a bound of the coupling it adds to the failing nets.
     - ``make check-fill`` and ``check-fill-bad``; sign-off DRC with density on r19 filled so (run record r19 fill); ``make fill-coupling``
     - fixed: DRC with density clean on r19's layout; the bound is at most 12.0% over the 50 longest failing nets (up to 29.6% on one); no timing run has read the fill. On r30 (DRC with density clean at sign-off) the paths within 0.5 ns of failing are chosen on the slow corner's wires as sign-off scales them, and the bound over their 50 longest nets is 293.1 fF, at most 26.53% of one net (run record r30)
   * - F8
     - Steps by hand: r19 ran three steps by hand and renamed stage keys by hand.
     - moderate
     - The closure's last run is ``make signoff`` on a clean clone with no step by hand.
     - the closing run's record
     - fixed, from three runs: r29 was one ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of ``0e26efb`` with an empty build folder, nothing by hand, and ran through every stage, the whole sign-off and the own checks with no step by hand (run record r29); its sign-off failed (``electrical`` on one net, ``routing`` on the ECO's missing patches, ``drc`` on six M2.b markers), so the closing run was still to come. r30 was one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in r29's clone brought to ``dc69a24``, with r29's build folder: its stages to the routed chip have r29's keys and were not run again, and it ran the ECO, the last stage, the views, the whole sign-off and the own checks with nothing by hand, to SIGNOFF OPEN with only the pending ``tool:`` item open (run record r30); and r31, the release run, was one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a clean clone of ``effc42a`` (flow ``dc69a24``) with an empty build folder, nothing by hand, to the same verdict with r30's figures, its databases from synthesis to the routed chip byte for byte r29's and its ECO database r30's (run record r31). Before it: r28a, r28, r28n and r28b were each one ``make signoff`` command in a fresh checkout, with nothing run by hand between stages, but none has reached sign-off (r28a was stopped at global route, r28 stopped on ``GRT-0703`` in its ECO, r28n was stopped in its views once its final database existed, to run sign-off's timing checks alone on it, and r28b had not ended at the commit that last changed this table); r21 to r25 ran steps by hand (run records r21 and r23)
   * - F9
     - The floorplan's north-east is closed to logic while nets detour round both strips.
     - moderate
     - ``make flight-lines``: the worst 300 paths' flight lines and the nets through each strip's passages, before any floorplan change.
     - run record r19, section on where the failing paths run
     - measured on r19: 78 failing paths cross the lower strip (43% of the total negative slack), 37 of them on the decode of F2; keep the blockage, the channels and the macro order; the zones are the lever (about 60 um of height from the framer zone to the band), not yet tried. r23's and r24's worst paths ran through solver multiplier cells in rows that the north-east blockage left open (18 um above ``filt_bank0``) and in the 60 um strip along the north edge; the blockage now reaches down to the strip's lower macro and the north strip has a soft blockage (``16e546a``; r25: the solver's worst at global route -0.138 ns, from -2.301 ns in r23)
