========================================================================
r29: the capture unit's read registers fenced, SRAM clock pins as leaves
========================================================================

r29 is one ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of ``0e26efb`` whose build folder started empty (RTL ``bc9ac3b``), with nothing run by hand between its stages.
Beside it r28c ran r28b's command again in r28's checkout (``fd62af8``, six threads), to carry r28's ECO through; it was stopped in its first ECO round, figure for figure as r28b so far, to give its cores to r29, since its sign-off could not have ended inside this session.

What changed, and why
=====================

Two changes, each for a line of a report:

* The raw banks' fences also hold the capture unit's register of each bank's read word (``u_capture.raw0_dout_reg``, ``u_capture.raw1_dout_reg``; ``WFP_FENCE_READ_REGS``), which takes the macro's output with no gate between.
  In r28 the fences' five rows had pushed ``u_capture.raw1_dout_reg`` away from its pins: on the routed chip its read (-0.008 ns) ran through three ``sg13g2_buf_4`` and 1.0 ns of wire, where the macro's clock to output takes 6.76 ns of the 8.33 ns period at the slow corner, and it was the ECO's worst endpoint in both of r28's rounds.
* Far SRAM clock pins become tree leaves of their own, as far registers already did (``cluster_far_clock_sinks``).
  On r28n's final database ``frame_bank0.u_macro/B_BIST_CLK`` hung on a level-1 buffer of the dig tree together with ``raw_bank1``'s port A, some 800 um away, and its slew read 0.670 ns at sign-off (0.595 ns allowed; 0.543 and 0.450 ns at the typical and fast corners).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - r29
     - r28 (the raw banks' BIST stages fenced alone)
   * - floorplan check on the placement
     - PASS; each raw bank's stage within 60.5 um of its pin edge, and the 16 capture read registers of each bank within 60.5 um (six rows); the strip banks' stages as in r28 (``filt_bank0`` 283.5 um, ``filt_bank1`` 168.5 um and 20 cells behind its pin edge, ``model_bank0`` 157.1 um)
     - PASS; 56.7 um
   * - placement, after its repair
     - -0.930 ns on 4 endpoints, all ``out_clk`` outputs (ideal clocks); hold -0.007 ns fast (1)
     - -0.937 ns on 4, all ``out_clk``
   * - clock tree
     - -0.054 ns on 1 endpoint (``u_capture`` to ``u_capture`` in ``dig_root_test``); hold met. 33 register and SRAM clock pins over 200 um from their leaf now hang on 14 new leaves beside the old ones and one buffer behind; ``frame_bank0``'s ``B_BIST_CLK`` and each raw bank's port A have leaves of their own
     - -0.254 ns on 6, ``u_capture`` to ``u_capture`` in ``dig_root_test``
   * - global route, after repair
     - -0.049 ns on 4 endpoints (TNS -0.059 ns); 30 slew and 23 capacitance misses on the estimates; 6.68 m of wire, no overflow; 29 min 35 s for the stage
     - -0.014 ns on 1; 35 and 23 misses; 6.65 m
   * - detailed route
     - -0.784 ns on 3 endpoints (below); hold -0.053 ns slow (3), -0.159 ns fast (21); 197 antenna nets; 4.96 m of wire; 37 min 37 s on eight threads, r28c's ECO running beside it for its first 30 minutes (peak 6.6 GB)
     - -0.008 ns on 1 (``raw_bank1`` into ``u_capture``); hold -0.118 ns slow, -0.222 ns fast; 193 antenna nets

The routed chip's three setup misses were no SRAM read:

* ``u_framer.header_address[4]`` to ``u_framer.frame0_a_din[18]`` (-0.784 ns): an ``sg13g2_nor2_1`` driving 172 fF (1.73 ns) and the ``sg13g2_inv_1`` behind it driving 141 fF (1.70 ns), loads that the global route's estimates had not shown; the ECO's first capacitance repair buffered them.
* ``u_spi.request_address[5]`` to ``u_regs.read_data[9]`` and ``[12]`` (-0.358 ns in the crossing's ``max_delay`` of one core period, -0.523 ns as a test-mode path): the register's output runs through three ``sg13g2_dlygate4sd3_1`` (2.0 ns at the slow corner) before its fanout. Those delay cells serve a hold check (below).

ECO
===

.. list-table::
   :header-rows: 1

   * - After
     - Cells and nets touched
     - The setup repair's table ended at
     - Setup, slow corner (own extraction)
     - Hold
     - Slew, capacitance, fanout misses
   * - round 1
     - 375 cells, 753 nets (``repair_design`` 304 buffers on 591 nets, 588 of them for the 30% capacitance margin); 68 hold buffers
     - +0.250 ns
     - -0.430 ns (``u_regs.read_data[9]``, 55 endpoints)
     - -0.010 ns
     - 20
   * - round 2
     - 171 cells, 373 nets (``repair_design`` 103 buffers on 640 nets)
     - +0.097 ns, one endpoint inside the 0.2 ns margin (``u_regs.read_data[9]``)
     - -0.124 ns (``u_regs.read_data[9]``, 15 endpoints)
     - 0.000 ns
     - 7
   * - round 3
     - 70 cells, 167 nets (``repair_design`` 38 buffers on 591 nets; the setup repair 19 buffers, 10 resized, 18 pin swaps; 3 hold buffers)
     - +0.204 ns
     - -0.109 ns (``u_regs.read_data[9]``)
     - 0.000 ns
     - 6 (below)

After round 3 the split-net check found no split net on the ECO's last extraction (``spef_split_nets: PASS, 108441 nets read``), and the stage wrote its database.
The six misses that the stage counted at its end, the output pads aside: slew at ``raw_bank0.u_bist.bist_flags[6]`` (2.97 ns from ``_338735_``, a compare gate outside the fence, for 2.51 ns), at ``filt_bank1.u_macro/A_DIN[12]`` (0.67 ns for 0.60 ns) and at three of ``raw_bank0``'s port B inputs (0.64 to 0.65 ns for 0.60 ns).
Every one of those figures, and each 'after round' line above, comes from an extraction that was 13.6% too high (next section).

The ECO's extractions after its first
=====================================

The flow's timing report on the ECO's final database, a session of its own (``5_4_timing``, the same extraction procedure), read setup and hold met at both corners, no endpoint below zero (worst setup +0.270 ns, an ``rst_n`` input), where the ECO stage had just read -0.109 ns on the same wires.
The two SPEFs of the slow corner differ by one factor: every one of the 108,441 nets of the ECO's round-3 SPEF has 1.13635 times the capacitance of the report's, and so do the fast corner's, that is 1/0.88.
On r29's final database in one session, a first extraction as ``extract_corners`` makes it gave the report's values, a second one gave the ECO's (every net 1.13635 times, both corners), and a third after ``adjust_rc -cc_factor 1.0 -gndc_factor 1.0`` gave the first's again.
So each extraction after the first in a session kept the fast corner's 0.88 as a divisor: the ECO stage, which extracts before its first round and after each round, repaired rounds 2 and 3 on wires 27% over nominal at the slow corner (sign-off: 12%) and on nominal wires at the fast corner (sign-off: 12% under), and judged each round on them.
Its 'after round' figures are therefore pessimistic for setup and slew and optimistic for hold, in r29 and, if the tool behaved so then too (not rerun), in the earlier runs whose ECO extracted more than once; the 0.4 to 0.7 ns that each round seemed to lose between its repair and its own routes (review case 4: r28 +0.182 to -0.402 ns, r28n -0.033 to -0.526 ns, r29 +0.250 to -0.430 ns) is at least in part this factor, not the reroute.
``extract_corners`` now ends with that reset (``flow/extract.tcl``, at the commit after ``0e26efb``); r29 did not run with it, and no layout run has.

The path that the ECO's rounds ended on
=======================================

After each round the ECO's worst endpoint was ``u_regs.read_data[9]``, which each round's repair had brought to +0.19 ns and more (on the inflated wires above).
Its start, ``u_spi.request_address[5]``, drives its whole fanout through the three delay cells, and the cells are there for one load: the scan link from that flop to ``u_capture.shot_skip_count[0]/SCD``.
Timed as sign-off times ``shift`` (the mode's SDC, the routed chip's fast-corner wires as sign-off scales them, ``5_route_timing_fast.spef``, 5% OCV; a session of its own, not sign-off), that link meets hold by 0.729 ns with the cells' 0.759 ns in it, so it needs about 0.03 ns of them; the functional loads of the same net (``u_regs.cfg_thr_min[13]`` and the rest) meet hold by 1.06 ns and need none.
The cells came from the hold repair under the flow's own SDC, which repairs every mode at once with both corners loaded; its comment on the digitizer bus already records that behind the root muxes this timer gives the test clocks the slow corner's trunk latency at the fast corner as well.
So the functional crossing into ``u_regs`` carries 2.0 ns of hold padding that no mode needs; on the final database with the right extraction the crossing meets setup (the flow's report: no endpoint below zero), but it is the path with the least room.
This is the cause to fix before the next layout run: the hold padding of a scan link belongs on the link's own branch, or the flow's hold view of the test clocks must not be pessimistic by the trunk's corner spread; neither was changed in r29.

The ECO's database without the router's patches
===============================================

The ECO stage wrote its database after its last extraction, in the same session, and sign-off's ``routing`` check on r29 read 15,555 Metal2, 2,063 Metal3 and 692 Metal4 Min_Area markers and 12 Metal2 spacing markers, as it had on r25t; sign-off notes that no wire has a patch and that ``extract_parasitics`` drops them.
r25t's markers had been put down to the step that ordered every wire (``flow/order_wires.py``, taken out after r25t); r29 had no such step.
On r29's route-stage database (``5_3_fillcell.odb``, written before any extraction) one session counted 192,581 patches on 107,859 routed nets, the same after an extraction by another process, and none after an extraction in the session itself; the SPEFs of the two extractions are identical.
``extract_corners_apart`` (``flow/extract.tcl``, ``flow/extract_apart.tcl``) now writes the database to a file, extracts it in a process of its own and reads the SPEFs back, and the ECO stage uses it for each of its extractions, so the database that it writes keeps the router's patches (at the commit after ``29feca1``; no layout run has used it).
The route stage's database and the final stage's views are written by sessions that do not extract before writing.

Sign-off
========

The last stage (fill, seal ring, GDS), the views and the whole sign-off (signoff 1.6d, ``-j 8 --record``) ran inside the same command, which ended 6 h 03 min after it started: **SIGNOFF FAIL**, 25 checks passed, ``routing``, ``drc`` and ``electrical`` failed, and six did not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r29
   * - ``slack``
     - PASS, every mode and corner: setup +0.125 ns at the slow corner in ``func`` and ``mbist`` (``u_fit_solver.right0[1]`` to ``right_shift[4]``), hold +0.043 ns at the fast corner (``u_fit_control.model0_a_men`` to ``model_bank0.u_macro/A_MEN``), +0.218 ns at the slow corner; recovery, removal, output setup and hold and pulse widths met
   * - ``electrical``
     - FAIL on one net in every mode at the slow corner: ``_338735_`` (an ``sg13g2_nor4_2`` of ``raw_bank0``'s BIST compare, placed 540 um south of its register) drives ``raw_bank0.u_bist.bist_flags[6]/D`` with no buffer, 2.628 ns of slew for 2.507 ns; capacitance and fanout met at every corner, and slew at the typical and fast corners; ``frame_bank0``'s ``B_BIST_CLK`` (r28n's miss) is met
   * - ``routing``
     - FAIL: 15,555 Metal2, 2,063 Metal3 and 692 Metal4 Min_Area markers and 12 Metal2 spacing markers, the database without the router's patches (above); and the ``top_layer`` item, the 49 signal ports' TopMetal2 pins on their bond pads (the pending ``tool:`` row)
   * - ``drc``
     - FAIL: six M2.b markers (Metal2 space or notch), among them (642.88, 496.63) um, where ``routing`` also put a Metal2 spacing marker on net ``_031946_``; whether missing patches make these notches was not shown. The kit's extra rules were not run (over 10,000 cells), and the 899 Pad.fR markers where bond pads meet their I/O cells are not counted
   * - ``lvs``
     - PASS (the macros, bond pads and I/O fillers as black boxes)
   * - ``parasitics``
     - PASS: none of 108,441 nets with no or partial parasitics at any corner
   * - ``antenna``
     - PASS
   * - ``clocks``
     - PASS: clock-pin slew at the typical corner 89.5 ps (150 ps allowed); port skew within limits in every mode
   * - ``ir``
     - PASS: 0.331% on VDD and 0.364% on VSS (1.6% allowed) over the peak-load window
   * - ``power``
     - PASS: 123.8 mW in the peak-load window (typical corner, workload run)
   * - ``bench``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``, ``crossings``, ``design``, ``size``, ``structure``, ``placement``, ``macros``, ``grid``, ``corners``, ``constrained``, ``exceptions``, ``sdc``, ``goals``
     - PASS; shot cycles 8,182, dropped shots 0
   * - ``lock``
     - not applicable in the clone's folder (no locked limits beside it); ``signoff run --only lock`` in the working checkout at the commit after r29's passed
   * - ``record``
     - not applicable: it wrote 22 figures to ``runs/signoff.csv`` (committed with this record), against which the next ``--record`` run compares
   * - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - not applicable in this configuration

The own checks ran after it in the same command, on the same final database and sign-off's outputs:

* clock tree: insertion 3.080 ns and skew 0.534 ns over every ``core_clk`` sink on sign-off's slow-corner wires, SRAM clock pins included (PASS);
* electromigration at 1.25 times the peak-load power: 36.34% of the DC limit at worst (a Metal1 rail segment of VDD; VSS 23.67%), against 70% (PASS);
* utilization 60.62% (PASS); signal layers (PASS); scan enables 0 under ``wfp_func.sdc`` and ``wfp_mbist.sdc`` on all 9,831 SCE pins (PASS);
* scan chains: eight of 1,227 or 1,228 flops, none inverting (PASS), and the shift simulation of every chain on the final netlist (PASS);
* four-state check on the final netlist in ``func`` and ``mbist`` (PASS; ``mbist_fail`` ended at 1 in the ``mbist`` run, as on r11 and r25s, the known item of the README);
* views read back (PASS), the peak-load window and each unit's busy share in it (the fit sequencer 68.20%, each lane 41.09%, the solver 19.00%, the matched filter 4.48%; PASS), the power report (``r29_closure/r29_power_report.txt``: static drop 0.331% VDD and 0.364% VSS, 0.413% and 0.454% at 1.25 times, the twelve supply pads' currents 10.9 to 19.0 mA; PASS), supply links (PASS), fill (PASS), the fill-coupling bound (50 nets, 36.9 fF in all, at most 39.81% of one net's capacitance, ``_037022_``), split nets (``spef_split_nets: PASS, 108441 nets read``);
* every own check's bad input failed as it must, and no own check failed: the command's only error was sign-off's verdict.

Beside them, on r29's final database: the pad table (``doc/pads.rst``, 67 pads, PASS) and the interface timing at the pins in ``func`` and ``shift`` (``doc/integration.rst``), both run from the working checkout on r29's results; and the timing with the kit's newer standard-cell view (``make timing-kit-view``'s script on sign-off's own parasitics; ``r29_closure/kit_view/``): with revision 0.1.4 setup reads -0.090 ns at the slow corner in ``func`` and ``mbist`` (6 endpoints, -0.374 ns in all) where the platform's 0.1.3 reads +0.125 ns, and hold stays met (+0.020 ns at the fast corner, +0.180 ns at the slow); the script matched its 0.1.3 figures to sign-off's report item by item.

The worst setup path at sign-off (``u_fit_solver.right0[1]`` to ``right_shift[4]``, +0.125 ns) runs through 14 ``rebuffer`` cells in a row that the ECO's setup repair left; the placement stage takes such chains out after its repair (``flow/unbuffer.tcl``), the ECO stage does not.

Pictures and excerpts
=====================

* ``r29_closure/r29_placed.png``: r29 placed; the raw banks' fences, now six rows deep, under the raw banks (north-west).
* ``r29_closure/r29_eco_routed.png``: r29's ECO result (routed, before fill), cells and macros.
* ``r29_closure/r29_eco_routed_grid_clock.png``: the same database with the power grid and the clock nets.
* ``r29_closure/r29_excerpts.txt``: the fences, the floorplan check, each stage's timing summary, the routed chip's worst paths, the shift-mode hold of the scan link, the ECO's summary lines and repair tables, its last misses, the flow's report on its result, and the three extractions in one session.
