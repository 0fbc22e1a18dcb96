# Utreran-WFP

Utreran-WFP is the waveform processor of a spaceborne full-waveform laser altimeter.
It takes 1,024-sample windows from an external digitizer, filters each return against that shot's own transmit pulse, fits up to six Gaussian components, tracks the ground to place the next range gate, and sends a record of every shot over a 16-bit port.
It is a standalone chip on IHP SG13G2: 67 pads, eight SRAM macros and about 83,000 logic cells on a die of 2,701 um by 2,701 um (7.30 mm2), with a 120 MHz core clock, laid out flat as `wfp_chip`.

![routed wfp_chip](runs/r16_clean/wfp_chip_final.png)

## Status

The design is **not signed off**.
**RTL freeze** is declared at the RTL of commit `a20ea96`: the first full sign-off run (r11) called for no RTL change, since its misses come from placement, routing and the missing repair after routing, not from the logic.
At freeze, 52% starting utilization (2.041 mm2 of cells and macros at the floorplan) gives a core of 1,981 um square and a die of 2,701 um by 2,701 um, 7.30 mm2.
The RTL passes its testbench (twelve runs, 99.2% of lines and 98.3% of branches), mutation testing and a four-state check, and the final netlist passes the testbench, equivalence, crossings and LVS (r16).
`make signoff` has run end to end on a clean clone of `25acb07` (r16): every stage from synthesis to a GDS with seal ring and fill, the hand-off views, the whole sign-off in `func`, `mbist` and `shift` with DRC (the kit's extra rules left out) and LVS, and the own checks, in 3 h 01 min on eight threads; every miss stands in `signoff/pending`.
Closed: the trial netlist (specification, model, RTL, testbench, constraints, and the flow through placement); the first full pass (scan, clock tree, routing, GDS, sign-off in every mode, RTL freeze).
Open: timing closure, antenna, electrical, clock-pin slew and density misses (r16). The flow has changed since r16 to address them (an ECO stage after routing, fill of every layer in the GDS, the tester's inputs timed against `core_clk`); no sign-off run has judged those changes yet (r17, r18).
The figures below come from the commits and runs named in the last column; the runs table is in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| shot of six components, ten sweeps, two lanes | at most 10,000 core cycles | 8,182 | sign-off `bench`, r16 |
| dropped shots at 10 kHz | 0 | 0 | sign-off `bench`, r16 |
| setup, slow corner | no negative slack in any mode | -3.943 ns in `func` and `mbist` (374 and 409 endpoints), worst in the framer, with no repair after routing | sign-off r16 |
| hold, all corners | no negative slack | none in `func`; -2.605 ns on `dig_data` into the chain heads' scan inputs in `mbist` and `shift`; removal -2.322 ns from `rst_n` in `shift` | sign-off r16 |
| core clock insertion from the pad / skew | at most 3.5 ns / 0.6 ns | 2.984 ns / 0.568 ns on the routed chip with extracted wires (`scripts/check_clock_tree.py`); sign-off's own `clock_skew_ns` figure, which it does not check, reads 0.994 ns | r16 |
| static IR drop per core rail | 1.6% at workload power | 1.175% on VDD, 1.145% on VSS | sign-off r16 |
| electromigration | under 70% of the DC limit at 1.25 times the workload's power | 55.82% at worst (a Metal1 rail segment), every via under 5% | r16 |
| scan chains | eight, lengths within 10% | eight of 1,159 or 1,160 flops; every chain shifts clean on the final netlist | r16 |
| memory BIST on all eight macros | passes on the final netlist | passes (sign-off `gatesim`, the testbench's `mbist` run on the final netlist) | r16 |
| DRC and LVS of the GDS | clean | density rules fail after the flow's fill (GFil.g, M1.j, M2.j, M1Fil.h to M5Fil.h; the I/O cells' own Pad.fR markers aside), nothing else; LVS clean | sign-off r16 |
| cells | about 32,000 | 83,175 logic cells (1.122 mm2) | r01, r08, r16 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the four-state check and its bad case, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, floorplan and placement of the whole chip with scan stitching and timing repair, the floorplan check, `signoff run --early` on the placed database, and each own check on its bad input.
It took 27 to 39 minutes on this machine (r03 to r05); in fresh clones with an empty `HOME` through `.ci/run`, 34 minutes at `7f98d0a`, 22 minutes at `2e3aa62` and 20 minutes at `e2885d2`.

`make final` runs every stage to the GDS with seal ring and fill, `make views` writes the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) into `build/views`, and `make signoff` runs both, the whole sign-off and the project's own checks (clock insertion and skew, electromigration, utilization, signal layers, scan chains and shift simulation, four-state check on the final netlist) with their bad inputs.
In r16 the stages to the views took 1 h 51 min on eight threads, the sign-off 60 minutes (LVS and DRC the longest, the kit's extra DRC rules left out as a release of this size does, after one of their single-threaded parts ran for over three hours on r11) and the own checks 10 minutes.
Since r16 the flow has an ECO stage between routing and the last stage (`make eco`, about an hour), which routes the chip a second time.
Each stage is keyed by the content of its inputs, so a fresh checkout with the build folder of an earlier one redoes only the stages whose inputs changed; `FLOW_VARIANT` names the results folder.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off; its checks are its own and are not repeated here), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 process kit in `$PDK_ROOT`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, sequencing, clocks, memories, budgets, size, floorplan |
| `doc/interface.rst` | ports, digitizer and output timing, record, SPI and registers, resets |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | reference model, testbench runs, mutants and own checks |
| `doc/integration.rst` | pinout, supplies, modes and board loads |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and bad inputs of the own checks |
| `tests/xcheck/` | bench of the four-state check |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and for the flow |
| `flow/`, `scripts/` | ORFS configuration, hooks and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records |

## Open

The clean sign-off run r16 (a fresh clone of `25acb07`) gave a verdict on every check; `signoff/pending` lists each miss with its figure.
The flow has changed since, so `make signoff` at this commit builds a layout that no sign-off run has judged.

- Setup: -3.943 ns in `func` and `mbist` at the slow corner (r16), from units whose nets cross an SRAM strip and from single-drive cells that no repair has seen with their routed loads. The ECO stage (`flow/eco.tcl`, since `a78ab33`) repairs on the extracted wires and routes the chip again; it has not yet reached a sign-off run.
- Hold and removal at the tester's inputs in `mbist` and `shift` (-2.605 ns, -2.322 ns, r16): the flow's SDC now asks for them (`3c1ebda`), and after the tree they are met in every mode at both corners with placement parasitics (r18); no routed layout or sign-off run has judged them yet.
- Recovery (-0.614 ns to the BIST read registers of `frame_bank1`), output setup on `dig_gate` in `mbist` (-0.421 ns), slew (477 pins at the slow corner, 4.76 ns worst on the BIST address lines) and capacitance (36 pins): left to the ECO stage.
- Clock-pin slew of 270 ps at five output-port registers (typical corner, for 150 ps) and a clock root buffer with a fanout of 16 on the spi root (for 8) are not yet addressed.
- Antenna: 4 nets over the ratio after two repair rounds (r16), three of them at SRAM BIST address pins on Metal3. The SRAMs' LEF gives their pins' gate areas, so the checker and the repair see them; the ECO stage runs up to three rounds.
- DRC: density after the flow's fill (r16). Fill of every layer now comes from the GDS step (`flow/fill.py`, `ee8bda1`); on r11's GDS the kit's density deck found no violation with it, and the kit's filler rules none on the whole chip, but the kit's full deck was run with it only in four 300 um windows, and no sign-off DRC has judged it. Fill inside the I/O filler cells (Metal1 and Metal2) and over standard cells adds coupling that the flow's extraction does not see, and its GatPoly bars (4.0 um by 2.9 um) are not the kit's own pattern.
- Sign-off's top-layer item counts the 49 signal ports' TopMetal2 pins on their bond pads as routes above Metal5, a fault of the tool for a pad-ring chip; `scripts/check_signal_layers.py` stands in and passes (r16).
- The four-state check's `mbist` run on the final netlist ended with `mbist_fail` at 1 on r11's netlist and at 0 on r16's; the cause of r11's value was never shown.
- The chip is about 2.6 times the requirements' 32,000 cells (r01, r08); the core is 1,981 um at 52% at the floorplan, against the plan's 1,610 um.
- Mutants that survive can not be seen at any pin (the gate timer's late flag at the exact cycle of a delay's arrival, the primed flag's reset value; doc/verification.rst).
- The locked `cells = 64000` states twice the requirements' 32,000 cells as the planned size, so the size check's ceiling is 96,000 cells.
