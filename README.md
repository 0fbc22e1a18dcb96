# Utreran-WFP

Utreran-WFP is the waveform processor of a spaceborne full-waveform laser altimeter.
It takes 1,024-sample windows from an external digitizer, filters each return against that shot's own transmit pulse, fits up to six Gaussian components, tracks the ground to place the next range gate, and sends a record of every shot over a 16-bit port.
It is a standalone chip on IHP SG13G2: 67 pads, eight SRAM macros and about 87,000 logic cells on a die of 2,701 um by 2,701 um (7.30 mm2), with a 120 MHz core clock, laid out flat as `wfp_chip`.

![routed wfp_chip, r37](runs/r36_clock/r37_final.png)

## Status

**The RTL on `main` holds five mends made after release 1.0** (merges `e440a9c` and `c6e6ec0`, their cases merged at `e62a484`): the dig side loads `CONTROL.enable`, `CONTROL.track`, `GATE_DELAY` and `DIG_LATENCY` when it leaves reset, so that a configuration written before `dig_clk` runs is not lost; a `laser_fire` pulse that is already high when the dig side leaves reset is no fire; the tracker's measurement passes its remainder unsigned, so gate delays up to 65,535 give the right range; the search returns to delay 0 in hops of `FIRE_PERIOD` - 544 after each ascent, so that no gate of a pass is suppressed and one pass covers every range of the fire interval (specification, section Range-gate tracker); and an SPI request made while the core registers wait in reset is dropped.
Each mend has a bench case that fails on release 1.0's RTL and passes on the mended RTL, and the bench keeps twelve runs by playing the new cases as second cases of existing runs (verification notes, section Testbench).

**r35 laid the mended RTL out again** from an empty build folder (a clean worktree of `c6e6ec0`, `make final views` on eight threads, 4 h 7 min; [run record r35](runs/r35_mends.rst)); its sign-off failed `structure` on one buffer that the ECO stage had left unconnected, and its clock skew, 0.714 ns between two BIST register stages, missed the 0.6 ns target.
**r36 and r37 took r35's routed chip on** ([run record r36 and r37](runs/r36_clock.rst)): r36 ran the ECO stage again with the removal of such cells (`8803fca`) and a first round that balances the clock gates on the extracted wires (`4941584`), and r37 ran on r36's ECO result the fanout stage (`cd790ee`), which mends the drivers that the ECO's last round leaves over Liberty's fanout limit of 8 (r36: one driver at 9 loads).
**Sign-off r37 is SIGNOFF OPEN with no item open but the two pending rows**: 26 checks passed, among them `structure`, setup, hold, slew, capacitance and fanout in every mode and corner, DRC with density, LVS, antenna, IR, power, equivalence, the gate-level bench and BIST; `routing` is open only on its `top_layer` item, the pending `tool:` row, and `size` on the missed size target.
Every own check passed on r37, the clock tree among them (insertion 2.970 ns, skew 0.471 ns over every `core_clk` sink on sign-off's slow-corner wires, where r35 read 0.714 ns), and every bad input failed as it must.
Only SIGNOFF PASS is signed off, so the mended chip is not signed off by the command's verdict.
The figures below are r37's, from `cd790ee`; `main` differs from it in the flow only by a comment of the fanout stage (`7dc3f8d`), which changes that stage's key, so `make final` on `main` redoes the fanout stage and the last stage with the same steps.

**Release 1.0 is commit `effc42a`**, tagged `v1.0` where the repository keeps its tags ([release notes](doc/release_notes.rst)).
Its release run, r31, was one `make signoff SIGNOFF_ARGS="-j 8 --record"` on eight threads in a clean clone of `effc42a` with an empty build folder, with nothing run by hand, 5 h 25 min from synthesis to the last own check ([run record r31](runs/r31_release.rst)).

**Sign-off r31 is SIGNOFF OPEN with no item open but the pending `tool:` row**: 27 checks passed, among them setup, hold, slew, capacitance and fanout in every mode and corner, DRC with density, LVS, antenna, parasitics, clocks, IR drop, power, equivalence, the gate-level bench and BIST; `routing` is open only on its `top_layer` item, which counts the 49 signal ports' TopMetal2 pins on their bond pads as nets above Metal5, a fault of the tool for a pad-ring chip, tried again with signoff 1.6d on r31, on r32's global-route database, with no signal wire in it, and on r34's final database, with the same 49 (`signoff/pending`; `scripts/check_signal_layers.py` stands in and passes on r31 and r34).
Only SIGNOFF PASS is signed off, so the chip is not signed off by the command's verdict.
The locked limits now plan 32,000 cells, so sign-off's `size` check allows 48,000 and fails on the same 86,765 cells, a missed target listed in `signoff/pending` with its cause (specification, section Size and lane count); r31 ran under an earlier copy of the limits that allowed twice as many.
Every own check passed in r31's command, the fill-coupling measurement among them (it bounds the fill's coupling on the critical nets at 26.53% of one net's capacitance), and every bad input failed as it must.
The table gives r37's figures for the mended RTL; release 1.0's are in its release notes and r31's record.
Runs r32, r33 and r34 rebuilt release 1.0's layout from an empty build folder and judged it again, with the same databases and the same verdict as r31 ([runs table](runs/runs.rst)).

**RTL freeze** was declared at the RTL of commit `a20ea96` (first full sign-off run, r11).
Three changes after freeze, each for a miss of a layout run, are in the RTL now, none of them moving a cycle but the second: the fit control's decodes come from flops, one kept copy per consumer (`fe3af78`, for r19's worst path); each SRAM wrapper has a register stage for the BIST request, write data and returned word beside its macro, with `mbist_done` one cycle later (`03fb022`, for r19's slew misses on the BIST bus); and the solver's accumulate destination, multiplier issue and two loads are decoded a cycle early and registered (merged at `bc9ac3b`, for r22's solver misses).
That RTL passed its testbench (twelve runs, `shot_cycles` 8,182, `dropped_shots` 0), 99.24% of lines and 98.32% of branches, the mutant check (three survivors) and the four-state check.
The five mends after release 1.0 are further changes after freeze; with them the RTL passes the testbench's twelve runs, which now play seventeen cases (`shot_cycles` 8,182, `dropped_shots` 0), reaches 99.38% of lines and 98.49% of branches, and the mutant check catches 28 of 30 mutants and 19 of 20 in control logic, with three survivors listed with their reasons (verification notes, sections Coverage and Mutants), and the four-state check passes (CI at `e62a484` and `839fbaa`, and sign-off r35, r36 and r37).
At freeze, 52% starting utilization (2.041 mm2 of cells and macros at the floorplan) gives a core of 1,981 um square and a die of 2,701 um by 2,701 um, 7.30 mm2; the locked limits hold that outline as a goal.

The closure's path, run by run, is in [runs/runs.rst](runs/runs.rst) and the records beside it: r19, the first full pass, missed setup by 1.622 ns; r25s first met setup at sign-off, before its ECO; r29 (one `make signoff` from an empty build folder) met setup and hold at sign-off but failed `electrical` on one unbuffered BIST compare net, `routing` on 18,310 Min_Area markers (its ECO wrote its database after an extraction in the same session, which drops every patch of the router) and `drc` on six M2.b markers; the ECO stage then extracted in a process of its own with its scale reset (each extraction after the first in a session had come out 1/0.88 too high), buffered the drivers that its extracted wires still showed over their limits, and left to sign-off one test-clock hold check that the two-corner session misreads, and r30 passed every one of those checks; r31, the release run from an empty build folder, repeated r29's databases and r30's ECO byte for byte.

Closed: the trial netlist; the first full pass (scan, clock tree, routing, GDS, sign-off in every mode, RTL freeze); timing closure to sign-off with no open item but the `tool:` row (r30, and r31 from an empty build folder); the power and test analyses, the hand-off views and the integration notes (r31); release 1.0 (`effc42a`, tag `v1.0`, release run r31, [release notes](doc/release_notes.rst)); the five mends after release 1.0 with their bench cases, and their layout to sign-off with no open item but the pending rows and every own check passed (r37), with the pad table and the interface timing regenerated from it.
Open: the pending `tool:` row, which only a corrected sign-off command can close; the size target, missed (pending row `wfp_chip:size:cells`); a release of the mended layout (r37 ran from r35's routed chip, and no run has built `main`'s flow from an empty build folder in one command since r35); r32 without a sign-off verdict of its own (cut off in its ECO stage; r33 and r34 took its routed chip on to sign-off); and the weaknesses under Open below. The runs table is in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| shot of six components, ten sweeps, two lanes | at most 10,000 core cycles | 8,182 | sign-off r37 |
| dropped shots at 10 kHz | 0 | 0 | sign-off r37 |
| setup, slow corner | no negative slack in any mode | +0.216 ns in `func` and `mbist` (`filt_bank1.u_macro/A_DOUT[39]` to `filt_bank1.u_bist.read_data[39]`), `shift` +23.605 ns; r31 +0.202 ns, r19 -1.622 ns | sign-off r37; r31; r19 |
| max slew, capacitance and fanout | within Liberty's limits | met at every corner in every mode | sign-off r37 |
| hold, all corners | no negative slack | +0.022 ns at the fast corner (`model_bank0.u_bist.macro_din[27]` to the macro's `A_BIST_DIN[27]`), +0.075 ns at the slow corner | sign-off r37 |
| core clock insertion from the pad / skew | at most 3.5 ns / 0.6 ns | 2.970 ns / 0.471 ns over every `core_clk` sink on sign-off's slow-corner wires, from `frame_bank0.u_bist`'s flops (2.499 ns) to `u_framer`'s (2.970 ns); r35 3.093 / 0.714 ns (missed), r31 3.098 / 0.555 ns | own check on r37; r35; r31 |
| clock-pin slew, typical corner | at most 150 ps | 89.9 ps | sign-off r37 |
| static IR drop per core rail | 1.6% at peak-load power (2% at 1.25 times) | 0.323% on VDD, 0.352% on VSS over the peak-load window; 0.403% and 0.440% at 1.25 times | sign-off `ir` and `make power-report` on r37 ([power report of r37](runs/r36_clock/r37_power_report.txt)) |
| electromigration | under 70% of the DC limit at 1.25 times the peak-load power | 28.35% at worst (a Metal1 rail segment of VSS) | own check on r37, peak window |
| scan chains | eight, lengths within 10% | eight of 1,233 or 1,234 flops, every chain shifting clean on the final netlist | own checks on r37 |
| memory BIST on all eight macros | passes on the final netlist | passes (sign-off `gatesim`) | sign-off r37 |
| DRC and LVS of the GDS | clean | clean: 591 rules with density, no marker; LVS 354,342 instances compared, no open or short; sign-off's `routing` has no open, short or rule violation; the kit's extra DRC rules left out | sign-off r37 |
| antenna | no net over the ratio | none | sign-off r37 |
| netlist structure | no undriven pin | none (r35 failed on `wire36378`, a buffer left by the ECO stage) | sign-off r37; r35 |
| power | | 123.3 mW over the workload's peak-load window (typical corner) | sign-off `power` on r37 |
| die area | at most 7,296,000 um2 | 7,295,401 um2 (2,701 um square) | floorplan of every run since r08 |
| cells | about 32,000 (sign-off's `size` allows 1.5 times, 48,000) | **missed**: 87,063 cells at synthesis, buffers and ties aside (sign-off's `size`), 60.81% utilization; 86,765 for release 1.0 | sign-off r37 and own check; r31 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the four-state check and its bad case, the proof that the dig pipeline stays in reset in `mbist` and its bad case (SymbiYosys), the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and placement of the whole chip with scan stitching and timing repair, the floorplan check, `signoff run --early` on the placed database, the scan-enable check under the `func` and `mbist` SDCs and the check that the `mbist` SDC's untimed registers are held in reset, both on the placed database, and each own check on its bad input.
It took 27 to 39 minutes on this machine (r03 to r05); in fresh clones with an empty `HOME` through `.ci/run`, 34 minutes at `7f98d0a`, 22 minutes at `2e3aa62`, 20 minutes at `e2885d2`, 21 to 23 minutes at `a274991`, `ac035b2`, `cde90a9` and `d4bbed7`, 16 minutes at `d5d40a2` and `acd8b81`, 15 minutes at `fd13b24`, 18 minutes at `ac6d010` while the release run shared the machine, and on the machine of r32, while r32 ran, 27 minutes at `8a77c39`, 25 minutes at `b5f5c41` and 32 minutes at `a987ec8`, while r33 ran, 31 minutes at `d5330ff`, while r34 ran, 33 minutes at `a7a1b0a`, and after it 31 minutes at `5861b89`; on a later machine, while r35 ran, 15 and 16 minutes at `e62a484` and `839fbaa`, and while r37's own checks ran, 13 minutes at `7dc3f8d`.

`make final` runs every stage to the GDS with seal ring and fill, `make views` writes the hand-off views into `build/views/VARIANT` (GDS with seal ring and fill, LEF abstract with the 67 bond pads as pins, netlist with and without physical cells, DEF, SPEF and interface Liberty at the slow, typical and fast corners, the mode SDCs), and `make signoff` runs both, the whole sign-off and the project's own checks (clock insertion and skew, electromigration, utilization, signal layers, scan chains and shift simulation, four-state check on the final netlist, scan enables, registers held in `mbist`, views read back with their corners' order, rebuffer chains) with their bad inputs.
In r19, on eight threads, the stages to the routed chip took 63 minutes, the ECO stage (`make eco`, repair on the extracted wires and a second routing) 75 minutes, the last stage and the views 11 minutes, the sign-off 61 minutes (LVS and DRC the longest, the kit's extra DRC rules left out as a release of this size does, after one of their single-threaded parts ran for over three hours on r11) and the own checks 17 minutes.
Since the repair at global route, that stage took 86 minutes (r21, eight threads) and 2 h 04 min (r22, six threads); detailed routing then starts only when the stage's slow-corner setup is within `GRT_GATE_NS` (0.2 ns) of met, and `make rc-correlate` gives the table of its estimates against the extraction.
The release run r31 took 91 minutes to the routed chip, 2 h 23 min in the ECO stage, 21 minutes for the last stage and the views, 46 minutes in sign-off and 24 minutes for the own checks with their bad inputs, on eight threads. r36's ECO stage took 2 h 42 min (three rounds) and r37's fanout stage 42 minutes, the last stage and the views 14 and 15 minutes, sign-off 44 minutes each.
`make print-keys` lists the stage keys.
Each stage is keyed by the content of its inputs, so a fresh checkout with the build folder of an earlier one redoes only the stages whose inputs changed; `FLOW_VARIANT` names the results folder.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off; its checks are its own and are not repeated here), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout, SymbiYosys with Yices, Python 3 with pytest, and the IHP SG13G2 process kit in `$PDK_ROOT`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, sequencing, clocks, memories, budgets, size, floorplan |
| `doc/interface.rst` | ports, digitizer and output timing, record, SPI and registers, resets |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | reference model, testbench runs, mutants and own checks |
| `doc/integration.rst` | pinout, supplies, modes, board loads, interface timing at the pins, hand-off views, start-up, configuration and the test procedure |
| `doc/pads.rst` | pad table, generated by `scripts/pad_table.py` from the final database |
| `doc/release_notes.rst` | release 1.0: the release commit, the release run's verdict and figures, what the release holds |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and bad inputs of the own checks |
| `tests/xcheck/` | bench of the four-state check |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and for the flow |
| `formal/` | the proof that the dig pipeline stays in reset in `mbist` |
| `flow/`, `scripts/` | ORFS configuration, hooks and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records |

## Open

Sign-off r31, the release run, judged release 1.0 (SIGNOFF OPEN, only the pending `tool:` row open under the limits of that run; [run record r31](runs/r31_release.rst)), and r34 judged the same layout again with the same verdict ([run record r34](runs/r34_signoff.rst)); sign-off r37 judged the mended layout SIGNOFF OPEN with only the two pending rows open ([run record r36 and r37](runs/r36_clock.rst)); `signoff/pending` keeps the `tool:` row and the missed size target.

- Sign-off's `top_layer` item counts the 49 signal ports' TopMetal2 pins on their bond pads as routes above Metal5, a fault of the tool for a pad-ring chip, still so with signoff 1.6d on r31, on r32's global-route database, which holds no signal wire at all (run record r32), and on the final databases of r34, r35, r36 and r37 (run records r34, r35, r36 and r37); `scripts/check_signal_layers.py` (`make check-signal-layers`) stands in and passes on r31, r34, r35 and r37.
- The fill-coupling measurement chooses its paths on the slow corner's wires as sign-off scales them and, inside r31's command, bounds the fill's coupling on the 50 longest nets of the 54 paths within 0.5 ns of failing at 293.1 fF, at most 26.53% of one net's capacitance (`net35532`), and on r37 those of 62 paths at 203.2 fF, at most 38.15% (`net36375`, 9.96 of 26.1 fF); that bound is a measurement, not a limit of the specification. The extraction itself does not see the fill, and Metal2 and GatPoly fill lie within 1.5 points of their minimum densities (r19 fill).
- The hold repair under the flow's SDC pads a register's whole fanout where only its scan link needs the delay: `u_spi.request_address[5]` drives `u_regs` through three `sg13g2_dlygate4sd3_1` (2.0 ns slow) for a link to `u_capture.shot_skip_count[0]/SCD` that needs about 0.03 ns of them (run record r29). That crossing is r31's worst `func` path at sign-off (+0.275 ns), as it was r30's. The cause, the two-corner session's test-clock latency behind the root muxes, is still in the flow's SDC before the ECO; the ECO now leaves one such check (`spi_mosi`) to sign-off.
- The ECO stage's second round exists for one SRAM hold check and for fanout counted on antenna diodes: since `d5330ff` each round writes its endpoints and keeps its database, and r33's round 1 (the same lines as r30's and r31's) had its hold -0.140 ns at one pin, `frame_bank1.u_macro/A_DIN[27]` at the slow corner (the macro's hold time 0.94 ns), and its 10 misses were all fanout over 8 on drivers that carry 1 to 12 antenna diodes from the round's own antenna repair, none of them over 8 without its diodes (run record r33). Neither the antenna repair nor the fanout repair is told of the other, so each ECO takes a second round for it; not changed. The split of clock buffers over 8 loads counts the diodes too (`wire34014`: three SRAM clock pins and 10 diodes, split in r29's and r33's round 2); and the stage takes no `rebuffer` chains out after its setup repair (r29's worst path ran through 14): on the released layout (r34, `make rebuffer-chains`) 157 `rebuffer` cells form 126 chains, the longest of 7, none of sign-off's reported setup paths runs through one, and the worst path through the head of each of the four longest has +0.41 to +0.83 ns against the chip's +0.275 ns, so they do not limit it, but they stay in; on r35's layout 268 `rebuffer` cells form 171 chains, the longest of 39, again on none of the reported setup paths, and on r37's the same, with one reported setup path in `func` and one in `mbist` through a single `rebuffer` cell. r35's ECO took three rounds, rounds 1 and 2 leaving hold misses at `frame_bank1`'s write data again (-0.102 and -0.075 ns on its own extraction); r36's took three, round 1 leaving hold misses at `model_bank1`'s BIST write data, whose stage the clock balance had made about 0.5 ns earlier, and rounds 2 and 3 one fanout miss each, which the setup repair made by removing buffers (round 3: `place28392/X` at 9 loads, an antenna diode among them). The fanout stage after the ECO (`cd790ee`) mends such drivers with one buffer each and routes the chip once more (r37: one buffer, 42 minutes); it repeats the ECO round's routing steps instead of sharing them, since a change to the ECO stage's files reruns that stage, and the ECO's clock balance repeats the tree stage's selection of registers for the same reason (`duplicates` lists both).
- `GRT-0703` stopped the setup repair of r28's ECO, of r35's second round and of r36's third; the stage keeps the repair's changes and goes on (`fd62af8`), and r35 showed that this can leave a buffer that the repair had disconnected and not deleted (`wire36378`, sign-off's `structure` failed on it). Since `8803fca` the stage removes any cell that the stopped repair leaves with no net on a signal pin: r36's third round removed `wire36378` again, and `structure` passed on r36 and r37. The cause of `GRT-0703` in the global router's incremental update is not known.
- Sign-off's `electrical` check passed r36, while its own `max_fanout` report in every mode and corner lists `place28392/X` at 9 loads for a limit of 8 (violated, with an empty slack column; one of the nine is an antenna diode). Its help does not say whether the check leaves antenna diodes out, so whether this is a fault of the tool is not known; r37 has no driver over the limit in those reports, so its verdict does not rest on it.
- The tree stage still balances the clock gates on placement estimates, which on r35's routed chip put the BIST stages of `frame_bank1` (2.379 ns) and `model_bank1` (3.093 ns) 0.714 ns apart on sign-off's wires, over the 0.6 ns target. The ECO stage's first round now balances them on the slow corner's extracted wires (`4941584`): a tree buffer resized (timed exactly on those wires) and one moved beside its gate (judged only on the round's own extraction); r37's skew is 0.471 ns. The balance runs once, before round 1, so a later round's repair is not balanced again, and the fast corner is not looked at.
- Only the raw banks' BIST stages and their capture read registers are fenced beside their pins (60.5 um at most, r29); the strip banks' stages stand up to 283.5 um from their pins (`filt_bank0`). Fencing all eight (r28a) congested global route over both SRAM strips; the strip banks' reads have not limited timing since the BIST stage went in.
- The estimates at global route match the extraction at the median within 5% (review case F1) but not path by path (p10 to p90 0.96 to 1.14 on r21); r29 passed the global-route gate at -0.049 ns.
- The kit's own standard-cell view (revision 0.1.4) is slower than the flow platform's copy (0.1.3), which the flow and sign-off read: on r31's final database with sign-off's parasitics setup reads -0.039 ns at the slow corner (2 endpoints in `gen_lane[0]`, -0.045 ns in all) against +0.202 ns (`mbist`) and +0.275 ns (`func`), and hold stays met (+0.006 ns at the fast corner) ([kit view of r31](runs/r31_release/kit_view/kit_view.txt), as on r30); r29 read -0.090 ns (6 endpoints) there. On r37's final database setup reads -0.049 ns (4 endpoints, -0.093 ns in all) against +0.216 ns, and hold misses by 0.006 ns at the fast corner at one pin, `model_bank0.u_macro/A_BIST_DIN[27]` from its BIST stage register (+0.022 ns on the platform's view) ([kit view of r37](runs/r36_clock/kit_view/kit_view.txt)). The chip is signed off on the platform's view, as the flow and sign-off read it.
- The `mbist` SDC leaves out the setup of the bus into its input registers and of the output and gate pads, which the held dig pipeline reset keeps still; the reset's hold is proved (`formal/mbist_hold.sby`), and that those registers are flip-flops that this reset holds cleared is checked on the placed and the final netlist, given the proof (`scripts/check_mbist_held.tcl`: 16 bus input registers and 18 registers behind the ports on r33's final database, r34), structurally and not by a proof over the whole chip.
- At 10 kHz the core finishes each shot about 2,600 core cycles before the next window is complete, so the matched filter of the next shot never runs during a fit, and the peak-load window's average includes that idle time (verification notes, section Peak-load window).
- The BIST register stage adds up to 436 BIST inputs driven from short wires, which need hold repair at the macros; one of its mutants (a BIST address bit inverted at a macro pin) survives, since the BIST writes every address before reading it through the same pins. The other survivors (the gate timer's late flag at the exact cycle of a delay's arrival, the primed flag's reset value) cannot be seen at any pin (verification notes, section Mutants).
- The four-state check's `mbist` run on the final netlist ended with `mbist_fail` at 1 up to release 1.0 (r11, r25s, r29, r30, r31; 0 on r16 and r19), while sign-off's gate-level BIST passed: the kit's flop models switch `Q` with no delay, so at five macros the SRAM model sampled a BIST enable that its register stage had already changed on the same clock edge (verification notes, section Four-state check on the final netlist). The netlist run now gives the flip-flop and latch models' `Q` a delay of 50 ps in a run-time copy and fails unless the BIST ends with `mbist_done` high and `mbist_fail` low; on r32's clock-tree netlist it passes with `mbist_fail` at 0, and fails on `mbist_fail` at 1 without the delay (run record r32). On r33's final netlist, which is r31's byte for byte, it passes with `mbist_fail` at 0 and fails without the delay (run record r33); the release's own checks (r31) ran the earlier check.
- A lane whose two slowest multiplies each take two cycles (a trial branch, not merged) met every check of the bench, but counted from the SRAM read its lane latency is 14 cycles, over the requirements' 12; the current lane is at 12 from the read, so no lane stage can be added.
- The chip is about 2.6 times the requirements' 32,000 cells (r01, r08), so the size target is missed: sign-off's `size` check fails on 87,063 cells against its ceiling of 48,000 (r37; 86,765 for release 1.0's RTL; pending row `wfp_chip:size:cells`). The core is 1,981 um at 52% at the floorplan, against the plan's 1,610 um.
