==============================================================================
r23 to r25: synthesis without the generic ABC pass, and the solver's spill north
==============================================================================

Five runs of the closure, each from synthesis, one ``make`` call a stage (``build/r24.sh``-style scripts, not committed), judged at placement, after the tree and at global route.

* **r23** ran the RTL of ``edee8d9`` with the flow of ``e29fdb9``: synthesis without synth's own ABC pass (``SYNTH_ARGS = -noabc``), timing-driven global placement, the scan-out drivers kept through it (``flow/scan_keep.tcl``), and each SRAM clock pin behind a buffer of its own (``flow/cts_post.tcl``); eight threads.
  Its first start stopped in placement: timing-driven placement had removed the scan-out drivers, whose input is a constant until scan stitching; ``flow/scan_keep.tcl`` keeps them, and the run started again from synthesis.
* **r24** ran the RTL of ``bc9ac3b`` (the solver's registered accumulate selects, issue and loads, cycle for cycle) with the flow of ``3d1511e`` (global placement without routability inflation); eight threads.
  **r24b** was the same with ``GPL_TIMING_DRIVEN=0`` on the command line (six threads), to judge timing-driven placement at placement (review table, row F2).
  Both were stopped by hand after the tree: the same spill of solver logic decided both.
* **r25** ran the RTL of ``bc9ac3b`` with the flow of ``16e546a`` (the north-east blockage down to the upper strip's lower macro, a soft blockage on the 60 um strip along the core's north edge); eight threads.
  **r25b** was the same with ``GPL_ROUTABILITY_DRIVEN=1`` on the command line (six threads), to judge the routability mode again with the blockage.
  Both ended at global route outside the gate of 0.2 ns (-0.294 and -0.315 ns). r25's route recipe then ran past the gate by hand (``do-5_2_route``, ``do-5_3_fillcell``, ``do-5_route``, the stage timing, and the route stamp touched by hand), to judge the routed chip of the current RTL at sign-off; see below.

Why the adders were slow
========================

r22's second-worst path was a 40-stage carry chain into a lane accumulator, where the Kogge-Stone map that synthesis is given should leave about seven prefix levels.
Synthesis of the lane alone (``wfp_fit_lane`` through the flow's synthesis script, timed at the slow corner without wires) showed the cause: ``synth`` runs a fast ABC pass of its own before the flow's cell mapping, and that pass rebuilds the carry network as a chain.
A 40-bit accumulator alone had 14 levels before that pass and 28 cells (3.23 ns) after the flow's mapping; neither ABC's delay target (``-D`` has no effect on the flow's own ABC script, which holds no ``{D}``) nor the speed script changed that.
Without synth's pass (``SYNTH_ARGS = -noabc``), the lane's worst path fell from 4.58 to 4.11 ns and its accumulate paths by 0.59 ns, for 10% more lane area; the whole chip's synthesis area with the macros rose from 3.523 to 3.563 mm2 (r22, r23).
A carry network of library cells for adders of 32 bits and more gained another 0.8 ns on the accumulates but lost 0.7 ns on a multiplier path and 8% of area; it was not taken.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - r22 (for comparison)
     - r23
     - r24 / r24b
     - r25 / r25b
   * - placement, before / after its repair (``core_clk``, ideal clocks)
     - -6.132 ns on 1,045 endpoints / -0.185 ns
     - -0.379 ns on 7 / met
     - -2.097 ns on 33 / -0.248 ns (3, solver); r24b (not timing-driven) -4.878 ns on 1,024 / -0.057 ns (2)
     - -1.662 ns on 32 (all clocks) / met; r25b -1.264 ns on 13 / -0.035 ns (3)
   * - clock tree (placement parasitics)
     - -0.215 ns, 5 endpoints; registers 3.328 ns / 0.453 ns
     - met; registers 3.297 ns / 0.367 ns; SRAM clock pins 2.944 to 3.122 ns
     - -2.555 ns, 14 endpoints, all in the solver's multiplier; r24b -1.732 ns (13 in the solver); stopped here
     - met (both); r25 registers 3.121 ns / 0.373 ns, SRAM clock pins 2.785 to 2.940 ns; 6 min
   * - global route
     - -1.069 ns, 171 endpoints; 2 h 04 min
     - ``repair_design`` 2,279 buffers; ``repair_timing`` -2.752 to -1.304 ns; after hold repair and the incremental route **-2.301 ns**, 38 endpoints (16 in the solver), TNS -19.7 ns; 46 min; gate failed
     -
     - ``repair_design`` 1,875 buffers; ``repair_timing`` -1.886 to -0.069 ns; after hold repair and the incremental route **-0.294 ns**, 14 endpoints (lane 0 seven, solver six), TNS -1.42 ns, 24 slew and 23 capacitance misses on the estimates; 21 min; gate failed by 0.094 ns. r25b: -0.315 ns, 16 endpoints, TNS -1.83 ns; 27 min
   * - global-route congestion
     - no overflow, 21.7% used
     - no overflow, 22.1% used
     -
     - no overflow, 20.5% used (r25b 21.0%)

Files: ``r23_closure/rNN_*_timing_summary.txt`` (units at both ends), ``rNN_grt_congestion.txt`` (the final congestion table and the repair's last lines), ``r23_grt_worst_path.txt``, ``r24_cts_worst_path.txt``, ``r25_grt_worst_path.txt``, ``rNN_cts_clock_tree.txt`` (the own clock check on the tree stage's database with placement parasitics), ``rNN_unit_spread.txt`` (``scripts/unit_spread.py`` on the placed database), ``r23_placed.png`` and ``r25_placed.png``.

What the runs show
==================

* Synthesis decided most of r22's miss: with the same RTL, placement before its repair read -0.379 ns on 7 ``core_clk`` endpoints where r22 read -6.132 ns on 1,045, and the tree stage met timing.
* r23's and r24's worst paths ran through the solver's multiplier cells that placement had put north of the upper SRAM strip, 250 to 500 um from the rest of the unit: in the 18 um of rows above ``filt_bank0`` that the north-east blockage left open (its edge followed the higher of the strip's two macros) and in the 60 um strip along the core's north edge. There, ``sg13g2_xnor2_1`` and ``sg13g2_xor2_1`` cells, which have no stronger size in the library, drove 50 to 144 fF (r24 after the tree: cells at y = 1,800, 2,030 and 2,285 um on one path; r23 at global route: -2.301 ns on such a path, read from the databases with OpenROAD). Closing those rows (r25) took the solver out of the misses at the tree stage and left six solver endpoints at -0.138 ns at global route.
* Routability inflation (+9.5% of cell area in r23's placement) was not the cause of the spill: r24 without it spilled the same way. With the blockage, r25 without it and r25b with it read -0.294 and -0.315 ns at global route; it stays off, since global route used 20.5% of its resources with no overflow.
* Timing-driven global placement, judged at placement as row F2 of the review table asks: before repair -2.097 ns on 33 endpoints against -4.878 ns on 1,024 without it (r24, r24b); after repair -0.248 against -0.057 ns, both on solver paths that the spill decided. It stays on; its global placement takes 2 min 40 s against 32 s.
* r25's worst path at global route is a lane multiplier (``e_5`` to ``gn_6``: nine ``xor2_1`` and ``xnor2_1`` in a row, 0.27 to 0.32 ns each, then the final adder): logic depth, not wires. The lane's latency leaves two cycles under the specification's 12 (``LANE_ACC_LATENCY`` is 10), which a pipeline stage there could use; not tried.
* Each SRAM clock pin behind its own buffer: at r25's tree stage (placement parasitics) the SRAM clock pins lie at 2.785 to 2.940 ns, the earliest 0.037 ns after the earliest register, and the register skew is 0.373 ns (r22: 0.453 ns, with the pins on the leaves' input nets).

r25 past the gate: detailed route, ECO and sign-off r25s
=========================================================

r25's detailed route ran by hand past the gate (``build/r25c.sh``, not committed; eight threads): 12,672 violations after the first pass, none after the last, 25 min.
Its stage timing on the flow's extraction, scaled as sign-off scales it (``r25_5_route_timing_summary.txt``): setup met at the slow corner, hold -0.152 ns slow (4 endpoints) and -0.189 ns fast (35).
The route-stage database was then copied to variant r25s, whose last stage ran by hand with the commands of the final recipe (``do-finish``, the seal ring, ``do-gds``, ``flow/fill.py``), and sign-off judged it: ``signoff run signoff/wfp_chip.toml -D variant=r25s --out build/signoff/r25s -j 8`` at ``16e546a`` (36 min, LVS the longest), while the ECO stage ran on r25 (``make eco FLOW_VARIANT=r25``, six threads).
``r25s_signoff_summary.txt`` holds the tool's lines, ``r25s_worst_setup_func_slow.txt`` the worst ``core_clk`` path.

.. list-table::
   :header-rows: 1

   * - Check
     - r21 before its ECO (sign-off r21)
     - r25 before its ECO (sign-off r25s)
   * - setup, slow corner, ``func`` and ``mbist``
     - -0.8105 ns, 37 endpoints
     - **+0.0309 ns**, met; worst lane 1's ``jm_7[1]`` to ``staged_h01[13]``
   * - hold
     - -0.0165 ns fast, 4 endpoints
     - -0.1517 ns slow (3 endpoints), -0.0895 ns fast (34), all at SRAM address and data inputs, worst ``u_framer.frame0_a_addr[4]`` to ``frame_bank0``; the ECO's hold repair had not run
   * - slew, capacitance
     - 9 pins; none
     - met at every corner
   * - fanout
     - met
     - 2 pins: the level-1 buffers of ``filt_bank0``'s BIST stage tree drive 16 (fixed in the tree stage by ``58a104c``; not yet in a layout)
   * - antenna
     - 149 nets
     - 149 nets (worst ratio 401.6 on Metal4); the ECO's antenna rounds had not run
   * - parasitics
     - pass
     - 1 of 108,650 nets with partial parasitics (``net27363``, a ``sg13g2_buf_1`` to seven gates, routed); not looked into
   * - crossings
     - pass
     - 15 of 16: the static entry of the BIST stages named four ``macro_bist_en`` registers that start no crossing (they drive only BIST_EN pins, timed against the BIST clocks on ``core_clk``); taken out of the entry in ``3af749a``
   * - DRC, LVS, equivalence, gate-level bench, mutants, coverage, clocks, sdc
     - pass
     - pass
   * - IR drop, power (peak-load window)
     - 1.188% (whole run); 122.3 mW
     - pass, 0.358%; 123.7 mW
   * - clock-pin slew, typical corner
     - 77.7 ps
     - 110.7 ps
   * - routing top layer
     - open (``tool:`` row)
     - open (``tool:`` row)
   * - record
     - fails against r19's figures
     - fails against r19's figures (run without ``--record``)

The setup and slew rows of ``signoff/pending`` were removed, since sign-off r25s found nothing failing under them.

Own checks on r25s (``make -k own-checks own-checks-bad FLOW_VARIANT=r25s``; ``r25s_own_checks.txt``): clock tree PASS, insertion 3.065 ns and skew 0.584 ns over every ``core_clk`` sink on sign-off's slow-corner wires, SRAM clock pins 2.598 to 2.867 ns (the first pass of the review's case 5); electromigration PASS (31.01% at 1.25 times, a Metal1 rail segment of VSS); utilization PASS (60.65%); signal layers, scan enables, supply links, peak window and power report PASS; four-state check PASS (its ``mbist`` run ends with ``mbist_fail`` at 1, as on r11's netlist); scan chains and their shift FAIL, cannot check: placement repair had removed ``u_pad_ring.scan_out_driver_7`` after stitching (keeping it by dont_touch stopped placement's repair with RSZ-3006, so that was taken back; open); views FAIL at first, since the by-hand last stage wrote none, then PASS on the views written by ``make write-views FLOW_VARIANT=r25s``; fill coupling could not run, since it took the failing paths alone and none fails (it now takes the paths within 0.5 ns of failing: 19.8% of the 50 longest nets' capacitance, 49.6% on one); the bad cases of the scan shift and of the interface timing failed for the same two reasons.
``make power-report`` on r25s (``r25s_power_report.txt``, ``r25s_VDD_drop.png``): static drop 0.328% (VDD) and 0.358% (VSS) at the window's power, 0.411% and 0.447% at 1.25 times.

The ECO stage on r25: round 1 changed 308 cells (repair to the 0.2 ns setup aim and 111 hold buffers) and drew every wire again along the kept global routes; on its own routes it read -0.227 ns and 49 slew and capacitance misses, so a second round ran (136 cells). No sign-off has judged its result at this record's commit.

Pictures: ``r25s_routed.png`` (cells and macros) and ``r25s_grid_clock.png`` (the power grid and the clock nets) of r25s's final database.

r25 after its ECO: sign-off's timing, electrical and antenna checks (r25q)
==========================================================================

The ECO stage on r25 ran both rounds (``make eco FLOW_VARIANT=r25``, six threads, 1 h 52 min with three detailed routes): round 1 changed 308 cells and read -0.227 ns with 49 slew and capacitance misses on its own routes, round 2 changed 136 cells; its antenna round left no violation (``r25_eco_rounds.txt``, ``r25_5_4_eco_timing_summary.txt``: -0.028 ns on one endpoint, hold met at both corners, on the flow's scaled extraction).
The last stage's steps then ran by hand on it (``build/r25e.sh``, not committed), and sign-off's timing, electrical, antenna, parasitics, clock, corner and constraint checks ran alone on its final database as soon as it was written: ``signoff run signoff/wfp_chip.toml -D variant=r25 --only slack,electrical,antenna,parasitics,clocks,corners,sdc,constrained --out build/signoff/r25q -j 6`` at ``42b0b17`` (5 min; ``r25q_signoff_summary.txt``). The whole sign-off of that database had not ended at this record's commit.

.. list-table::
   :header-rows: 1

   * - Check
     - r25s (before the ECO)
     - r25q (after the ECO)
   * - setup, slow corner, ``func`` and ``mbist``
     - +0.031 ns
     - -0.028 ns on one endpoint: ``raw_bank1.u_macro/B_DOUT[4]`` to ``raw_bank1.u_bist.read_data[4]``, an SRAM read into the BIST stage
   * - hold, every corner
     - -0.152 ns slow, -0.089 ns fast
     - met
   * - antenna
     - 149 nets
     - none
   * - slew
     - met
     - met
   * - capacitance
     - met
     - 2 pins at the slow corner (``fanout38212/X`` 344.2 fF, ``fanout38231/X`` 331.3 fF, 300 allowed), 1 at the typical corner: buffers that the ECO's repair left over their limit
   * - fanout
     - 2 clock buffer pins at 16
     - the same (fixed in the tree stage by ``58a104c``, not yet in a layout)
   * - parasitics
     - ``net27363`` partial
     - ``net27363`` partial, after every wire was drawn again twice; not looked into
   * - clocks, corners, constraints, sdc
     - pass
     - pass

The ECO took the route stage's 149 antenna nets and every hold miss away and kept setup within 0.03 ns of met, but its second round left one SRAM read path and two of its own fanout buffers over their limits; the review's case 4 (repairs undone by a second routing) is smaller than on r21 (-0.409 ns and 66 misses after one round) but not closed.
