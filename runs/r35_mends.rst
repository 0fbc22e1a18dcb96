=====================================================
r35: the mended RTL laid out again from synthesis
=====================================================

r35 lays out the RTL that holds the five mends made after release 1.0 (merges ``e440a9c`` and ``c6e6ec0``): the dig side's configuration load when it leaves reset, the fire synchronizer on the dig reset, the SPI request dropped while the core registers wait in reset, the tracker's unsigned measurement and its search with return hops.
A clean worktree of ``c6e6ec0``, with ``build`` linked to an empty folder on a machine that had none of the earlier build folders, ran ``make final views`` on eight threads (the configuration's ``NUM_CORES``), from 02:40 to 06:47 UTC.
Sign-off (signoff 1.6d, ``-j 9 --record``) and the own checks then ran in the same folder at ``839fbaa``, whose stage keys are those of ``c6e6ec0`` (the commits between them change tests, documents and the sign-off excerpt script), from 06:48 UTC.
The flow is release 1.0's but for the ECO stage's round reports (``d5330ff``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stages
     - Time (from the logs' times)
     - Result
   * - synthesis, floorplan, scan, placement and its repair, clock tree
     - 15 min
     - 87,063 logic cells at synthesis (86,765 in r31), ``synth_cells`` 180,610 (179,954)
   * - global route with its repair
     - 37 min
     - slow setup -0.082 ns on 9 endpoints (r31: -0.049 ns on 4), inside the 0.2 ns gate; 30 slew and 23 capacitance misses left to the ECO
   * - detailed route, filler cells
     - 32 min
     - no violation; 206 antenna nets for the ECO's repair
   * - ECO, three rounds
     - 2 h 25 min
     - see below
   * - last stage and views
     - 16 min
     -

ECO
===

The ECO stage needed all three of its rounds, where r31 needed two:

.. code-block:: text

   eco after round 1: worst setup slack 0.000 ns, worst hold slack -0.102 ns, 3 slew, capacitance and fanout misses
   eco round 2: the setup repair stopped with GRT-0703; its changes so far are kept
   eco after round 2: worst setup slack 0.000 ns, worst hold slack -0.075 ns, 2 slew, capacitance and fanout misses
   eco after round 3: worst setup slack 0.000 ns, worst hold slack 0.000 ns, 0 slew, capacitance and fanout misses

Round 1 changed 343 cells and 679 nets, round 2 54 cells and 106 nets, round 3 49 cells and 95 nets.
The hold misses after rounds 1 and 2 were again at ``frame_bank1``'s write data at the slow corner (round 2: ``A_DIN[26]`` -0.08 ns and ``A_DIN[23]`` -0.04 ns, from ``u_framer.frame0_a_din`` through one ``sg13g2_buf_8``; ``r35_mends/r35_eco_rounds.txt``), as in r31's round 1.

Round 2 is the first round since r28 in which the setup repair stopped with ``GRT-0703``.
The repair was at its first pass, removing a buffer from a path 0.161 ns inside its 0.2 ns margin: it had disconnected ``wire36378`` (``sg13g2_buf_1``), whose input and output were on ``net36378`` and ``net36377`` in round 1's database, but had not deleted it when the global router's incremental update failed.
The stage kept the repair's changes as it was written to, so the final database holds ``wire36378`` with no net on either signal pin (read from the kept round databases and the final database).
That is what sign-off's ``structure`` check found (below); the caught error did not leave a sound round.
Since ``8803fca`` the ECO stage removes any cell that a stopped repair leaves with no net on a signal pin; on r35's final database that selection finds ``wire36378`` alone.
That change alters the ECO stage's key, so its effect is shown only by the next run of the stage.

Sign-off
========

**SIGNOFF FAIL** (signoff 1.6d, ``-j 9 --record``, 06:48 to 07:21 UTC): 25 checks passed, ``structure`` failed, ``size`` and ``routing`` are open on their pending rows, and six did not apply (``lock`` in a worktree without locked limits beside it, ``frozen``, ``rebuilt``, ``levels``, ``faults``, ``record``, which wrote its 22 figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r35
   * - ``structure``
     - FAIL: ``wire36378.A`` undriven, the buffer that the ECO's second round disconnected and kept (above); the other five items passed
   * - ``size``
     - OPEN: 87,063 cells at synthesis, buffers and ties aside (at most 48,000; the pending row)
   * - ``routing``
     - OPEN: no open, short or rule violation; ``top_layer`` counts the same 49 signal ports (the pending ``tool:`` row)
   * - ``slack``
     - PASS, every mode and corner: setup +0.136 ns at the slow corner in ``func`` and ``mbist`` (``filt_bank1.u_macro/A_DOUT[39]`` to ``filt_bank1.u_bist.read_data[39]``), ``shift`` +23.562 ns; hold +0.012 ns at the fast corner (``frame_bank1.u_bist.macro_din[28]`` to the macro's ``A_BIST_DIN[28]``), +0.139 ns at the slow corner
   * - ``electrical``, ``clocks``
     - PASS: no slew, capacitance or fanout miss at any corner in any mode; clock-pin slew at the typical corner 86.7 ps (150 ps allowed); port skew within limits
   * - ``drc``, ``lvs``, ``antenna``, ``parasitics``
     - PASS: 591 KLayout rules with density, no marker; LVS 354,382 instances, 110,303 nets and 53 ports compared, no open or short; no antenna net
   * - ``ir``, ``power``
     - PASS: 0.323% on VDD and 0.352% on VSS (1.6% allowed); 123.3 mW in the peak-load window (typical corner)
   * - ``bench``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``, ``crossings`` and the rest
     - PASS; shot cycles 8,182, dropped shots 0; the gate-level bench on the synthesized and the final netlist, with the new cases and the BIST

r31's figures for release 1.0's RTL were setup +0.202 ns (``mbist``) and +0.275 ns (``func``), hold +0.030 ns, 123.8 mW and 0.331% and 0.364% of drop.

Own checks
==========

The own checks ran in the same folder, those that do not read sign-off's outputs beside it (06:48 to 06:59) and the rest after its parasitics and timing (from 07:11); ``r35_mends/r35_own_checks.txt`` holds their lines.

* Passed: utilization 60.80%, scan chains (eight of 1,233 or 1,234 flops, none inverting) and their shift on the final netlist, the four-state check on the final netlist in ``func``, ``mbist`` (``mbist_fail`` at 0) and ``shift``, signal layers (standing in for ``top_layer``), scan enables (all 9,875 SCE pins at 0 under ``wfp_func.sdc`` and ``wfp_mbist.sdc``), views read back with the corners' order on 24 arcs, the peak-load window, supply links, fill, the registers that the ``mbist`` SDC leaves untimed (16 and 18, held cleared), split nets (none) and electromigration; every bad input failed as it must.
* Failed: the clock tree. Insertion is 3.093 ns (3.5 ns allowed) but the skew over every ``core_clk`` sink is 0.714 ns against 0.6 ns, from 2.379 ns at ``frame_bank1.u_bist``'s flops to 3.093 ns at ``model_bank1.u_bist``'s, both BIST register stages behind their clock gates (r31: 0.555 ns); the SRAM clock pins lie from 2.539 to 2.842 ns. This is a miss of the specification's skew target on this layout.
* Figures: the timing repair's ``rebuffer`` cells number 268 in 171 chains, the longest of 39, on none of sign-off's reported setup paths (r34 on release 1.0's layout: 157, 126 and 7).
* The power report, started once before sign-off had written its ``report.json``, failed then as it must (cannot run) and passed when run again after it (static drop 0.403% on VDD and 0.440% on VSS at 1.25 times the window's power, ``r35_mends/r35_power_report.txt``), and electromigration reads 28.64% of the DC limit at worst (a Metal1 rail segment of VSS).
* The fill-coupling measurement took 61 paths within 0.5 ns of failing and bounds the fill's coupling on their 50 longest nets at 205.1 fF in all, at most 34.00% of one net's capacitance (``net36449``, 7.75 of 22.8 fF); r31 read 26.53%. It is a measurement, not a limit.

Not run on r35: the pad table, the interface timing at the pins and the timing with the kit's 0.1.4 cell view, so the pad table and the integration notes' interface timing are still r31's, of release 1.0's layout.

Pictures and excerpts
=====================

* ``r35_mends/r35_final.png``: the final database, cells and macros.
* ``r35_mends/r35_excerpts.txt``: each check's status and the items of ``routing``, ``slack``, ``drc``, ``lvs``, ``ir`` and ``power``, written from sign-off's ``report.json`` by ``scripts/signoff_excerpt.py``.
* ``r35_mends/r35_eco_rounds.txt``: the ECO stage's lines and the hold endpoints of its round reports.
* ``r35_mends/r35_own_checks.txt``: the own checks' result lines.
