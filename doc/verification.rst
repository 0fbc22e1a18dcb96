============
Verification
============

The design is verified against a bit-exact reference model and a self-checking top-level testbench, both written from the specification.
Sign-off's own checks (testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS) are run by the installed ``signoff`` command and are not repeated here.

Reference model
===============

The model in ``model/`` is written in Python from the specification and the interface specification and gives every record word except the shot cycles (word 16) to the bit.
Every quantity of the data path is a Python integer, saturated or wrapped to the width that the specification gives it, and the model asserts the widths that the specification states (the 12-bit scaled matrix and right side of the solver, the 40-bit lane accumulators and the 42-bit lane sums).

``model/wfp_model.py`` follows the specification's sections, one class or function per unit.
``model/wfp_system.py`` runs a whole case shot by shot: fires, gate timer, capture, core, framer, output port and the resets that the testbench applies.
The functional results depend only on the order of the shots.
The core's speed enters only through the arrival of issued delays at the dig side, the release of raw and frame banks, and resets against records in flight.
Each such decision is taken twice, with the shortest and with the longest plausible core durations (back end 100 to 145 cycles an update, front end 500 to 1,000 cycles, framer 250 to 800 cycles, 0.5 us margin), and a case whose outcome differs between the two is not generated.
In the overrun case, whose windows are all identical, such outcomes are marked free instead.

``model/test_model.py`` (pytest, about fifteen seconds, most of them in the search pass) checks the model on its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong variant that must fail it
   * - fit recovers separated Gaussians (amplitude 3%, center 0.1 sample, width 5%)
     - unfitted seeds
   * - the lane count does not change the result
     -
   * - seven peaks keep the last one
     - the six largest peaks
   * - the background follows a night-to-day step within ``FORCE_SHOTS + 2^TC_SHIFT`` shots
     - a forced update that clears the blocked count
   * - the tracker follows a ground across the fire-interval wrap
     - ranges without the modulus
   * - a search pass from delay 0 has no suppressed gate at fire intervals of ``FIRE_PERIOD`` and ``FIRE_PERIOD`` − 32, puts every range of the fire interval in one of its windows and lasts ceil(``FIRE_PERIOD`` / ``SEARCH_STEP``) + ceil(T / H) − 1 shots, for every ``SEARCH_STEP`` from 1 to 480 with every ``FIRE_PERIOD`` from 545 to 2,200 and 53 more up to 32,767
     - the search step taken modulo ``FIRE_PERIOD``
   * - each shot is filtered with its own transmit pulse at a folded range
     - another shot's pulse
   * - a strong transmit pulse never reaches the peak search
     - a filtered transmit record
   * - every shot of the workload's peak-load window is tracked with six components
     - the window moved over the acquisition
   * - a ``laser_fire`` pulse high across the release of ``rst_n`` or of a dig soft reset gives no fire, and the next fire after each release is fire 0
     - a pulse that may fall before the dig side leaves reset, which the model refuses

``model/gen_cases.py`` writes the testbench's cases into ``tests/cases/<case>/``.
The windows are Gaussian surface returns on a noisy background with a transmit pulse that differs from shot to shot, drawn from fixed seeds.
Ranges are absolute and folded into the fire interval, and each window is drawn for the gate delay that the model's own tracker gave its fire, so the tracker is tested in closed loop.

Testbench
=========

``tb/wfp_chip_tb.sv`` drives the chip's pins only: a digitizer model answers every ``dig_gate`` with the case's window at the interface specification's timing, a laser-fire source follows the case's schedule, an SPI host configures the chip, and a receiver collects every record.
Every case checks each gate rise at exactly ``F + 4 + D`` and its width, that no gate is missing or extra, every record word against the model (word 16, the shot cycles, is only recorded), at least two idle cycles between records, ``out_data`` zero while idle, and ``spi_miso`` zero outside the data bits.
Each case has a watchdog and ends with a line that gives its records, gates, SPI frames and errors, after the first mismatches.

A run plays one case or several in turn, named in a comma-separated list (``+test=tracker,search_wrap``).
Between two cases the bench holds ``rst_n`` low for 200 ns while both clocks run, lets both clocks stop low, and sets its digitizer, receiver, SPI host, counters, edge numbering and watchdog back to their values at the start of a run.
It then starts both clocks again in the phase that they have at the start of a run, so that each case runs exactly as it does alone.
A run ends in ``BENCH PASS`` only when every case has passed, and otherwise in ``BENCH FAIL`` with each failing case and its error count.
This was checked once with a copy of the bench that printed every gate, record and register read with its time from the start of its case: each case gave the same lines, the shot cycles included, alone and within one run of all seventeen cases in another order and from another random start.
Only the peak-load window's edges differ, because the bench prints them as times of the run, which is what sign-off's power check reads, so ``workload`` runs alone.
Sign-off's design check allows at most twelve runs, so the cases share the twelve runs below.
On the RTL of commit ``0a60472`` the longest run (``tracker`` and ``search_wrap``) took 4.3 to 6.1 s, alone and beside three other runs, of the 12 s that the bench's entry in ``design.json`` allows a run, and all twelve take 14 s of processor time together.
The cases ``gate_delay_max``, ``search_wrap``, ``late_dig_clock``, ``fire_at_release`` and ``late_core_clock`` each fail on the RTL of release 1.0 (commit ``9ed2e5d``), alone and in their runs, and ``limits`` fails there too, first on word 11 (the issued delay) of its fifth record.

.. list-table::
   :header-rows: 1

   * - Run
     - What each case checks
     - Review finding or case
   * - ``workload``
     - 10 kHz, six components in every shot, ten sweeps, tracking on, the ground near a 97 us gate delay; prints ``FIGURE shot_cycles`` (the worst word 16) and ``FIGURE dropped_shots``, and the peak-load window below
     - R2, R4, throughput goal, power
   * - ``mbist``
     - ``mbist_en`` high from reset; ``rst_n`` again 4,000 cycles into the run; ``mbist_done`` rises at the 10,253rd ``core_clk`` edge after that ``rst_n``, ``mbist_fail`` stays low, ``MBIST_STATUS`` reads 0x0100; ``out_valid`` and ``dig_gate`` stay low
     - R7, BIST target
   * - ``spi,late_core_clock``
     - * ``spi``: first frame after ``rst_n``; every register's reset value, read-back, read-only and unused addresses; accesses during both soft resets; frames cut short; RW1C status and ``irq``
       * ``late_core_clock``: ``core_clk`` stopped from before ``rst_n`` rises, so that the core registers wait in reset through a write of ``GATE_DELAY`` (0x1234), a read of ``ID`` that returns zero and a second write (0x4321), an odd count of frames that leaves the request toggle changed; after ``core_clk`` starts, ``GATE_DELAY`` reads 0, ``ID`` reads 0x5701, and the next write reads back
     - R6, SPI requests made in reset
   * - ``tracker,search_wrap``
     - * ``tracker``: search, acquire, track, loss on cloud shots and back; the range drifting across the fire-interval wrap, with a gate suppressed within 512 cycles
       * ``search_wrap``: ``FIRE_PERIOD`` 8,960, twenty times ``SEARCH_STEP``, and a ground 250 cycles after each fire, which only gates with delays of 0 to about 198 show; the search from ``GATE_DELAY`` 448 ascends to 8,512, returns to 96 without a suppressed gate and finds the ground at the 21st shot, then acquires and tracks it
     - C4, search rule
   * - ``limits,gate_delay_max``
     - * ``limits``: a full-scale noise window that holds the threshold at 32,767; a cloud shot during acquire; re-acquisition just below the fire-interval wrap; strong layers from ``SIGMA_INIT`` 64 that drive the model sum and the residual past both limits; a reciprocal of 4096 in the solver; a return hop of the search that arrives in acquire and is ignored
       * ``gate_delay_max``: tracking off with ``GATE_DELAY`` 65,535 at ``FIRE_PERIOD`` 10,000, one shot whose ground is its seed at return sample 500, so that 32·D + (mu >> 2) lies above 2^21 before the modulus; record words 12 (0x2d32) and 11 (0x15a9) and ``TRACK_RANGE``
     - saturation and clamp rules, measurement rule
   * - ``background``
     - night-to-day noise step: blocked, forced and passed background updates
     - R10, C1
   * - ``reset_core``
     - core soft reset in mid-shot, released just before the next window ends, so that a window arrives in the first core cycles after release
     - R8, C3
   * - ``reset_dig,fire_at_release``
     - * ``reset_dig``: dig soft reset in mid-window and mid-record, a fire and window 16 digitizer cycles after release
       * ``fire_at_release``: ``laser_fire`` rising 10 cycles into a ``rst_n`` pulse of 20 cycles and high for 100, with gating off until the start's writes are made again; then rising 60 cycles after a dig soft reset write and high for 600, across the release write 150 cycles after the rise; neither pulse is a fire, and the next fire after each release is fire 0, gated at ``F + 4``
     - R8, C3, fire detection after a release
   * - ``reset_chip,late_dig_clock``
     - * ``reset_chip``: ``rst_n`` in mid-traffic, the first SPI frame in the first ``spi_sclk`` period after release
       * ``late_dig_clock``: ``dig_clk`` held until 2 us after the start's writes, ``GATE_DELAY`` = 20 and then ``CONTROL`` = 0x0001, two changes of the dig side's fields that read back before ``dig_clk`` starts; the fire 40 cycles after the first ``dig_clk`` edge and the next one are gated at ``F + 4 + 20`` and send their records
     - R6, configuration load when the dig side leaves reset
   * - ``overrun``
     - two pending gates whose windows are both captured, a fire that finds two gates pending, gates within 512 cycles, both raw banks full (window dropped), the output held until both frame banks are full
     - R4, bank handshakes
   * - ``review``
     - folded delay with transmit pulses that differ shot to shot; strong transmit pulse with weak ground; a shot with no return; a return in the first 64 samples during search; seven peaks with the ground last
     - R3, R5, R10, C5
   * - ``fit``
     - ``SIGMA_INIT`` 256 and ``THR_MIN`` 2 with tracking off; strong components 60 samples apart, so that each pass starts in the last words of the previous pass's window while they are written back; two components on one surface where the later one ends to the left of the earlier (ground by center, not by index); amplitudes from 1 to 32,767 over every exponent, from weak, medium and strong transmit pulses; two strong returns 14 samples apart whose wide seeds saturate the model sum; a transmit peak at sample 61, which clamps the tap start at 56
     - C2, ground rule

The bench's cases pin down every record bit for C2 (the model sum), since the components that the fit engine reports rest on it.
The bench sees only the pins, so no run checks that the BIST register stages beside the macros hold still in functional mode (specification, section Memory BIST), and no run can make a macro fail the BIST.

Sequencer decodes
-----------------

The fit sequencer's registered decodes (specification, section Sequencing) must keep every cycle of the sequencer before them, the RTL of commit ``c94aa55``.
Two checks were run once on the RTL of commit ``fe3af78`` and are not part of the repository, because they need the earlier RTL beside the new one.

* A Yosys induction proof (``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over 10 steps, asynchronous resets taken as synchronous) of ``wfp_fit_control`` against its earlier version, with two lanes.
  All 4,651 equivalence points, the outputs among them, were proven.
  The proof named the earlier ``preparing`` register and the lanes' idle decode in the new version, as two unused wires, so that the induction could match them.
  It does not check the first steps after reset on their own.
* A simulation of the chip with both versions side by side on the same inputs, which compared every output of the two in every core cycle of the twelve bench runs (about 1.42 million cycles) and found no difference.

Each check failed on a version whose ``backend_busy`` was registered from the current state, a cycle late.
The testbench's ``fit`` run passed on it, since no record word depends on that cycle.
The bench itself needed no change, and its workload run gives 8,182 shot cycles on both versions.

Solver decodes
--------------

The solver's registered selects and loads (specification, section Solver) must keep every cycle of the solver before them, the RTL of commit ``1bcf374``.
Two checks were run once on the RTL of commit ``b845d21`` and are not part of the repository, because they need the earlier RTL beside the new one.

* A Yosys induction proof (``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over 4 steps, asynchronous resets taken as synchronous) of ``wfp_fit_solver`` against its earlier version, with two lanes.
  All 2,665 equivalence points were proven, among them the outputs, the determinant, the three numerators and the issue tag, which is now a register.
  The new select and enable registers need no match, because each is set from matched registers one step earlier.
  The proof does not check the first steps after reset on their own.
* A simulation of the chip with the earlier solver bound beside the new one on the same inputs, which compared the outputs, the determinant, the numerators and the issue tag in every core cycle after the first reset of the twelve bench runs (1,423,898 cycles, 2,883 solves) and found no difference.

The proof failed on a version that sent the addends of the first numerator to the second, on one in which a write to the determinant took priority over the clear (a case that no input reaches), and on one whose load of the lane sums was registered from the current step, a cycle late.
The simulation failed on the last of these, as did the testbench's ``workload`` and ``fit`` runs.
The bench itself needed no change, and its workload run gives 8,182 shot cycles on both versions.
Sign-off's gate-level simulation passed all twelve runs on the flow's synthesized netlist of ``b845d21``, from three random starts and from all ones.
The accumulate's select and write-enable registers have no reset, like the addend, so they started from those values too.
The final netlist of that RTL does not exist yet, so the other half of that check and the ``equiv`` and ``rtl`` checks could not run.

Peak-load window
----------------

Sign-off's power and IR checks average over the ``workload`` run's peak-load window, which the bench prints as ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns`` and which the sign-off configuration names in its ``[power]`` table.
The case gives the window's first shot and its shot count in ``run.hex``: shots 4 to 23 of the workload, 20 shot periods of 10 kHz after the tracker has held the ground for one shot, so the reset, the configuration, the acquisition and the tail of the run are left out.
The window opens half a digitizer cycle after the edge that samples word 511 of the first shot's window, when that shot's matched filter can start, and closes at the same point of the shot after the last.
The generator refuses the case unless the model tracks every shot of the window and the one after it with a placed, timely gate and six components.

At the end of the run the bench checks at the pins that the window is the peak load: the record of every shot in it is sent inside the window with six components, tracking, a placed gate that was not late, and the window of the next shot is captured, while ``FIT_CONTROL`` holds ten sweeps.
Since a shot's matched filter starts only after its own window is captured and its fit ends before its record is sent, each of these shots is filtered, fitted and sent inside the window.
The bench then prints the busy shares that the pins show, and fails on any miss or on a window of fewer than eight shots:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured at the pins as
   * - ``peak_fit_busy_pct``
     - the shot cycles (record word 16, the chip's own count from the start of peak search to the hand-over) of the window's shots, over its core cycles
   * - ``peak_capture_busy_pct``
     - digitizer cycles that carry a window word, over the window's digitizer cycles
   * - ``peak_drain_busy_pct``
     - digitizer cycles with ``out_valid`` high, over the window's digitizer cycles
   * - ``peak_core_idle_pct``
     - digitizer cycles from the last word of a shot's record to the end of the next shot's window, when the core holds no shot, over the window's digitizer cycles

The pins do not show the matched filter, the peak finder, each lane or the solver apart, and the bench may not reach inside the chip, because the same bench runs on the flat final netlist for sign-off's gate-level and power runs.
``peak_fit_busy_pct`` therefore covers the peak finder, both lanes and the solver together, and the matched filter's passes are shown only by the records that rest on them.
``+peak_first=N`` and ``+peak_shots=N`` move the window.
``+test=workload +peak_first=0``, which puts the window over the acquisition, fails with ``shot 0 is not tracked``.

``scripts/peak_window.sh`` (``make peak-window``) counts the units apart.
It builds the same bench on the RTL with Verilator, binds ``tb/wfp_busy_probe.sv`` into it, runs the ``workload`` run and counts, in every core cycle of the window, which unit is busy: the matched filter and the fit sequencer out of their idle states, each lane while a sample is in its pipeline, the solver while it solves, the framer while it writes, and the output port while ``out_valid`` is high.
It fails when the bench fails, when the filter, the sequencer, the framer or the output port runs other than one pass a shot, when the solver runs other than 60 times a shot, or when the two lanes are busy for different counts of cycles.
``make peak-window-bad`` moves the window to shot 0 and must fail.

.. list-table::
   :header-rows: 1

   * - Unit
     - Busy in the window
     - Passes
   * - matched filter
     - 4.48%
     - 20
   * - fit sequencer (peak search to hand-over)
     - 68.20%
     - 20
   * - fit lane 0 and fit lane 1
     - 41.09% each
     - 1,200 each
   * - solver
     - 19.00%
     - 1,200
   * - framer
     - 3.13%
     - 20
   * - output port (``out_valid``)
     - 3.04%
     - 20
   * - matched filter while the sequencer is busy
     - 0.00%
     -
   * - framer while the sequencer is busy (its hand-over state)
     - 0.96%
     -

These figures come from ``make peak-window`` on the RTL at ``69faa1d``, over 239,981 core cycles.

In sign-off's bench run on RTL at ``3beb03c`` the window is 515,181.3 ns to 2,515,181.3 ns, and the shares are 68.18% (fit engine), 5.12% (capture), 3.04% (drain) and 21.46% (core idle).
A shot takes about 9,400 of the 12,000 core cycles between two windows, from the end of its own window to the last word of its record, so at 10 kHz the matched filter of the next shot and the drain of a record never run while a fit is in work.
The units work on consecutive shots one after another within each shot period, and the window's average includes the idle part of each period, as every sustained 10 kHz load does.

Coverage
--------

Sign-off's coverage check counts the lines and branches of the RTL that the twelve bench runs reach, with the instances of a module counted as one.
Each change after RTL freeze was measured on its own: the fit control's registered decodes (commit ``fe3af78``) reached 99.2% of the lines (2,987 of 3,010) and 98.3% of the branches (1,278 of 1,300), with 30 of 30 mutants caught; the BIST register stage (commit ``03fb022``, bench of ``d235da1``) reached 2,912 of 2,935 lines and 1,243 of 1,265 branches, with 29 of 30 mutants caught.
On the merged RTL (both changes, commit ``edee8d9`` with the sign-off crossings of the next commit) the runs reach 99.2% of the lines and 98.3% of the branches (99.233% and 98.310%), the bench passes with ``shot_cycles`` 8,182 and ``dropped_shots`` 0, and the mutant check catches 29 of 30 mutants and 18 of 20 in control logic; the three survivors are the two below and the BIST address bit inverted at a macro pin, which the BIST cannot see, since it writes every address before reading it through the same pins (``signoff run signoff/wfp_chip.toml --only lock,design,bench,mutants,coverage -j 3``).
With the solver's registered selects and loads (commit ``b845d21``) the runs reach 3,000 of 3,023 lines (99.239%) and 1,288 of 1,310 branches (98.321%), as many unreached as before, and the mutant check catches 29 of 30 mutants and 18 of 20 in control logic, with the same three survivors (``signoff run signoff/wfp_chip.toml --only lock,design,bench,mutants,coverage -j 2``).
With the mended tracker and dig side (RTL of commit ``0a60472``) and the seventeen cases in twelve runs (bench of commit ``b999816``), the runs reach 3,034 of 3,053 lines (99.378%) and 1,300 of 1,320 branches (98.485%), as the sixteen runs of one case each did on the same RTL, and the mutant check catches 28 of 30 mutants and 19 of 20 in control logic, with the same draw and verdicts as those sixteen runs (``signoff run signoff/wfp_chip.toml --only design,bench,coverage -j 4``, then ``--only mutants -j 4``).
Its three survivors are the BIST address bit inverted at a macro pin, the gate timer's late flag taken from the cycle before detection, and the SPI reset synchronizer held released (section Mutants).
The RTL of commit ``309933c`` (unchanged until ``c94aa55``) gave 99.2% of the lines (2,925 of 2,948) and 98.3% of the branches (1,241 of 1,263), with the same 23 lines unreached.
Before the ``limits`` run and the last two shots of the ``fit`` run were added, the same check gave 98.7% of the lines and 97.1% of the branches.
Four exclusions in the sign-off configuration leave out code that no input reaches, each with its reason.
The branches that are still not reached are:

* the test-mode arms of the reset muxes in ``wfp_clocking`` and of the scan-out mux in ``wfp_pad_ring``, because the testbench runs only the ``func`` and ``mbist`` modes and leaves ``shift`` to the scan shift simulation of the netlist.
* the saturation of the tracker velocity at either end, which needs a ground that moves more than 2,048 samples between shots.
* six arithmetic corners of the solver: a quotient set to zero by a determinant that is not positive or by a zero numerator, a numerator of 12 bits or fewer, a quotient shift above 24 or below 0, a saturated quotient, and a step shift of 16 or more. In a search of about 5,000 model shots the reference model reached the first three only rarely, or with settings and windows unlike any case (``FILT_SHIFT`` 7, full-scale steps), and never reached the other three.
* the ``default`` arms of the tracker's step machine and of the matched filter's two state machines, which no input reaches, because the registers never hold an unused code.
* a cycle in the fit sequencer's ``LAUNCH`` state without a launch, which no input reaches, because the state is entered only with the lanes idle and no read starts before the launch.

The check runs in CI with the bench and the mutants (``make bench``).

Mutants
-------

Survivors of sign-off's mutant check are answered with bench cases.
Four mutants cannot change what is seen at the pins, and they stay survivors whenever they are drawn:

* The gate timer takes a fire's late flag from the cycle before its detection.
  This differs only when an issued delay or a configuration load reaches the dig side in exactly the cycle in which the fire is detected, an instant that the specification leaves open, because issued delays depend on the core's speed and the configuration arrives a few cycles after its write.
* Capture's background statistics also read raw bank 0 while they read bank 1.
  The extra read matters only while the matched filter reads bank 0, but a filter that starts at once ends its reads 596 core cycles after its window is taken, and the next window is complete at least 512 digitizer cycles (614 core cycles) later.
  A filter that has to wait for the back end waits only while the previous shot still holds the other raw bank, so the next window is dropped.
* Capture's primed flag loses its reset.
  The flag is written whenever a shot's statistics finish, in the cycle that makes the shot available, so its reset value is never read.
* One address bit is inverted between a BIST register stage and its macro's BIST address pins.
  The BIST writes every address before it reads it, through the same pins, so each read still returns what the BIST wrote there, and only the order in which the cells are visited changes (for bit 0 also the phase of the checkerboard in the array).
  Functional accesses use other pins, and functional traffic is not possible in ``mbist``.

Since the core registers drop an SPI request made while they wait in reset (commit ``fd20a3a``), the SPI reset synchronizer's second stage stuck at 1 survives as well.
With it ``rst_n`` no longer clears the SPI request toggle, but the core side acknowledges whatever toggle it finds when its synchronizer output turns valid, so a toggle that a reset leaves changed is dropped either way.
The same change made by hand fails the ``spi`` case on release 1.0's RTL (``THR_GAIN``, written while ``rst_n`` is low, reads back 0x0077), and the ``spi`` and ``late_core_clock`` cases pass with it on the mended RTL.
A reading of the RTL finds it visible only in a frame whose last edge comes within two ``spi_sclk`` edges after ``rst_n`` rises, whose outcome the interface specification does not give.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input that it must refuse
   * - floorplan and scan plan held against the placed database, the BIST stage of each bank that the flow fences (the raw banks) within 10 rows outside its halo on its pin side included
     - ``make check-floorplan``
     - ``make check-floorplan-bad``, in CI; ``make check-bist-stage-bad`` (the same bad case, whose ``raw_bank1`` stage reaches 540 um from its pins), in CI
   * - four-state simulation of the control outputs after reset, in each mode (Icarus), and in ``mbist`` the BIST's result at its end (``mbist_done`` high, ``mbist_fail`` low)
     - ``make xcheck`` on RTL in CI; ``make xcheck-netlist`` on the final netlist, in ``func`` and ``mbist`` only, since in ``shift`` every output register of a stitched netlist carries chain data, with a run-time copy of the kit's cell models whose flip-flops and latches switch ``Q`` 50 ps after their event (section Four-state check on the final netlist)
     - ``make xcheck-bad``, in CI: the ``dig_gate`` register without its reset (each mode must fail on an unknown ``dig_gate``), and bit 0 of each macro's BIST read word held at 1 (``mbist`` must end with ``mbist_fail`` at 1 and no output unknown, ``func`` must pass)
   * - core clock insertion delay and skew at the slow corner, with sign-off's wires
     - ``make check-clock-tree`` after sign-off; ``make check-clock-tree-extracted`` without it
     - ``make check-clock-tree-bad`` (its three cases and a missing SPEF), in CI
   * - electromigration at 1.25 times the workload's power
     - ``make check-em``, after sign-off's IR check
     - ``make check-em-bad``, in CI
   * - core utilization
     - ``make check-utilization``
     - ``make check-utilization-bad``, in CI
   * - scan chain lengths and ends
     - ``make check-scan``
     - ``make check-scan-bad``, in CI
   * - no signal wire above Metal5, and port pins above it only on bond pads
     - ``make check-signal-layers``
     - ``make check-signal-layers-bad``, in CI
   * - every core supply pad joined to its own core ring by a link of the ring's width
     - ``make check-supply-links``, on the final database or, with ``SUPPLY_LINKS_ODB``, the floorplan's
     - ``make check-supply-links-bad`` (r19's final database through ``SUPPLY_LINKS_BAD_ODB``, or the facts written from it), in CI
   * - power by unit, static drop and electromigration at 1.25 times the peak-load power, drop maps, supply pad currents
     - ``make power-report SIGNOFF_OUT=...``, after sign-off's power and IR checks
     - ``make power-report-bad``, in CI
   * - shift simulation through every chain (Verilator)
     - ``make scan-shift``
     - ``make scan-shift-bad``, on the final netlist
   * - every scan enable at 0 under the ``func`` and ``mbist`` case analysis
     - ``make check-scan-enable-placed`` in CI; ``make check-scan-enable`` on the final database
     - ``make check-scan-enable-bad`` (the ``shift`` SDC), in CI
   * - each unit's busy share in the peak-load window, from inside the RTL (Verilator)
     - ``make peak-window``
     - ``make peak-window-bad`` (the window over the acquisition)
   * - fill out of the pad ring, the seal ring and the SRAMs, and at its distance from signal wires
     - ``make check-fill``
     - ``make check-fill-bad``, in CI
   * - the dig pipeline reset held in ``mbist`` (SymbiYosys, k-induction)
     - ``make formal``, task ``proof``, in CI
     - task ``bad`` (``mbist_en`` at 0), in CI
   * - where the worst setup paths run, and the routed nets through each passage of the SRAM strips (figures, no limit)
     - ``make flight-lines``
     - ``make flight-lines-bad`` (a missing database, a report with no path, a cut report, an SDC that the timer refuses, a drawing with no path), on the routed database
   * - every net's extracted resistors join all of its pins (a net in two unjoined halves reads as partial parasitics at sign-off)
     - ``make check-split-nets``, on sign-off's slow-corner SPEF; the ECO stage runs the same script on its own extraction and routes each listed net again
     - ``make check-split-nets-bad`` (a written SPEF with one net in two halves, and a missing file), in CI
   * - every hand-off view read back
     - ``make check-views``, after ``make views``
     - ``make check-views-bad`` (the cases below, and a fast view with the slow corner's clock-to-output delays), in CI
   * - setup and hold in every mode with the PDK's standard-cell view beside the platform's copy that sign-off reads (figures, no limit)
     - ``make timing-kit-view SIGNOFF_OUT=...``, after sign-off's timing
     - ``make timing-kit-view-bad`` (a sign-off folder without parasitics, a session on a missing SPEF, a path report cut short, a mode SDC without its common file)
   * - the timing repair's ``rebuffer`` cells in the final netlist, the chains that they form, and their stages on sign-off's reported setup paths at the slow corner in each mode (figures, no limit)
     - ``make rebuffer-chains``, after sign-off's timing
     - ``make rebuffer-chains-bad`` (a small netlist whose chain of three must be counted, a netlist statement that the count does not parse, a path report cut short before its slack), in CI
   * - the registers whose setup the ``mbist`` SDC leaves out held cleared by the dig pipeline reset (section Mode constraints)
     - ``make check-mbist-held`` on the final database; ``make check-mbist-held-placed`` on the placed one, in CI
     - ``make check-mbist-held-bad`` (the ``shift`` SDC, where ``test_mode`` selects ``rst_n``), in CI

``make signoff`` runs all of them but the flight lines and the figures of ``make timing-kit-view`` after the sign-off command; the figures of each run are in its record under ``runs/``.

Four-state check on the final netlist
-------------------------------------

The check asks only whether an output is ever unknown, and on the final netlists it passes in ``func`` and ``mbist``; but its ``mbist`` run has ended with ``mbist_fail`` at 1 since r11 (0 on r16 and r19), while sign-off's gate-level BIST passes the same netlists and the RTL run in the same bench ends at 0.
A probe outside the repository, on r30's final netlist (r31's is the same file) in the check's own bench with a monitor on each macro's compare (Icarus 13, the kit's models; its copies of the models are not committed), showed the cause:

* The kit's flip-flop models switch ``Q`` with no delay, and without delays the order of events at one clock edge follows the number of cells on each path. At five macros (raw 0, filt 1, model 0, model 1, frame 1) a BIST enable from the register stage beside the macro reaches the macro's pin through fewer cells than the macro's clock does from the ``core_clk`` pad (``model_bank0``: ``B_BIST_MEN`` behind one ``sg13g2_dlygate4sd3_1``, its address and data behind two), so the SRAM model samples the enable of the next cycle with the address and data of this one.
* It then reads words that were never written (the compare flags of four macros unknown from 4,441 ns, element 1 at address 0) and loses writes (``model_bank0`` port A at 4,429 ns took enable 0 for a write of all ones); from 12,974 ns (element 2) reads return zeros where ones were written, and the fail flags of those five macros are set. The three other macros race nowhere, and the RTL run races nowhere.
* The same run with only the kit's flip-flop models changed to give ``Q`` a delay of 50 ps had no such race, no mismatching compare and ``mbist_fail`` at 0.

So ``mbist_fail`` in the four-state run was a fault of the zero-delay simulation, not of the netlist's logic, and up to release 1.0 (r31) the check's ``mbist_fail`` value was no result.

Since then the netlist run gives ``Q`` that delay itself: ``scripts/xcheck.sh --netlist`` writes a copy of the kit's cell models into its build folder in which ``Q`` and ``Q_N`` of each of the 14 flip-flop and latch models switch 50 ps after their event (21 outputs; the script refuses to run if the kit's file gives another count), and the bench's ``mbist`` run fails unless the BIST ends with ``mbist_done`` high and ``mbist_fail`` low, in the RTL run too.
``--no-q-delay`` reads the kit's file unchanged.
On r32's clock-tree netlist (written from ``4_cts.odb``, the same file as r29's and r31's), the check passed in ``func`` and ``mbist`` with ``mbist_fail`` at 0, and with ``--no-q-delay`` its ``mbist`` run failed on ``mbist_fail`` at 1 with no output unknown; a netlist written at placement (``3_1_place_gp_skip_io.odb``) came out unknown on every output from the release of reset with and without the delay, and was not looked at further, since the check reads the final netlist.
On r33's final netlist, which is release 1.0's final netlist byte for byte (r31's), the check passed in ``func`` and ``mbist`` with ``mbist_fail`` at 0, and with ``--no-q-delay`` its ``mbist`` run failed on ``mbist_fail`` at 1 with no output unknown (run record r33).
The RTL's bad case ``read_bit0_stuck_at_one`` (bit 0 of each macro's BIST read word held at 1) shows that the ``mbist`` run fails on a real BIST failure while no output is unknown.

Layout checks
-------------

Seven scripts measure the layout targets that the sign-off command does not judge.
Each prints its figures and one PASS or FAIL line, and exits with 1 on a miss or when an input is missing, empty or cannot be parsed.
Each has a case under ``tests/cases`` on which it must fail: ``em_bad`` (a TopMetal1 strap and a TopVia2 array over the limit), ``clock_tree_bad`` (one late flop, a sink list without sinks, and an unparsed line), ``utilization_bad`` (the placed cells and macros in a core of 1,610 um), ``signal_layers_bad`` (a net on TopMetal1 and a port pin away from its bond pad) and ``supply_links_bad`` (the twelve supply pads of r19's final database).

``scripts/check_em.py`` reads the current files that the sign-off run's IR check writes for each supply net (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, in amperes) together with the routed database, under ``openroad -python``.
The current files give no widths, so each segment is held to the narrowest metal across it, found from the supply wires, via metal, block pins and instance pins of the database, measured across the segment as the solver does.
A wire's limit is the technology LEF's DC current density in mA per um of that width.
The solver's connections through each via are summed and shared evenly by its cuts, and each cut is held to the LEF value in mA per cut, as the kit's process specification lists it.
The currents are scaled by 1.25, and every segment and via must stay below 70% of its limit.
Peak and RMS currents are not judged, and the metal of pads and macros is seen only as far as their pin shapes.

``scripts/power_report.py`` (``make power-report``) reads the same sign-off output (``report.json``, ``power/instances.tsv`` and the current and voltage files of ``ir/``) and the routed database, under ``openroad -python``, and writes ``report.txt``, ``VDD_drop.png`` and ``VSS_drop.png`` into ``POWER_OUT`` (default ``build/own/power``).

* Power by unit: each instance of sign-off's power table goes to the unit of its name.
  A cell without one (logic that synthesis flattened, repair buffers) goes to the unit of the nearest named instance that it drives, found backwards from the named ones.
  The clock network is every cell that drives a clock net and each dummy load of the tree builder, and the macros and the pads stand apart.
  Each row has its internal, switching and leakage power, and the kinds are set beside sign-off's own figures.
  The table must add up to sign-off's total within 0.1%.
* Static IR drop: the drop of each rail in sign-off's voltage file, scaled by 1.25, against 2% of the supply (24 mV).
  It is scaled, not solved again, because the grid is a linear resistive network fed by fixed currents.
  Each map has one pixel for 10 um, north up, coloured from 0 (blue) to the 24 mV limit (red) by the scaled drop, with the feeding bond pads in white and the scale in the strip below.
  Macros and empty areas are grey, since the file holds only cell and macro pins.
* Electromigration: the worst segment of every metal layer and the worst via of every cut layer at 1.25 times, by the rules of ``scripts/check_em.py``, whose functions it calls.
* Supply pads: the current of each of the twelve core supply pads is the current through the segments of the current file that leave its bond pad, where sign-off feeds the rail.
  The six currents of a rail must add up to the current that the cells and macros draw, within 1%.
  The kit states no current rating for ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss`` (their Liberty cells hold supply pins and zero leakage, the LEF pin shapes only, and the I/O library's documents no supply current), so the pad currents are reported and not judged.

The script exits with 2 when an input is missing or a line cannot be parsed, and with 1 on a miss.
``tests/cases/power_report_bad`` holds a small sign-off output whose power table has a letter in a number.

``scripts/check_clock_tree.tcl`` runs in OpenROAD on the final database with the slow standard-cell, I/O pad and SRAM views that sign-off reads (the flow platform's copy of the standard-cell view, revision 0.1.3; until r19 the check read the kit's revision 0.1.4).
It reads the ``func`` mode SDC, whose case analysis holds ``test_mode``, ``scan_en`` and ``mbist_en`` at 0, then removes the SDC's derates and propagates the clocks.
The wires are sign-off's own slow-corner parasitics, ``parasitics/slow_1p08V_125C.spef`` in the sign-off run's folder.
Sign-off extracts its copy of the final database with the kit's rules and writes the extracted values with a capacitance unit of 1.12 pF, so every capacitance counts 1.12 times its extracted value and every resistance as extracted.
The check fails when that file is missing, when sign-off's copy of the database differs from the one checked, or when a ``core_clk`` net that drives a load has no wires in the SPEF.
Where no sign-off run is at hand, ``make check-clock-tree-extracted`` extracts the final database with the flow's ``extract_corners``, which scales the capacitance by the same factor, and reads its slow file.
On r19's final database the two sources gave the same arrivals to within 0.01 ps.

The sinks are every flop clock pin and every ``A_CLK`` and ``B_CLK`` pin of an SRAM macro that ``core_clk`` reaches, 8,432 flops and ten macro pins on r19.
A latch that ``core_clk`` reaches fails the check, because its arrival would need another rule.
``scripts/check_clock_tree.py`` holds the latest arrival from the ``core_clk`` pad to 3.5 ns and the spread of all sinks to 0.6 ns.
It prints the SPEF with its units, the corner of the cell views, both figures over all sinks and over the flops alone, and the ten earliest and ten latest sinks of each.
It fails on a missing or empty sink list, an unparsed line, cell views other than one slow corner, a count of SRAM clock pins other than ten, and arrivals that are all equal, which mean ideal clocks.
The value ``placement`` for ``SPEF`` selects placement estimates, for a database before routing, and the output says so.
The fast corner and the other clocks and modes are not judged.
Only rising-edge late arrivals are compared, without OCV, so the skew leaves out the early and late derates that sign-off's timing applies.
The SPEF is tied to the database only by the byte-for-byte match of sign-off's copy, and its wire values are not compared with the routes.

.. list-table:: Core clock on r19's final database, slow corner, no derates
   :header-rows: 1

   * - Wires
     - Insertion, all sinks
     - Skew, all sinks
     - Insertion, flops
     - Skew, flops
   * - nominal extraction (``6_final.spef``)
     - 3.099 ns
     - 0.694 ns
     - 3.099 ns
     - 0.694 ns
   * - sign-off's slow corner, capacitance times 1.12
     - 3.192 ns
     - 0.719 ns
     - 3.192 ns
     - 0.719 ns

Both fail the 0.6 ns skew limit.
With sign-off's wires the earliest sink is the BIST read register ``u_mbist.model1_q[16]`` behind the capture clock gate (2.473 ns), and the next flops follow from 2.622 ns.
The ten SRAM clock pins lie between 2.497 ns (``model_bank1`` port A) and 2.623 ns (``frame_bank0`` port A), 0.28 ns ahead of the flops' median, as the tree stage then joined them two stages above the leaf; since ``180b649`` they join one stage above it (Utreran-WFP specification, Budgets), and on r21 they lay between 2.619 and 2.805 ns.
The two latest sinks are framer flops behind the ECO stage's far-sink buffer ``clock_sink_15``, at 3.192 ns.
The next ones, on the tree's own leaves, arrive at 3.152 ns.
The scaled wires add 65 to 96 ps to each sink's arrival.

On r21's database before its ECO, with the flow's extraction scaled as sign-off scales it (``make check-clock-tree-extracted``), insertion is 3.178 ns and the skew over every sink 0.689 ns (FAIL): the earliest sinks are four BIST read registers behind the capture gate (2.490 to 2.560 ns) and the latest ordinary leaves of the gate tracker; the other sinks lie within 0.571 ns (run record r21).

``scripts/check_signal_layers.py`` decodes the wires and special wires of every signal net in the routed database and fails on any shape above Metal5, and on a port pin above Metal5 that does not lie inside a bond pad.
It stands in for the sign-off command's top-layer item, which counts the signal ports' TopMetal2 pins on the bond pads as routing (``signoff/pending``).

``scripts/check_supply_links.py`` holds each of the six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss`` pads to a link from the pad to the side of its own core ring on its edge.
It reads the net's special wires and vias between the pad and the far edge of that ring side, across the pad's width, and keeps those at least as wide as the ring along the edge (10 um).
A link is a chain of them, each overlapping the next on a shared layer, that starts on one of the pad's own pin shapes and overlaps the ring side on the ring's layer.
A pad without one fails, with the distance by which its longest chain stops short of the ring.
The check is geometric: it does not count the cuts of a via array, and it sees the pad cell only as far as its pin shapes.
On r19's final database all twelve pads fail: no VDD wire of the ring's width leaves a VDD pad, and every VSS link stops 15.00 um short of the VSS ring.
On the power grid of the run record pdn (r19's floorplan with the links of ``flow/pdn.tcl``) all twelve pass.

``scripts/check_fill.py`` runs in KLayout on the final GDS and the final DEF.
It fails when a fill layer is empty, when a fill shape is not one of its pattern's boxes, when fill lies within 4.9 um of the seal ring or touches a pad-ring cell or an SRAM outline, when Activ or GatPoly fill touches a standard cell, when Metal1 fill comes within 1 um of a standard cell, and when metal fill comes closer to a signal wire of its own layer than the floorplan's distance (0.42 um on Metal2 and Metal3, 1.0 um on Metal1, Metal4 and Metal5, 3.0 um on TopMetal1 and TopMetal2).
It reads the signal wires from the DEF's regular nets, as the fill script does, and tells the cells apart by the same kit layers, so a wire or cell that both misread is missed by both.
``tests/cases/fill_bad`` holds a 300 um chip (``layout.py`` draws it with a pad cell, a bond pad, an SRAM, a row of standard cells and the wires of ``routes.def``); ``make check-fill-bad`` fills it with ``flow/fill.py``, which must pass, then adds a Metal2 box inside the pad cell, a Metal3 box 0.3 um from a signal wire and an Activ square over the row, which must fail with one line for each.
Density is not judged here, since the kit's deck in sign-off's DRC judges it.

``make fill-coupling`` is a measurement, not a check: it writes the bound of the capacitance that fill adds to the nets of the setup paths within 0.5 ns of failing (``CRITICAL_SLACK_NS``; the failing paths alone until r25s, which had none; see the plan's fill section) and fails only when it cannot run.

``scripts/check_utilization.py`` sums the standard cells by group (logic, buffers, clock tree, antenna, taps and fill, from the masters and the tree builder's instance names) and the macros, and divides the cells other than fill and decap, plus the macros, by the core box.
The limit is 70% unless ``--max`` gives another, and local placement density is not judged.

Mode constraints
----------------

Two facts that the mode SDCs rest on have checks of their own.

``formal/mbist_hold.sby`` proves with SymbiYosys (smtbmc, Yices, depth 16, multiclock) that ``wfp_clocking`` holds ``dig_pipe_rst_n`` at 0 at every step from the first reset on when ``test_mode`` is 0 and ``mbist_en`` is 1, whatever ``rst_n``, the soft resets and the clocks other than ``core_clk`` do; ``core_clk`` is assumed to run, and the clock mux cell has a behavioural model in the same folder.
The ``mbist`` SDC rests on it where it leaves out the setup of the bus into its input registers and of the output and gate pads, which that reset holds; their hold stays timed.
The task ``bad`` ties ``mbist_en`` to 0, where the pipeline leaves reset, and must fail.
The proof covers the reset net only, and the bench's ``mbist`` run asserts ``out_valid`` and ``dig_gate`` low at every core cycle.
``scripts/check_mbist_held.tcl`` checks the rest on a database: with the output of ``u_clocking``'s ``dig_pipe_release`` register held at 0, as the proof shows it is in ``mbist`` (with ``test_mode`` at 0, ``dig_pipe_rst_n`` is that register), and the ``mbist`` SDC's case analysis, every bus input register (``u_capture.raw0_a_din*``) and every register that reaches ``out_data``, ``out_valid`` or ``dig_gate`` must be a flip-flop that its ``RESET_B`` clears, with that pin at a constant 0 in the timer's constant propagation.
It finds the registers behind the ports by tracing the netlist back through every combinational and pad cell to the flip-flops, latches, macros and input ports that reach them, following no input that is constant and no arc that the constants disable outright (``report_disabled_edges``; arcs disabled only under a condition are followed, which can only add registers to judge); an input port, a macro or a latch reached, or a register not held, fails.
It is structural, on the netlist, and relies on the proof for the register that it holds at 0; it does not prove that the netlist is the RTL (sign-off's ``equiv`` does that).
On the placed database in CI (``make check-mbist-held-placed``) and on the final one (``make check-mbist-held``) it must pass under the ``mbist`` SDC (16 bus input registers and 18 registers behind the ports, r34); under the ``shift`` SDC, where ``test_mode`` selects ``rst_n`` for that reset, it must fail on all 16 input registers and on the registers behind the ports (``make check-mbist-held-bad``, in CI).

``scripts/check_scan_enable.tcl`` reads a database with the slow views and a mode SDC and fails unless every ``SCE`` pin has the logic value ``EXPECT`` under the SDC's case analysis, or when no ``SCE`` pin is found.
The ``func`` and ``mbist`` SDCs rest on it where they bound the bus into the chain heads' scan inputs by the 40 ns scan period; it fails under the ``shift`` SDC, where ``scan_en`` is 1.

Scan chains
-----------

``python3 scripts/check_scan.py NETLIST`` reads a flat gate-level netlist of ``wfp_chip`` and follows each chain back from the ``A`` pin of ``u_pad_ring.scan_out_driver_<i>`` through ``SCD`` and ``Q``, across any buffers and inverters on a link, to the ``p2c`` net of the ``dig_data[i]`` input pad.
It fails unless there are exactly eight chains, every scan flop lies on exactly one of them, the longest is at most 1.10 times the shortest, every ``SCE`` pin is driven from the ``scan_en`` pad through buffers, and no chain ends on a synchronizer first stage (``*sync_stage1*``).
It also fails on a netlist that it cannot read, a missing pad or chain end, and any other cell on a link.
It prints each chain's length and inversion parity, and ``--json FILE`` writes them for the shift simulation.
On the placed netlist it takes about five seconds.

``scripts/scan_shift.sh NETLIST`` compiles the netlist with the kit's cell, pad and SRAM models in Verilator and runs ``tb/scan_shift_tb.sv`` with ``test_mode`` and ``scan_en`` high after one ``rst_n`` pulse.
Each ``dig_data[i]`` carries its own pseudo-random stream for three times the longest chain of ``core_clk`` cycles (40 ns), and each ``out_data[i]`` must return that stream, with the chain's parity, one chain length later, so at least two chain lengths of bits pass through every flop.
Because Verilator ignores specify blocks, a copy of the cell models in the build directory ties each ``delayed_`` net to its pin, and the pad pin of the input and output pads is given its direction.
Verilator keeps flops behind clock-tree buffers in step with zero-delay models, whereas Icarus loses bits there.
A run takes about five minutes, most of it compilation, and it fails on a wrong bit, a compile error or a time-out.

``tests/cases/scan_bad/`` holds two small netlists that the chain check must refuse, one with a chain too long and one with a chain that ends on a synchronizer first stage.
``scripts/scan_shift.sh --bad NETLIST`` simulates a copy in which the middle flop of chain 3 takes its scan data from the middle flop of chain 5, and it must fail.

Neither check covers capture through the ``D`` pins, the ``func`` and ``mbist`` modes, or delays on the shift path, whose hold and setup are left to sign-off's timing of the ``shift`` mode.

Hand-off views
--------------

``scripts/check_views.py`` reads each view that ``make views`` writes with a tool that uses it and fails on one that is missing, empty or unreadable.
KLayout reads the GDS (one top cell, the seal ring layer and fill on every metal), OpenROAD the LEF (every pin on TopMetal2 only, one shape on each of the 67 bond pads) and the DEF, each in a session of its own, since its reader stops the process on a broken file.
Yosys reads both netlists (eight macros, no physical-only cell in the plain one, fill and 67 bond pads in the other).
Each SPEF must hold its header and as many ``*END`` as ``*D_NET`` lines, and the three corners the same nets, with the slow and fast capacitance within 0.5% of 1.12 and 0.88 times the typical.
Each Liberty file is parsed, read by OpenSTA without a warning, at its corner's voltage, with setup and hold arcs on ``dig_data``, ``spi_mosi`` and ``spi_cs_n`` and clock-to-output arcs on ``out_data``, ``out_valid``, ``dig_gate``, ``out_clk`` and ``spi_miso``, and every clock-to-output arc's delay at the least load must fall from slow to typical to fast, since a view written in a timing session with several corners loaded takes another corner's delays (the fast view the slow corner's clock-to-output, which would hide hold misses on the board); ``flow/views_liberty.tcl`` writes each corner's view in a session of its own for that reason.
OpenSTA reads each mode SDC on the plain netlist, with the files that it sources beside it, and must report at least one clock and no warning.
The GDS, LEF and DEF must agree on the die size, and the DEF and the physical netlist on the instance count.
Beyond these counts the views are not compared with each other, and the delays in the Liberty files are not checked against a timing run.
``tests/cases/views_bad/`` holds a LEF, a netlist, a SPEF and a typical Liberty cut short, an empty DEF and a fast Liberty at the slow corner's voltage, with the GDS missing, and the check must name each.
``tests/cases/views_corners/make_liberty.py`` writes three readable Liberty views, once in order and once with the fast view carrying the slow corner's clock-to-output delays under the fast corner's header; the check must pass the order of the first (20 arcs) and fail that of the second on all 20 arcs, with each file read.

Standard-cell views
-------------------

The flow and sign-off read the flow platform's copy of the standard-cell Liberty, revision 0.1.3, and the PDK's own view is revision 0.1.4.
``scripts/timing_kit_view.py`` (``make timing-kit-view SIGNOFF_OUT=...``) times the final database with each view and prints the two sets of figures side by side.
No limit is judged on them.
Each session of ``scripts/timing_kit_view.tcl`` reads one view at one corner, with the platform's pad views and the PDK's SRAM views, then the database, one mode SDC and sign-off's own parasitics of that corner (``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` in the sign-off run's folder, capacitance times 1.12 and 0.88 in the SPEF's unit).
The mode SDC sources the common, port and crossing files beside it, which hold the 5% derates and the clock uncertainty.
Only one corner is loaded in a session, because a generated clock's latency mixes the corners when several are loaded.
As in sign-off, every clock is propagated, the analysis is on-chip variation, and recovery, removal and clock-gating checks are on.
Setup is timed at the slow corner and hold at the slow and fast corners, in ``func``, ``mbist`` and ``shift``, in twelve sessions (6 minutes on two threads and 1.3 GB on r19).
For each mode, corner and side the script prints WNS, TNS and the count of endpoints with negative slack over every check of that side (setup, recovery and output setup, or hold, removal and output hold) and the worst five endpoints.
It holds the 0.1.3 figures to sign-off's ``report.json`` item by item (worst slack, failing endpoints, their sum and the endpoint count) and fails when one differs.
The worst setup path in ``func`` at the slow corner and the worst hold path in ``func`` at the fast corner with the 0.1.4 view are timed again through the same pins on the same edges with the 0.1.3 view.
For each stage ``stages.txt`` gives the input slew, the load and the delay in both views, sums the change by cell type, and lists what the two Liberty files hold for each cell type.

The script fails on a missing input (database, SPEF, sign-off's copy of the database, report, Liberty or SDC), on a database that differs from the one sign-off extracted, and on a SPEF whose capacitance unit is not sign-off's scale for its corner.
It also fails on an SDC that the timer refuses or that draws a warning while it is read, a net with loads but no wires in the SPEF, an unparsed line of a session or of a path report, a session that ends without its figures, and a retimed path that is not the same path.
``make timing-kit-view-bad`` gives it a sign-off folder without parasitics (``tests/cases/kit_view_bad``), a session on a missing SPEF, a session output whose path report has a line cut short (``session_cut.txt``), and a ``func`` SDC whose common file is not beside it, and each must fail with its own line.

On r31's final database (``runs/r31_release/kit_view``, line for line r30's) the 0.1.4 view reads setup -0.039 ns at the slow corner in ``func`` and ``mbist`` (2 endpoints in ``gen_lane[0]``, -0.045 ns in all) against +0.275 and +0.202 ns with 0.1.3, ``shift`` +19.786 ns, and hold +0.081 ns at the slow and +0.006 ns at the fast corner against +0.132 and +0.030 ns; the 0.1.3 figures matched sign-off's report item by item.
On r29's final database (``runs/r29_closure/kit_view``) the 0.1.4 view read setup -0.090 ns at the slow corner in ``func`` and ``mbist`` (6 endpoints, -0.374 ns in all) against +0.125 ns with 0.1.3, ``shift`` +19.786 ns, and hold +0.180 ns at the slow and +0.020 ns at the fast corner against +0.218 and +0.043 ns; the 0.1.3 figures matched sign-off's report item by item.
The table below is r19's.

.. list-table:: Run r19, sign-off's parasitics; WNS and TNS in ns, failing endpoints (``runs/r19_eco/kit_view``)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - 0.1.3 WNS / TNS / endpoints
     - 0.1.4 WNS / TNS / endpoints
   * - ``func``
     - slow
     - setup
     - -1.622 / -68.348 / 300
     - -1.751 / -181.058 / 587
   * - ``func``
     - slow
     - hold
     - 0.173 / 0 / 0
     - 0.116 / 0 / 0
   * - ``func``
     - fast
     - hold
     - 0.016 / 0 / 0
     - -0.016 / -0.044 / 6
   * - ``mbist``
     - slow
     - setup
     - -1.622 / -68.521 / 301
     - -1.751 / -181.297 / 589
   * - ``mbist``
     - slow
     - hold
     - 0.173 / 0 / 0
     - 0.116 / 0 / 0
   * - ``mbist``
     - fast
     - hold
     - 0.016 / 0 / 0
     - -0.016 / -0.044 / 6
   * - ``shift``
     - slow
     - setup
     - 18.481 / 0 / 0
     - 18.397 / 0 / 0
   * - ``shift``
     - slow
     - hold
     - 0.173 / 0 / 0
     - 0.116 / 0 / 0
   * - ``shift``
     - fast
     - hold
     - 0.016 / 0 / 0
     - -0.016 / -0.044 / 6

On r19 every 0.1.3 figure matches sign-off's report, so the sessions time the design as sign-off does.
With the 0.1.4 view setup fails at 587 endpoints in ``func``, and hold at the fast corner fails at six endpoints in every mode, the worst five being two BIST pattern registers, an SRAM data input of ``filt_bank0`` and two scan inputs in the tracker.
Ten of the 74 cells with delay tables have other delay or slew table entries in 0.1.4, by at most 0.68% at the slow corner.
The change that matters is the input pin capacitance: 0.1.3 gives each pin one value, and 0.1.4 a range around it whose upper end lies 11.7% above that value on average and whose lower end lies 10.0% below it (slow corner).
The timer takes the upper end for late delays and the lower end for early ones, so every late stage drives a heavier load and every early stage a lighter one.
On the worst setup path (``u_fit_control.reading`` to ``state[2]``, -1.622 to -1.751 ns) the data path grows by 0.109 ns over 16 stages, most in ``sg13g2_nand2_1`` (0.031 ns over four stages), ``sg13g2_buf_1`` and ``sg13g2_inv_1``.
The ``sg13g2_buf_16`` clock buffers add 0.020 ns to the late launch clock and take 0.022 ns from the early capture clock, and clock reconvergence pessimism gives back 0.039 ns of that spread on the common part of the tree.
On the worst hold path at the fast corner (``u_mbist.frame1_q[18]`` to ``pattern[0]``, +0.023 to -0.016 ns) the early launch clock is 0.025 ns faster and the late capture clock 0.022 ns slower.

Weaknesses: r19's database was repaired against the 0.1.3 view, so the figures show how far it lies from closing with 0.1.4, not what a flow run with 0.1.4 would reach.
Only the two worst paths are taken apart, and a stage's change mixes its own tables, its load and the slew from the stage before, which the script prints side by side but does not separate.
The Liberty comparison covers the numbers of the delay and slew tables in file order and the input capacitance, not timing arcs that 0.1.4 adds or renames with the same tables, nor the power tables.
Setup at the fast corner and the typical corner are not timed.
Sign-off reads its own copy of the platform's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` views, whose capacitance limit it writes as a number; the script reads the PDK's file, which was the same as that copy byte for byte on r19 (compared once by hand, not by the script).
