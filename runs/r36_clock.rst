======================================================================
r36 and r37: the clock gates balanced in the ECO, and the fanout stage
======================================================================

r35 laid out the mended RTL and failed sign-off's ``structure`` check on one buffer that its ECO stage left unconnected, and the own clock check on 0.714 ns of skew between two BIST register stages (run record r35).
r36 reran the ECO stage and the stages after it on r35's routed chip, with the unconnected-cell removal of ``8803fca`` and the clock gate balance of ``4941584``; r37 added the fanout stage of ``cd790ee`` after r36's ECO stage.
Synthesis, floorplan, placement, the tree and routing are r35's, whose stage keys these commits keep (``route-299f3e4a3e31``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Where and what
     - Time (UTC, from the logs)
   * - r36
     - a worktree of ``4941584`` with ``build`` linked to r35's build folder; ``make final views`` on eight threads (the configuration's ``NUM_CORES``) ran the ECO stage (key ``eco-c89c09b9dc4c``), the last stage and the views; sign-off (signoff 1.6d, ``-j 6 --record``) and the clock check after it
     - ECO 09:01 to 11:43, last stage and views to 11:57; sign-off 12:03 to 12:47
   * - r37
     - a copy of r36's build folder taken after its ECO stage, with a worktree of ``cd790ee``; ``make final views`` on eight threads ran the fanout stage (key ``fanout-73a09603b16d``), the last stage and the views; sign-off (``-j 9 --record``), the own checks and the generated tables
     - fanout stage 11:51 to 12:33, last stage and views to 12:48; sign-off 12:48 to 13:32; own checks 12:48 to 13:01 and from 13:32

``main`` differs from ``cd790ee`` in the flow only by the comment at the head of ``flow/eco_fanout.tcl`` (``7dc3f8d``), which changes the fanout stage's key, so ``make final`` on ``main`` runs that stage and the last stage again with the same steps.

The ECO stage of r36
====================

Before its first repair the stage read the clock gates on its own slow-corner extraction of r35's routed chip (``flow/eco_clock.tcl``; late arrivals with the SDC's derates, ``r36_clock/r36_eco_rounds.txt``): the registers spread from 2.517 to 3.324 ns, median 2.865 ns.
``frame_bank1``'s stage registers had a mean of 2.523 ns, more than 0.2 ns ahead of the median, and the tree buffer that its gate drives was resized from ``sg13g2_buf_16`` to ``sg13g2_buf_4``, which the same wires time at a mean of 2.704 ns.
``model_bank1``'s gate drove its tree buffer 239 um away, with a mean of 3.249 ns; the buffer moved beside the gate.
No other gate was changed.

.. code-block:: text

   eco after round 1: worst setup slack 0.000 ns, worst hold slack -0.153 ns, 5 slew, capacitance and fanout misses
   eco clock after round 1: 9023 core_clk registers from 2.617 ns to 3.116 ns, median 2.835 ns, spread 0.498 ns
   eco after round 2: worst setup slack 0.000 ns, worst hold slack 0.000 ns, 1 slew, capacitance and fanout misses
   eco round 3: the setup repair stopped with GRT-0703; its changes so far are kept
   eco round 3: wire36378 (sg13g2_buf_1) left unconnected, removed
   eco after round 3: worst setup slack 0.000 ns, worst hold slack 0.000 ns, 1 slew, capacitance and fanout misses

On round 1's routes ``model_bank1``'s stage registers came at 2.626 to 2.762 ns and ``frame_bank1``'s at 2.675 to 2.694 ns.
Round 1's hold misses were at ``model_bank1``'s BIST write data (``A_BIST_DIN[27]`` -0.15 ns), whose registers now launch about 0.5 ns earlier, and at ``frame_bank1``'s write data (``A_DIN[26]`` -0.09 ns) as in r35; round 2 mended them.
Round 3's setup repair stopped with ``GRT-0703`` as r35's round 2 had, and left the same buffer, ``wire36378``, with no net on its signal pins; the stage removed it.
The one miss left after rounds 2 and 3 was a fanout of the flow's timer: ``place28430/X`` at 10 after round 2, and after round 3 ``place28392/X`` at 9 of 8 loads, one of them an antenna diode.

Sign-off r36
============

**SIGNOFF OPEN**: 26 checks passed, ``size`` and ``routing`` are open on their pending rows only (87,063 cells; ``top_layer``, the same 49 ports), and six did not apply (``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults``, ``record``).
``structure`` passed.
Setup +0.202 ns at the slow corner in ``func`` and ``mbist`` (``filt_bank1.u_macro/A_DOUT[38]`` to ``filt_bank1.u_bist.read_data[38]``), hold +0.024 ns at the fast corner (``model_bank0``'s BIST write data) and +0.074 ns at the slow corner (``model_bank1.u_bist.macro_din[10]`` to the macro's ``A_BIST_DIN[10]``); DRC with density clean, LVS 354,349 instances compared with no open or short, IR 0.323% and 0.352%, 123.3 mW (``r36_clock/r36_excerpts.txt``).
``electrical`` passed, while sign-off's own ``max_fanout`` report of every mode and corner lists ``place28392/X`` at 9 loads for 8 (violated, with an empty slack column); the help does not say whether the check leaves out antenna diodes, so this run does not show why the two differ.
The own clock check on sign-off's slow-corner wires: insertion 2.983 ns and skew 0.484 ns over every ``core_clk`` sink, from 2.499 ns at ``frame_bank0.u_bist``'s flops to 2.983 ns at ``u_framer.write_enable[0]`` (PASS); the flow's own extraction read the same (``make check-clock-tree-extracted``).
No other own check ran on r36.

The fanout stage of r37
=======================

The stage (``flow/eco_fanout.tcl``) found one driver over Liberty's fanout limit on r36's ECO database and gave it an ``sg13g2_buf_2`` for the two loads with the most setup slack (the antenna diode stayed), with every other cell fixed; the chip was routed again along the kept global routes (no violation left, no antenna net) and extracted (``r36_clock/r37_fanout.txt``):

.. code-block:: text

   fanout stage: place28392/X drove 9 loads (limit 8); eco_fanout_037859 (sg13g2_buf_2) takes 2 of them, with setup slack from 5.730 to 5.731 ns
   fanout stage at the end: worst setup slack 0.000 ns, worst hold slack 0.000 ns, 0 slew, capacitance and fanout misses, 0 drivers over their fanout limit

Sign-off r37
============

**SIGNOFF OPEN** (signoff 1.6d, ``-j 9 --record``, 12:48 to 13:32 UTC): 26 checks passed, ``size`` and ``routing`` are open on their pending rows only, and six did not apply, as in r36; the ``max_fanout`` reports list no driver.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r37
   * - ``size``
     - OPEN: 87,063 cells at synthesis, buffers and ties aside (at most 48,000; the pending row)
   * - ``routing``
     - OPEN: no open, short or rule violation; ``top_layer`` counts the same 49 signal ports (the pending ``tool:`` row)
   * - ``slack``
     - PASS, every mode and corner: setup +0.216 ns at the slow corner in ``func`` and ``mbist`` (``filt_bank1.u_macro/A_DOUT[39]`` to ``filt_bank1.u_bist.read_data[39]``), ``shift`` +23.605 ns; hold +0.022 ns at the fast corner (``model_bank0.u_bist.macro_din[27]`` to the macro's ``A_BIST_DIN[27]``), +0.075 ns at the slow corner
   * - ``structure``, ``electrical``, ``clocks``
     - PASS: no undriven pin; no slew, capacitance or fanout miss at any corner in any mode; clock-pin slew at the typical corner 89.9 ps (150 ps allowed); port skew within limits
   * - ``drc``, ``lvs``, ``antenna``, ``parasitics``
     - PASS: 591 KLayout rules with density, no marker; LVS 354,342 instances, 110,313 nets and 53 ports compared, no open or short; no antenna net
   * - ``ir``, ``power``
     - PASS: 0.323% on VDD and 0.352% on VSS (1.6% allowed); 123.3 mW in the peak-load window (typical corner)
   * - ``bench``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``, ``crossings`` and the rest
     - PASS; shot cycles 8,182, dropped shots 0; the gate-level bench on the synthesized and the final netlist, with the BIST

Sign-off's ``clock_skew_ns`` figure, which it records without a limit, reads 0.700 ns on r37 (0.714 ns on r36); the specification's skew is judged by the own clock check over every ``core_clk`` sink (below).

Own checks on r37
=================

The own checks ran in r37's folder at ``cd790ee``, those that do not read sign-off's outputs beside it and the rest after it; ``r36_clock/r37_own_checks.txt`` holds their lines.

* Passed: the clock tree, insertion 2.970 ns and skew 0.471 ns over every ``core_clk`` sink on sign-off's slow-corner wires (3.5 and 0.6 ns allowed), from 2.499 ns at ``frame_bank0.u_bist``'s flops to 2.970 ns at ``u_framer.frame0_a_din[20]``, the SRAM clock pins from 2.540 to 2.832 ns (r35: 3.093 and 0.714 ns, FAIL); utilization 60.81%; scan chains (eight of 1,233 or 1,234 flops, none inverting) and their shift on the final netlist; the four-state check on the final netlist in ``func``, ``mbist`` (``mbist_fail`` at 0) and ``shift``; signal layers (standing in for ``top_layer``); scan enables (all 9,875 SCE pins at 0 under ``wfp_func.sdc`` and ``wfp_mbist.sdc``); views read back with the corners' order on 24 arcs; the peak-load window; supply links; fill; the registers that the ``mbist`` SDC leaves untimed (16 and 18, held cleared); split nets (none); electromigration, 28.35% of the DC limit at worst (a Metal1 rail segment of VSS); the power report, static drop 0.403% on VDD and 0.440% on VSS at 1.25 times the window's power (``r36_clock/r37_power_report.txt``). Every bad input failed as it must.
* Figures: the timing repair's ``rebuffer`` cells number 268 in 171 chains, the longest of 39, as in r35; one of sign-off's reported setup paths in ``func`` and one in ``mbist`` runs through one ``rebuffer`` cell.
* The fill-coupling measurement took 62 paths within 0.5 ns of failing and bounds the fill's coupling on their 50 longest nets at 203.2 fF in all, at most 38.15% of one net's capacitance (``net36375``, 9.96 of 26.1 fF); r35 read 34.00% and r31 26.53%. It is a measurement, not a limit.

The timing with the kit's standard-cell view 0.1.4 beside the platform's 0.1.3 (``make timing-kit-view DOC_RUN=r37``, ``r36_clock/kit_view/``): setup -0.049 ns at the slow corner on 4 endpoints (-0.093 ns in all) against +0.216 ns, and hold -0.006 ns at the fast corner on one endpoint, ``model_bank0.u_macro/A_BIST_DIN[27]`` from its BIST stage register, against +0.022 ns; its 0.1.3 figures match sign-off's report item by item. r31 read -0.039 ns of setup and +0.006 ns of hold there.

The pad table and the interface timing at the pins were generated from r37's final database and views (``make pad-table interface-timing DOC_RUN=r37``, in ``doc/pads.rst`` and the integration notes); the pad table changed only in the run it names.

Pictures and excerpts
=====================

* ``r36_clock/r37_final.png``: r37's final database, cells and macros.
* ``r36_clock/r36_excerpts.txt`` and ``r36_clock/r37_excerpts.txt``: each check's status and the items of ``routing``, ``slack``, ``drc``, ``lvs``, ``ir`` and ``power``, written from sign-off's ``report.json`` by ``scripts/signoff_excerpt.py``.
* ``r36_clock/r36_eco_rounds.txt``: the ECO stage's lines, with the clock gates' arrivals before round 1 and after each round.
* ``r36_clock/r37_fanout.txt``: the fanout stage's lines.
* ``r36_clock/r37_own_checks.txt``: the own checks' result lines; ``r36_clock/r37_power_report.txt``: the power report; ``r36_clock/kit_view/``: the timing with the kit's cell view.
