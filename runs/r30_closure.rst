=====================================================================
r30: the ECO with its extraction apart, and the closing sign-off
=====================================================================

r30 is one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` (eight threads, the configuration's ``NUM_CORES``) in the clone that ran r29, brought to ``dc69a24`` with nothing else changed in it, and with r29's build folder (RTL ``bc9ac3b``).
From synthesis to the routed chip every stage key of ``dc69a24`` equals r29's, so those stages were not run again: r30's routed chip is the one that r29 built from an empty build folder at ``0e26efb`` (run record r29).
The command ran the ECO stage, the last stage, the views, the whole sign-off and the own checks, with nothing run by hand, in 3 h 09 min.
No run has built this layout from an empty build folder at ``dc69a24``.

What changed, and why
=====================

Since r29, four changes of the ECO stage, each for a line of a report:

* Each extraction resets its scale (``29feca1``): every extraction after the first in a session had come out 1/0.88 times too high at both corners (run record r29).
* The ECO extracts in a process of its own (``feb83ad``), so that the database it writes keeps the router's patches; r29's sign-off ``routing`` read 18,310 Min_Area markers where they were missing.
* A buffer beside each driver whose extracted wires still miss slew or capacitance after ``repair_design`` (``flow/eco_drv.tcl``, ``dc69a24``), and slew repaired to 80% of its limit.
  On r29's routed chip, with the ECO's extraction, ``_338735_`` (``sg13g2_nor4_2``) drove ``raw_bank0.u_bist.bist_flags[6]`` 540 um away over 0.199 pF of routed wire, 2.60 ns of slew for 2.51 ns; ``repair_design``, even with a 20% slew margin, left it, since it estimates each net again from its placement. In one session on that database and extraction the new procedure's buffer brought the net to 0.09 ns.
* The ECO leaves to sign-off the hold of ``spi_mosi`` against the SPI root's test clock (``dc69a24``).
  In the two-corner session this timer gives the test clocks behind the root muxes the slow corner's trunk latency at the fast corner too, and ``u_spi.command_address[0]/D`` read -0.160 ns there before the ECO and after r30's first attempt's round 1, whose hold repair did not take it up, so that every round counted a miss. Sign-off times it one corner at a time: in ``shift`` the D pins take no data, and in ``func`` and ``mbist`` ``spi_mosi`` is timed against ``spi_sclk``; r29's sign-off listed no hold or removal miss from ``spi_mosi`` in any mode.

The first attempt
=================

r30 was first started with the flow of ``feb83ad`` (the first two changes only) on the same build folder and seven threads; the session ended during its second ECO round.
Its round 1 read setup met, hold -0.160 ns (the ``spi_mosi`` check above) and 11 slew, capacitance and fanout misses on its own extraction, where r29's round 1, on the inflated extraction, had read -0.430 ns (``r30_closure/r30_excerpts.txt``).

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
     - 385 cells, 775 nets (``repair_design`` 311 buffers on 600 nets, 19 slew and 588 capacitance misses at its margins; one driver buffered by ``eco_drv.tcl``, ``_338735_``; 67 hold buffers); 207 antenna nets on the new routes, none after two passes
     - +0.250 ns
     - met
     - -0.140 ns
     - 10
   * - round 2
     - 82 cells, 146 nets (``repair_design`` 68 buffers on 331 nets, among them 9 fanout misses; no driver left for ``eco_drv.tcl``; 1 cell resized for setup, 12 hold buffers); 15 antenna nets, none after one pass
     - +0.201 ns, one endpoint inside the 0.2 ns margin
     - met
     - met
     - 0

The loop ended after round 2 (setup, hold and the driver limits met), the split-net check found no split net (``spef_split_nets: PASS, 108320 nets read``), and the stage took 1 h 56 min. Its last report read the worst setup slack +0.13 ns; the flow's report on its database in a session of its own read setup and hold met at both corners.
Where round 1's hold miss of -0.140 ns lay was not found: the stage does not print the endpoint, and round 1's database is not kept; round 2's hold repair found 12 endpoints and its routes then read hold met.
The misses after round 1 were not listed either; ``repair_design`` in round 2 counted 4 slew, 9 fanout and 318 capacitance misses at its margins.

Sign-off
========

**SIGNOFF OPEN** (signoff 1.6d, ``-j 8 --record``): 27 checks passed, ``routing`` is open on its ``top_layer`` item alone, the pending ``tool:`` row, and six did not apply. Every check that failed on r29 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r30
   * - ``slack``
     - PASS, every mode and corner: setup +0.202 ns at the slow corner in ``mbist`` (``u_capture.raw0_a_addr[3]`` to ``raw0_a_addr[2]``), +0.275 ns in ``func`` (``u_spi.request_address[5]`` to ``u_regs.read_data[9]``), ``shift`` +23.974 ns; hold +0.030 ns at the fast corner (``u_fit_control.model0_b_addr[4]`` to ``model_bank0.u_macro/B_ADDR[4]``), +0.132 ns at the slow corner; output setup and hold met
   * - ``electrical``
     - PASS: no pin over its slew or capacitance limit at any corner in any mode; fanout at most 8 (``_169812_``)
   * - ``routing``
     - OPEN: no open, short or rule violation (r29: 18,310 Min_Area and 12 Metal2 spacing markers); the ``top_layer`` item counts the 49 signal ports' TopMetal2 pins on their bond pads as nets above Metal5, tried again with signoff 1.6d on r30 with the same 49 (the pending ``tool:`` row)
   * - ``drc``
     - PASS: 591 KLayout rules with density, no marker (r29: six M2.b); the kit's extra rules not run (over 10,000 cells)
   * - ``lvs``
     - PASS: 356,138 instances, 109,565 nets and 53 ports compared, no open or short
   * - ``parasitics``, ``antenna``
     - PASS: none of 108,320 nets without full parasitics at any corner; no antenna net
   * - ``clocks``
     - PASS: clock-pin slew at the typical corner 90.7 ps (150 ps allowed); port skew within limits in every mode
   * - ``ir``, ``power``
     - PASS: 0.331% on VDD and 0.364% on VSS (1.6% allowed); 123.8 mW in the peak-load window (typical corner)
   * - ``bench``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``, ``crossings``, ``design``, ``size``, ``structure``, ``placement``, ``macros``, ``grid``, ``corners``, ``constrained``, ``exceptions``, ``sdc``, ``goals``
     - PASS; shot cycles 8,182, dropped shots 0; 86,765 cells, buffers and ties aside
   * - ``lock``
     - not applicable in the clone's folder (no locked limits beside it); ``signoff run --only lock`` in the working checkout passed at the commit that records r30
   * - ``record``
     - not applicable: it wrote 22 figures to ``runs/signoff.csv`` (committed with this record; setup 0.202301 ns, hold 0.029643 ns, 123.804 mW, 4.97 m of wire)
   * - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - not applicable in this configuration

The own checks ran after it in the same command, on the same final database and sign-off's outputs:

* clock tree: insertion 3.098 ns and skew 0.555 ns over every ``core_clk`` sink on sign-off's slow-corner wires, SRAM clock pins from 2.565 to 2.857 ns (PASS);
* electromigration at 1.25 times the peak-load power: 36.14% of the DC limit at worst (a Metal1 rail segment of VDD), against 70% (PASS);
* utilization 60.57% (PASS); signal layers (PASS); scan enables 0 under ``wfp_func.sdc`` and ``wfp_mbist.sdc`` on all 9,831 SCE pins (PASS);
* scan chains: eight of 1,227 or 1,228 flops, none inverting (PASS), and the shift simulation of every chain on the final netlist, 0 wrong bits (PASS);
* four-state check on the final netlist in ``func`` and ``mbist`` (PASS; ``mbist_fail`` ended at 1 in the ``mbist`` run, the known item of the README);
* views read back (PASS), the peak-load window and each unit's busy share (the fit sequencer 68.18%; PASS), the power report (``r30_closure/r30_power_report.txt``: static drop 0.413% VDD and 0.454% VSS at 1.25 times, the twelve supply pads 10.9 to 19.0 mA; PASS), supply links (PASS), fill (PASS), split nets (PASS);
* the fill-coupling measurement **failed**: ``CRITICAL NETS FAIL: no setup path within 0.5 ns of failing``. It chose its paths on the final stage's nominal extraction, where r30's worst ``func`` path lies more than 0.5 ns from failing; sign-off, on the slow corner's wires scaled by 1.12, reads +0.275 ns. The measurement now chooses them on the views' slow-corner SPEF, as sign-off scales it (the commit that records r30); run so on r30's final layout from the working checkout, not inside r30's command, it took 54 paths and bounds the fill's coupling on their 50 longest nets at 293.1 fF in all, at most 26.53% of one net's capacitance (``net35532``, 18.14 of 68.4 fF);
* every own check's bad input failed as it must. The command's exit status was 2, from the fill-coupling failure: sign-off's OPEN verdict with only its pending row open returns 0, as r31's command showed.

With the measurement's paths chosen so, ``make -k own-checks own-checks-bad`` ran again at ``fd13b24`` in the same clone on r30's final layout and sign-off outputs (17 min 52 s): every own check passed with the figures above, the fill-coupling bound was the one above, and every bad input failed as it must (exit status 0). That rerun is not part of r30's ``make signoff``.

Beside them, on r30's final database and from the same clone: the pad table (``doc/pads.rst``, 67 pads, PASS), the interface timing at the pins in ``func`` and ``shift`` (``doc/integration.rst``), and the timing with the kit's newer standard-cell view (``make timing-kit-view`` on sign-off's own parasitics; ``r30_closure/kit_view/``, whose header names the run by its variant, ``base``): with revision 0.1.4 setup reads -0.039 ns at the slow corner in ``func`` and ``mbist`` (2 endpoints, -0.045 ns in all: ``gen_lane[0].u_fit_lane.ds_2[15]`` and ``acc_h12[37]``) where the platform's 0.1.3 reads +0.275 and +0.202 ns, ``shift`` +19.786 ns, and hold stays met (+0.006 ns at the fast corner, +0.081 ns at the slow); the script matched its 0.1.3 figures to sign-off's report item by item.

Pictures and excerpts
=====================

* ``r30_closure/r30_eco_routed.png``: r30's ECO result (routed, before fill), cells and macros.
* ``r30_closure/r30_eco_routed_grid_clock.png``: the same database with the power grid and the clock nets.
* ``r30_closure/r30_excerpts.txt``: the first attempt's ECO lines, the ECO's summary lines and setup repair tables, the flow's report on its result, sign-off's verdict lines and notes, the own checks' lines, and the fill-coupling measurement run again.
* The placement, tree and route stages are r29's: ``r29_closure/`` holds their pictures and excerpts.
