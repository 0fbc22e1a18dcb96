# Utreran-WFP

Utreran-WFP is the waveform processor of a spaceborne full-waveform laser altimeter.
It takes 1,024-sample windows from an external digitizer, filters each return against that shot's own transmit pulse, fits up to six Gaussian components, tracks the ground to place the next range gate, and sends a record of every shot over a 16-bit port.
It is a standalone chip on IHP SG13G2: 67 pads, eight SRAM macros and about 87,000 logic cells on a die of 2,701 um by 2,701 um (7.30 mm2), with a 120 MHz core clock, laid out flat as `wfp_chip`.

![routed wfp_chip, r25s](runs/r23_closure/r25s_routed.png)

## Status

The design is **not signed off**.
**RTL freeze** was declared at the RTL of commit `a20ea96` (first full sign-off run, r11).
Three changes after freeze, each for a miss of a layout run, are in the RTL now, none of them moving a cycle but the second: the fit control's decodes come from flops, one kept copy per consumer (`fe3af78`, for r19's worst path); each SRAM wrapper has a register stage for the BIST request, write data and returned word beside its macro, with `mbist_done` one cycle later (`03fb022`, for r19's slew misses on the BIST bus); and the solver's accumulate destination, multiplier issue and two loads are decoded a cycle early and registered (merged at `bc9ac3b`, for r22's solver misses).
That RTL passes its testbench (twelve runs, `shot_cycles` 8,182, `dropped_shots` 0), 99.24% of lines and 98.32% of branches, the mutant check (29 of 30, three survivors listed in doc/verification.rst) and the four-state check.
At freeze, 52% starting utilization (2.041 mm2 of cells and macros at the floorplan) gives a core of 1,981 um square and a die of 2,701 um by 2,701 um, 7.30 mm2; the locked limits hold that outline as a goal.

**Setup is met at sign-off for the first time**: sign-off r25s judged the route-stage database of r25 (RTL `bc9ac3b`, the flow of `16e546a`, before its ECO) and read setup +0.031 ns in `func` and `mbist` at the slow corner, slew and capacitance met at every corner, core clock insertion 3.065 ns and skew 0.584 ns over every `core_clk` sink on its slow-corner wires (own check, PASS), DRC with fill and LVS clean, equivalence, crossings of the data, gate-level bench, IR drop (0.358%), power (123.7 mW in the peak-load window) passed ([runs/r23_closure.rst](runs/r23_closure.rst)).
What failed there is the ECO stage's work or has its fix committed since: hold at SRAM address and data inputs (-0.152 ns slow, 34 endpoints at the fast corner), 149 antenna nets, one net with partial parasitics (`net27363`, routed), two clock buffers of a BIST stage tree at fanout 16 (fixed in the tree stage, `58a104c`, not yet in a layout), a crossing entry that named four registers that start no crossing (fixed in `3af749a`), the scan-out driver of chain 7 removed by placement repair (open: keeping it by dont_touch after stitching stopped placement's repair, RSZ-3006, in a CI rehearsal), and the `record` check, whose recorded figures are r19's.
The path there: r22 (the RTL of `edee8d9`) read -1.069 ns at global route; without synth's own ABC pass, which had rebuilt the adders' carry networks as chains, r23 met timing after the tree; r23 and r24 then lost up to 2.3 ns on solver multiplier cells placed north of the upper SRAM strip, in rows that the north-east blockage left open; closing them (r25) gave -0.294 ns at global route and a routed chip that met setup on the flow's scaled extraction and at sign-off.
r25's global route was 0.094 ns outside the gate, and its detailed route ran past it by hand. Its ECO stage then ran both rounds; sign-off's timing, electrical and antenna checks alone on the result (r25q) read hold met at every corner and no antenna net, setup -0.028 ns on one SRAM read into a BIST stage register, capacitance over on two of the ECO's own buffers (344 and 331 fF for 300), and the same fanout and parasitics items as r25s; the whole sign-off of that database had not ended at this commit.
r25t then took r25's ECO result through one more ECO round by hand (setup +0.021 ns, hold and slew, capacitance and fanout met on its own extraction) and the whole sign-off: **SIGNOFF FAIL**, 27 checks passed, setup +0.036 ns and hold +0.045 ns, parasitics, electrical, fanout and antenna passed, but `routing` (15,636 Metal2, 2,103 Metal3 and 692 Metal4 Min_Area markers, 9 Metal2 spacing), `drc` (M2.a once, M2.b four times) and `record` (not run with `--record`) failed. The Min_Area markers came from the step that ordered every net's wire for the extraction (`flow/order_wires.py`, `32f0817`): odb's orderWires leaves out every patch that the router drew, as the flow's small `gcd` example shows (727 Min Area and 533 Short markers of the router's own check after it, none before); that step was taken out then ([runs/r26_closure.rst](runs/r26_closure.rst)); r29, without it, read the same markers, which the ECO's own extraction makes (below), so r25t's may have had both causes.
r26, the route stage of the flow of `778ba0a` from synthesis on a newly laid build machine, met setup routed and left hold at -0.081 ns and 182 antenna pins for the ECO.
r27 repeated that route stage figure for figure on the next machine (eight threads, 1 h 12 min to the routed chip), then tried the ECO that routes only the nets it touched (review case 4) twice and failed both times (the router stopped on reading back wires at SRAM and pad pins, `DRT-1010`; with those wires cleared too its first pass read 766,733 violations, as e20 and r15 had), so the ECO draws every wire again; its ECO runs stopped with their session after two and three rounds, whose repair left its last miss each time at the read of `raw_bank1` into its BIST stage, whose registers the placer had put 520 to 560 um from the macro ([runs/r27_closure.rst](runs/r27_closure.rst)).
r28 fences the raw banks' BIST stages beside their pins (`flow/bist_fences.tcl`; fencing all eight banks, r28a, congested global route over both SRAM strips and was stopped) and was run as one `make signoff` from a fresh checkout of `baded81`; beside it r28n ran r27's flow to its end ([runs/r28_closure.rst](runs/r28_closure.rst)).
On r28's routed chip setup read -0.008 ns on one endpoint (r28n: met) and global route -0.014 ns (r28n: -0.154 ns), but its ECO stopped in its second round with `GRT-0703` inside the global router's incremental update during the setup repair; r28b runs that ECO again with the error caught (`fd62af8`). Each ECO round so far has lost 0.4 to 0.6 ns between what its repair reached and what its own routes read (r28: +0.182 to -0.402 ns; r28n: -0.033 to -0.526 ns), since every wire is drawn again (review case 4). r28n, r27's flow without fences, ended its ECO after three rounds at -0.186 ns on its own extraction, its split-net repair found and rerouted `net27363` and then none, and sign-off's timing checks alone on its final database read setup -0.180 ns on five `raw_bank1` reads (the worst into its BIST stage), hold +0.053 ns, parasitics, antenna and clocks passed, and one SRAM clock pin over its slew limit (`frame_bank0` `B_BIST_CLK`, 0.670 ns for 0.595 ns at the slow corner); the rest of sign-off did not run on it. No whole sign-off has run since r25t.
**The latest whole sign-off is r29**, one `make signoff` in a fresh clone of `0e26efb` with an empty build folder and nothing run by hand, RTL `bc9ac3b` ([runs/r29_closure.rst](runs/r29_closure.rst)): **SIGNOFF FAIL**, 25 checks passed and three failed. Setup is met in every mode at the slow corner (+0.125 ns) and hold at every corner (+0.043 ns), with parasitics, antenna, clocks, IR drop (0.331% VDD, 0.364% VSS), power (123.8 mW), LVS, equivalence, gate-level bench and BIST passing, and every own check passes (clock insertion 3.080 ns and skew 0.534 ns over every `core_clk` sink, electromigration 36.34% at worst, eight scan chains of 1,227 or 1,228 flops shifting clean). What failed: `electrical`, one net of `raw_bank0`'s BIST compare whose `sg13g2_nor4_2` drives its flag register 540 um away unbuffered (2.628 ns of slew for 2.507 ns); `routing`, 18,310 Min_Area markers because the ECO wrote its database after an extraction in the same session, which drops every patch of the router (shown on r29's route-stage database: 192,581 patches, none after such an extraction), and the pending `tool:` top-layer item; and `drc`, six Metal2 space-or-notch markers (M2.b). The first two have a fix committed since: the ECO now extracts in a process of its own (`flow/extract.tcl`), and each extraction resets its scale, since every extraction after the first in a session came out 1/0.88 times too high at both corners, so that r29's ECO judged its rounds on wires 27% over nominal at the slow corner (its own last figure -0.109 ns where sign-off then read +0.125 ns); no layout run has used either fix. The unbuffered BIST compare net and the M2.b markers have no fix yet.
r29 also fenced each raw bank's read register of the capture unit with the bank's BIST stage and gave far SRAM clock pins tree leaves of their own (`0e26efb`): no SRAM read limited it after the tree, and `frame_bank0`'s `B_BIST_CLK` met its slew limit. The hold repair under the flow's SDC still pads a register's whole fanout where only its scan link needs the delay (`u_spi.request_address[5]`, three delay cells, 2.0 ns at the slow corner, before a crossing into `u_regs`), the ECO's worst endpoint in each round; the flow's hold view of the test clocks is the cause to fix.
Closed: the trial netlist; the first full pass (scan, clock tree, routing, GDS, sign-off in every mode, RTL freeze).
Open: timing closure to SIGNOFF PASS (r29: one slew net, the ECO's missing patches and six M2.b markers; the crossing's hold padding; how much of each ECO round's apparent loss was the extraction's scale), the closing clean-clone `make signoff` with a whole sign-off that passes, the power and test analyses and hand-off notes at the closing run, and release 1.0; each figure below names its run.
The runs table is in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| shot of six components, ten sweeps, two lanes | at most 10,000 core cycles | 8,182 | sign-off r29 (RTL `bc9ac3b`); r25s and r19 the same |
| dropped shots at 10 kHz | 0 | 0 | sign-off r29 |
| setup, slow corner | no negative slack in any mode | +0.125 ns in `func` and `mbist` (`u_fit_solver.right0[1]` to `right_shift[4]`), `shift` +23.2 ns; before r29: -0.180 ns on r28n's ECO result (`raw_bank1` reads), +0.031 ns on r25s, +0.036 ns on r25t, -1.622 ns on r19 | sign-off r29; r28n (`--only` timing checks); sign-off r25s, r25t, r19 |
| max slew and capacitance, slow corner | within Liberty's limits | slew over on 2 pins of one net in every mode at the slow corner (`_338735_` driving `raw_bank0.u_bist.bist_flags[6]`, 2.628 ns for 2.507 ns), met at the typical and fast corners; capacitance and fanout met at every corner; r28n: `frame_bank0` `B_BIST_CLK` 0.670 ns for 0.595 ns (met on r29); r19: 172 and 31 pins | sign-off r29; r28n; r19 |
| hold, all corners | no negative slack | +0.043 ns at the fast corner (`model_bank0` `A_MEN`), +0.218 ns at the slow corner; removal and recovery met | sign-off r29 |
| core clock insertion from the pad / skew | at most 3.5 ns / 0.6 ns | 3.080 ns / 0.534 ns over every `core_clk` sink on sign-off's slow-corner wires (PASS); r25s 3.065 / 0.584 ns; r19 3.192 / 0.719 ns (FAIL) | own check on r29; r25s; r19 |
| clock-pin slew, typical corner | at most 150 ps | 89.5 ps | sign-off r29 |
| static IR drop per core rail | 1.6% at peak-load power (2% at 1.25 times) | 0.331% on VDD, 0.364% on VSS over the peak-load window; 0.413% and 0.454% at 1.25 times (r19, linked only east and west: 1.186% and 1.155%) | sign-off `ir` and `make power-report` on r29 ([runs/r29_closure/r29_power_report.txt](runs/r29_closure/r29_power_report.txt)); r19 |
| electromigration | under 70% of the DC limit at 1.25 times the peak-load power | 36.34% at worst (a Metal1 rail segment of VDD) | own check on r29, peak window |
| scan chains | eight, lengths within 10% | eight of 1,227 or 1,228 flops (9,823 scan flops), every chain shifting clean on the final netlist | own checks on r29; r28n the same |
| memory BIST on all eight macros | passes on the final netlist | passes (sign-off `gatesim`), the BIST stage's RTL included | sign-off r29 |
| DRC and LVS of the GDS | clean | LVS clean; DRC six M2.b markers (Metal2 space or notch), and sign-off's `routing` 18,310 Min_Area markers of the ECO's database without the router's patches (fixed in the flow since, not yet in a layout); the kit's extra DRC rules left out and the I/O cells' own Pad.fR markers aside; clean on r25s's route-stage database | sign-off r29; sign-off r25s |
| antenna | no net over the ratio | none | sign-off r29 |
| power | | 123.8 mW over the workload's peak-load window (r25s 123.7 mW, r19 122.8 mW) | sign-off `power` on r29 |
| die area | at most 7,296,000 um2 | 7,295,401 um2 (2,701 um square) | floorplan of every run since r08 |
| cells | about 32,000 | 86,765 cells at synthesis, buffers and ties aside (sign-off's `size`; its `synth_cells` figure, 179,954, counts more), 1.626 mm2 of standard cells placed, 60.62% utilization; 83,175 at freeze | sign-off r29 and own check; r01, r08, r19 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the four-state check and its bad case, the proof that the dig pipeline stays in reset in `mbist` and its bad case (SymbiYosys), the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and placement of the whole chip with scan stitching and timing repair, the floorplan check, `signoff run --early` on the placed database, the scan-enable check under the `func` and `mbist` SDCs, and each own check on its bad input.
It took 27 to 39 minutes on this machine (r03 to r05); in fresh clones with an empty `HOME` through `.ci/run`, 34 minutes at `7f98d0a`, 22 minutes at `2e3aa62`, 20 minutes at `e2885d2`, 21 to 23 minutes at `a274991`, `ac035b2`, `cde90a9` and `d4bbed7`, and 16 minutes at `d5d40a2` and `acd8b81`.

`make final` runs every stage to the GDS with seal ring and fill, `make views` writes the hand-off views into `build/views/VARIANT` (GDS with seal ring and fill, LEF abstract with the 67 bond pads as pins, netlist with and without physical cells, DEF, SPEF and interface Liberty at the slow, typical and fast corners, the mode SDCs), and `make signoff` runs both, the whole sign-off and the project's own checks (clock insertion and skew, electromigration, utilization, signal layers, scan chains and shift simulation, four-state check on the final netlist, scan enables, views read back) with their bad inputs.
In r19, on eight threads, the stages to the routed chip took 63 minutes, the ECO stage (`make eco`, repair on the extracted wires and a second routing) 75 minutes, the last stage and the views 11 minutes, the sign-off 61 minutes (LVS and DRC the longest, the kit's extra DRC rules left out as a release of this size does, after one of their single-threaded parts ran for over three hours on r11) and the own checks 17 minutes.
Since the repair at global route, that stage took 86 minutes (r21, eight threads) and 2 h 04 min (r22, six threads); detailed routing then starts only when the stage's slow-corner setup is within `GRT_GATE_NS` (0.2 ns) of met, and `make rc-correlate` gives the table of its estimates against the extraction.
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

Sign-off r29 (one `make signoff` of `0e26efb` in a fresh clone) is the last run that sign-off judged, and failed on `electrical`, `routing` and `drc` ([runs/r29_closure.rst](runs/r29_closure.rst)); sign-off r25s (RTL `bc9ac3b`, the flow of `16e546a`, r25's database before its ECO) is the last that passed `routing` and `drc` ([runs/r23_closure.rst](runs/r23_closure.rst)); `signoff/pending` keeps only the `tool:` row.
The flow has changed since r29 (`29feca1`: each extraction resets its scale; the commit after it: the ECO extracts in a process of its own), so `make signoff` at this commit builds a layout that no sign-off run has judged: from synthesis to the routed chip it is r29's (same stage keys), the ECO and everything after it are new. r29 came through the global-route gate (`GRT_GATE_NS`, 0.2 ns) at -0.049 ns.

- r25's ECO (both rounds) took away every hold miss and antenna net of r25s, but on its own routes left setup at -0.028 ns on one SRAM read (`raw_bank1` `B_DOUT[4]` into its BIST stage) and two of its fanout buffers over the capacitance limit (r25q); the repair is still partly undone when the ECO draws the wires again (review case 4): in r28 and r28n each round's own routes read 0.4 to 0.6 ns below what its repair had reached. Routing only the touched nets failed in three attempts (r15, e20, r27: the router stopped with `DRT-1010` on reading back untouched wires at SRAM and pad pins, and with those cleared too its first pass read 766,733 violations), so the ECO draws every wire again. One more round on that result (r25t) met setup, hold, slew, capacitance and fanout at the whole sign-off, whose `routing` then failed on the wire ordering (above).
- One routed net of r25s (`net27363`, a `sg13g2_buf_1` driving seven gates) has partial parasitics at sign-off; the router reported no violation. Ordering every wire (`flow/order_wires.py`) joined it (r25o) but dropped every patch of the router (r25t's `routing` failure), so the ordering is out and the item is open again; OpenSTA's `report_parasitic_annotation` does not see such a net (a resistor taken out of one net's SPEF on `gcd` still read no partial driver), and the own check `make check-split-nets` (resistor groups in the SPEF) now finds it on r26's route-stage extraction: a Via2 lands mid-way on a Metal3 segment of another path. The ECO stage of `043e48f` routes each net that the check lists again at its end; on r28n it found `net27363` again on the ECO's last extraction, routed it again, and then found no split net (108,345 nets read); no sign-off has judged that database's parasitics yet.
- Whether r25t's nine Metal2 spacing markers and the kit deck's M2.a and M2.b markers also came from the ordering was not shown; the next sign-off of an ECO result without it will tell.
- r29 is the first `make signoff` since the ECO stage changed (`32f0817`) to reach its end: one command in a fresh clone with an empty build folder, nothing run by hand, from synthesis through the whole sign-off (`--record`, whose figures are now r29's in `runs/signoff.csv`) and the own checks with their bad inputs (6 h 03 min from start to end on eight threads). That meets the review's case 8 for the run itself, but its sign-off failed, so the closing run is still to come. Its `lock` check did not apply in the clone's folder, which has no locked limits beside it; `signoff run --only lock` in the working checkout passed at the commit after r29's.
- r29's one `electrical` miss: `raw_bank0`'s BIST compare gate `_338735_` (`sg13g2_nor4_2`) stands 540 um south of the flag register that it drives inside the fence, with no buffer between (2.628 ns of slew for 2.507 ns at the slow corner). The ECO's last round counted five slew misses before its repair and six after its routes, on its inflated extraction, and ended with this net unbuffered; why its repair left it was not traced. The compare gates stay outside the fences (generic names); fencing them with their flags, or a final slew repair on the ECO's own extraction, are the candidate fixes, not yet made.
- r29's six M2.b markers (Metal2 space or notch, sign-off `drc`) include (642.88, 496.63) um, where `routing` put a Metal2 spacing marker on net `_031946_`; whether the missing patches make these notches will show on the next layout with the ECO's extraction apart.
- The worst setup path at r29's sign-off (+0.125 ns) runs through 14 `rebuffer` cells in a row from the ECO's setup repair; placement takes such chains out after its repair (`flow/unbuffer.tcl`), the ECO does not.
- `GRT-0703` ('no segment was found in the routing that connects to the pin position') stopped r28's ECO inside the setup repair of its second round, in the global router's incremental update of a net; the stage now keeps the repair's changes and goes on (`fd62af8`), and in r28b the round did go on (107 cells, 242 nets routed again); neither r28b nor r28c (the same command again, stopped in round 1 to give its cores to r29) reached its routes, and r29's rounds met no `GRT-0703`, so whether the caught error leaves a sound round is still not known.
- On this machine r29 took 11 minutes from the clone to the placed chip, 8 minutes for the tree, 29 min 35 s for the global route stage and 37 min 37 s for detailed routing (87 minutes to the routed chip) (eight threads; r28c's ECO ran beside it for part of that), and each ECO round about 50 minutes with its antenna passes.
- Only the raw banks' BIST stages and their capture read registers are fenced beside their pins (60.5 um at most, floorplan check and layout on r29); the placer leaves the strip banks' stages up to 283.5 um from their pins (`filt_bank0`) and 20 cells of `filt_bank1`'s stage beside its macro, behind the pin edge. Fencing all eight (r28a) left global route with 624 congested edges over both SRAM strips after five rounds, 8.43 m of wire against 6.58 m and an overflow of 4, though the nets across each strip barely changed in number; the cause inside the router was not found. The strip banks' reads have not limited timing in any run since the BIST stage went in.
- The hold repair under the flow's SDC pads a register's whole fanout where only its scan link needs the delay: `u_spi.request_address[5]` drives `u_regs` through three `sg13g2_dlygate4sd3_1` (2.0 ns slow) for a link to `u_capture.shot_skip_count[0]/SCD` that needs about 0.03 ns of them in the `shift` mode's own timing (fast corner, a session of its own on r29's routed chip), and that crossing was the ECO's worst endpoint after each of r29's rounds. The flow's comment on the digitizer bus already records the cause, the test clocks' slow-corner trunk latency at the fast corner behind the root muxes; not yet fixed.
- After the ECO's antenna passes, its split of clock buffers over 8 loads counts antenna diodes as loads: in r29's second round it split `wire34014`, a repair buffer of placement on the dig clock that drives the frame banks' port B clocks, because it 'drove 13 loads'. Whether that is so, and the split's effect on the frame banks' read clock, was not looked at further.
- The BIST stage trees' level-1 buffers of `filt_bank0` drove 16 loads on r25s; the tree stage now splits every clock buffer over 8 (`58a104c`; on r29's tree the two of `filt_bank0` were split again; no sign-off has judged a layout with it).
- The scan check could not read r25s's netlist: placement repair had taken out the constant-input scan-out driver of chain 7 after stitching. On r28n's final netlist (the flow of `c8adf8d`, whose placement repair keeps those drivers through the setup repair) the scan check passes (eight chains of 1,227 or 1,228 flops, 9,823 scan flops) and so does the shift simulation of every chain (own checks run alone on that netlist); on r29 they run in its `make signoff`.
- The review's case 8 (no step by hand in the closing run) is open: r23 to r25 ran stage by stage from scripts, r25's detailed route ran past the gate by hand, and r25s's last stage and views ran by hand; r28's runs had no step by hand, but none reached sign-off.
- A lane whose two slowest multiplies each take two cycles (a trial branch, not merged) met every check of the bench, but counted from the SRAM read its lane latency is 14 cycles, over the requirements' 12; the current lane is at 12 from the read (10 from its input registers), so no lane stage can be added.
- Sign-off's top-layer item counts the 49 signal ports' TopMetal2 pins on their bond pads as routes above Metal5, a fault of the tool for a pad-ring chip, still so in signoff 1.6d; `scripts/check_signal_layers.py` stands in and passes (r19).
- The `mbist` SDC leaves out the setup of the bus into its input registers and of the output and gate pads, which the held dig pipeline reset keeps still; the reset's hold is proved (`formal/mbist_hold.sby`), but that those registers take their reset from it is read from the RTL, not proved.
- The kit's own standard-cell view (revision 0.1.4) is slower than the flow platform's copy (0.1.3), which the flow and sign-off read: on r29's final database with sign-off's parasitics setup reads -0.090 ns (6 endpoints) against +0.125 ns in `func` and `mbist`, and hold stays met (+0.020 ns at the fast corner) ([runs/r29_closure/kit_view/kit_view.txt](runs/r29_closure/kit_view/kit_view.txt)). Earlier, on r19's final database with sign-off's parasitics, setup reads -1.751 ns (587 endpoints) against -1.622 ns (300) in `func`, and hold at the fast corner fails at six endpoints by up to 0.016 ns, where the platform's view passes with +0.016 ns (`make timing-kit-view`, the verification notes, section Standard-cell views).
- Fill now stays out of the pad ring, the seal ring and the SRAMs and keeps 0.42 um (Metal2, Metal3) or 1.0 um (Metal4, Metal5) from signal wires; sign-off DRC passed with it on r19's layout (r19 fill), but Metal2 and GatPoly lie within 1.5 points of their minimum densities, the metal fill adds 1 um strips and the GatPoly bar is 1.7 um high beyond the kit's own pattern, and the extraction does not see the fill: `make fill-coupling` bounds it at 12% of r19's failing paths' 50 longest nets' capacitance (29.6% on the worst of them), and on r25s, which has no failing path, at 19.8% of the 50 longest nets of the paths within 0.5 ns of failing (49.6% on one).
- The supply links of every core supply pad to its ring (`flow/pdn.tcl`, `make check-supply-links`) pass on r25s, whose static drop at the peak-load window fell to 0.328% (VDD) and 0.358% (VSS) from r19's 1.186% and 1.155%, when r19 fed the core only through the east and west links.
- At 10 kHz the core finishes each shot about 2,600 core cycles before the next window is complete, so the matched filter of the next shot never runs during a fit, and the peak-load window's average includes that idle time (doc/verification.rst, Peak-load window).
- The BIST register stage adds up to 436 BIST inputs driven from short wires, which need hold repair at the macros; one of its mutants (a BIST address bit inverted at a macro pin) survives, since the BIST writes every address before reading it through the same pins.
- The four-state check's `mbist` run on the final netlist ended with `mbist_fail` at 1 on r11's and r25s's netlists and at 0 on r16's and r19's; sign-off's gate-level BIST passes on r25s; the cause of the value in the four-state run was never shown.
- The chip is about 2.6 times the requirements' 32,000 cells (r01, r08); the core is 1,981 um at 52% at the floorplan, against the plan's 1,610 um.
- Mutants that survive can not be seen at any pin (the gate timer's late flag at the exact cycle of a delay's arrival, the primed flag's reset value, the BIST address bit above; doc/verification.rst).
- The locked `cells = 64000` states twice the requirements' 32,000 cells as the planned size, so the size check's ceiling is 96,000 cells.
