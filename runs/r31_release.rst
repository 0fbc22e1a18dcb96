=====================================================================
r31: the release run of release 1.0, from an empty build folder
=====================================================================

r31 is the release run of release 1.0.
A clean clone of ``effc42a`` (RTL ``bc9ac3b``, flow ``dc69a24``; the commits between them changed records, documents and the fill-coupling measurement's choice of paths, ``fd13b24``), with ``build`` linked to an empty folder, ran one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` on eight threads (the configuration's ``NUM_CORES``), with nothing run by hand, from 17:21 to 22:47 UTC, 5 h 25 min in all.
It ran synthesis, the floorplan with scan, placement, the clock tree, global routing with its repair, detailed routing, the ECO stage, the last stage with seal ring and fill, the hand-off views, the whole sign-off (signoff 1.6d) and the own checks with their bad inputs.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stages
     - Time (from the logs' times)
   * - synthesis, floorplan, scan, placement and its repair, clock tree
     - 16 min
   * - global route with its repair
     - 34 min
   * - detailed route, filler cells
     - 41 min
   * - ECO, two rounds
     - 2 h 23 min (r30: 1 h 56 min; a CI run and a four-state probe shared the machine for part of it)
   * - last stage (fill, GDS with seal ring, report)
     - 9 min
   * - views
     - 12 min
   * - sign-off
     - 46 min (21:37 to 22:23)
   * - own checks and their bad inputs
     - 24 min (22:23 to 22:47), beside the pad table, interface timing and kit-view runs

The flow repeats itself
=======================

Every database that r31 wrote from synthesis to the routed chip is byte for byte the one that r29 wrote from an empty build folder at ``0e26efb`` under the same stage keys (equal ``md5sum`` of ``3_6_place_repair_timing.odb``, ``4_cts.odb``, ``5_2_route.odb`` and ``5_3_fillcell.odb``), but ``5_1_grt.odb``, whose file is 104 bytes longer while every line of its log but the run time is the same and the routed database after it is equal.
r31's ECO database (``5_4_eco.odb``) is byte for byte r30's, whose ECO ran on r29's routed chip under the flow of ``dc69a24``; its lines are r30's line for line.
Its final netlist is r30's file too; its GDS is not the same file, and was not compared further. So its sign-off lines, its ``runs/signoff.csv`` (the same file), its own checks' figures, its pictures (the same files) and its power, pad-table, interface and kit-view outputs are r30's; only the run times differ.

ECO
===

As r30, line for line (run record r30): round 1 changed 385 cells and 775 nets (one driver buffered by ``eco_drv.tcl``, ``_338735_``) and read setup met, hold -0.140 ns and 10 slew, capacitance or fanout misses on its own extraction; round 2 changed 82 cells and 146 nets and met all three; the split-net check found no split net.

Sign-off
========

**SIGNOFF OPEN** (signoff 1.6d, ``-j 8 --record``): 27 checks passed, ``routing`` is open on its ``top_layer`` item alone, the pending ``tool:`` row, and six did not apply. Its lines are r30's but for the checks' run times (``r31_release/r31_excerpts.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r31
   * - ``slack``
     - PASS, every mode and corner: setup +0.202 ns at the slow corner in ``mbist`` (``u_capture.raw0_a_addr[3]`` to ``raw0_a_addr[2]``), +0.275 ns in ``func`` (``u_spi.request_address[5]`` to ``u_regs.read_data[9]``), ``shift`` +23.974 ns; hold +0.030 ns at the fast corner (``u_fit_control.model0_b_addr[4]`` to ``model_bank0.u_macro/B_ADDR[4]``), +0.132 ns at the slow corner; output setup and hold met
   * - ``electrical``
     - PASS: no pin over its slew or capacitance limit at any corner in any mode; fanout at most 8 (``_169812_``)
   * - ``routing``
     - OPEN: no open, short or rule violation (r29: 18,310 Min_Area and 12 Metal2 spacing markers); the ``top_layer`` item counts the 49 signal ports' TopMetal2 pins on their bond pads as nets above Metal5, tried again with signoff 1.6d on r31 with the same 49 (the pending ``tool:`` row)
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
     - not applicable in the clone's folder (no locked limits beside it); ``signoff run --only lock`` in the working checkout passed at the commit that records r31
   * - ``record``
     - not applicable: it wrote 22 figures to ``runs/signoff.csv`` (committed with this record, equal to r30's file: setup 0.202301 ns, hold 0.029643 ns, 123.804 mW, 4.97 m of wire)
   * - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - not applicable in this configuration

Own checks
==========

The own checks ran after it in the same command, on the same final database and sign-off's outputs, with the figures of r30's:

* clock tree: insertion 3.098 ns and skew 0.555 ns over every ``core_clk`` sink on sign-off's slow-corner wires, SRAM clock pins from 2.565 to 2.857 ns (PASS);
* electromigration at 1.25 times the peak-load power: 36.14% of the DC limit at worst (a Metal1 rail segment of VDD), against 70% (PASS);
* utilization 60.57% (PASS); signal layers, the item that stands in for sign-off's ``top_layer`` (PASS); scan enables 0 under ``wfp_func.sdc`` and ``wfp_mbist.sdc`` on all 9,831 SCE pins (PASS);
* scan chains: eight of 1,227 or 1,228 flops, none inverting (PASS), and the shift simulation of every chain on the final netlist, 0 wrong bits (PASS);
* four-state check on the final netlist in ``func`` and ``mbist`` (PASS; ``mbist_fail`` ended at 1 in the ``mbist`` run, a fault of the check's zero-delay simulation, verification notes, section Four-state check on the final netlist);
* views read back (PASS), the peak-load window and each unit's busy share (the fit sequencer 68.18%; PASS), the power report (``r31_release/r31_power_report.txt``, with the drop maps ``r31_VDD_drop.png`` and ``r31_VSS_drop.png``: static drop 0.413% VDD and 0.454% VSS at 1.25 times, the twelve supply pads 10.9 to 19.0 mA; PASS), supply links (PASS), fill (PASS), split nets (PASS);
* the fill-coupling measurement, with its paths chosen on the views' slow-corner SPEF as sign-off scales it: it took 54 paths within 0.5 ns of failing and bounds the fill's coupling on their 50 longest nets at 293.1 fF in all, at most 26.53% of one net's capacitance (``net35532``, 18.14 of 68.4 fF) (PASS; in r30's command it had failed, choosing its paths on the nominal extraction);
* every own check's bad input failed as it must. The command's exit status was 0: sign-off's verdict (OPEN) with only its pending row open returns 0; r30's status 2 came from its fill-coupling failure alone.

Beside them, on r31's final database and from the same clone, while the command ran sign-off (pad table, interface timing) and once sign-off's report existed (kit view): the pad table (``doc/pads.rst``, ``make pad-table DOC_RUN=r31``, 67 pads, PASS), the interface timing at the pins in ``func`` and ``shift`` (``make interface-timing DOC_RUN=r31``, in the integration notes), both equal to r30's but for the run's name, and the timing with the kit's newer standard-cell view (``make timing-kit-view DOC_RUN=r31`` on sign-off's own parasitics, ``r31_release/kit_view/``), equal to r30's line for line: with revision 0.1.4 setup reads -0.039 ns at the slow corner in ``func`` and ``mbist`` (2 endpoints, -0.045 ns in all: ``gen_lane[0].u_fit_lane.ds_2[15]`` and ``acc_h12[37]``) where the platform's 0.1.3 reads +0.275 and +0.202 ns, ``shift`` +19.786 ns, and hold stays met (+0.006 ns at the fast corner, +0.081 ns at the slow); the script matched its 0.1.3 figures to sign-off's report item by item.

Pictures and excerpts
=====================

* ``r31_release/r31_eco_routed.png``: r31's ECO result (routed, before fill), cells and macros; the file is r30's, byte for byte, as the database is.
* ``r31_release/r31_eco_routed_grid_clock.png``: the same database with the power grid and the clock nets.
* ``r31_release/r31_excerpts.txt``: the ECO's lines, sign-off's verdict lines and notes, the own checks' lines, and the stage databases' md5 sums beside those of r29's and r30's build folder.
* ``r31_release/r31_power_report.txt``, ``r31_VDD_drop.png``, ``r31_VSS_drop.png``: the power report of the peak-load window and the static drop map of each rail at 1.25 times its power.
* ``r31_release/kit_view/``: timing with the kit's 0.1.4 cell view on r31's final database.
* r29's record holds the placement picture of the same databases (``r29_closure/r29_placed.png``).
