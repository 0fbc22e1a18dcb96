=============
Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and had only the requirements and the plan.
They worked concrete cases through it by reading and arithmetic, and reported only faults they could show.
A second reading of the plan and requirements added the cases C1 to C5.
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
