=====================================================================
r33: the ECO stage with its round reports, on r32's routed chip
=====================================================================

r33 runs the ECO stage as changed at ``d5330ff`` and the stages after it on r32's routed chip.
The change writes, after each ECO round, the round's endpoints behind its 'after round' figures (the ten worst setup endpoints at the slow corner and the ten worst hold endpoints at either corner in each clock group, the worst hold path of each group in full, and every slew, capacitance and fanout violator) to ``5_4_eco_roundN.rpt`` and the log, and keeps the round's routed database as ``5_4_eco_roundN.odb`` (``flow/eco_report.tcl``, ``flow/extract.tcl``); it changes no repair, route or extraction.
The clone of r32 (``/work/wt/r32`` on this machine, with r32's build folder) was moved to ``d5330ff`` and ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` on eight threads from 06:37 UTC.
The stage keys of synthesis to the detailed route are the same at ``d5330ff`` as at ``8a77c39``, so the run took r32's databases to the routed chip (byte for byte r29's and r31's, run record r32) and started at the ECO stage, whose key the change moved.
It is a run on a build folder that an earlier run left, not one from an empty build folder; r31 stays the release run.

The round reports change nothing else: r33's ECO database (``5_4_eco.odb``) is byte for byte r31's and r30's, and its final netlist (``6_final.v``) is r31's, so its lines are r31's line for line, the round reports and the kept round databases aside (``md5sum`` in the excerpts).
The four-state check as changed after the release (``b5f5c41``) ran on that final netlist beside the run and passed; so it has now run on the release's final netlist.
The last stage and the views ended before 11:30 UTC. At 11:59 UTC, when this record was last written, its sign-off (signoff 1.6d, ``-j 8 --record``) was under way: 22 checks had passed, ``slack``, ``electrical``, ``corners``, ``gatesim``, ``antenna`` and ``power`` among them, and ``routing`` was OPEN on its ``top_layer`` item alone, with the same 49 signal ports on TopMetal2 at their bond pads, so the pending ``tool:`` row was tried again on a final database with signoff 1.6d and stands; The sign-off was stopped at 12:02 UTC, after its ``ir`` check (23 checks had then passed), when the machine ended every run; ``drc``, ``lvs`` and the own checks had not reported. So r33 has no sign-off verdict of its own. r34 ran sign-off and the own checks again on r33's databases: SIGNOFF OPEN with only the pending ``tool:`` row open, every figure r31's (run record r34).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (from the log's lines and the files' times)
     - r31
   * - ECO, two rounds, with the round reports and kept round databases
     - 4 h 10 min (06:37 to 10:47; a CI rehearsal shared the machine to 07:09)
     - 2 h 23 min
   * - last stage (fill, GDS with seal ring, report), views
     - from 10:47, before the sign-off
     - 9 min and 12 min
   * - sign-off
     - stopped at 12:02 after ``ir`` (23 checks passed, ``routing`` open on ``top_layer``, as r31); finished as r34
     - 46 min

ECO round 1, located
====================

Round 1 read, as in r30 and r31, setup met, hold -0.140 ns and 10 slew, capacitance or fanout misses on its own routes extracted as sign-off scales them; its report (``r33_eco_rounds/r33_excerpts.txt``) now says where they are:

* **Hold -0.140 ns** at one endpoint only, ``frame_bank1.u_macro/A_DIN[27]`` at the slow corner: ``u_framer.frame0_a_din[27]`` reaches the pin through two buffers (``max_cap37216`` and ``place28864``, both ``sg13g2_buf_8``) at 3.73 ns, while the macro's clock pin, behind the SRAM leaf ``clock_sram_12``, sees the edge at 3.02 ns and the macro's Liberty hold time is 0.94 ns. The next hold endpoints of ``core_clk`` stand at +0.04 to +0.06 ns (``model_bank0`` ``A_ADDR[0]`` and ``A_MEN``, scan inputs in the solver and the framer).
* **The 10 misses are all fanout**, over the limit of 8 on ten drivers (9 to 17 loads); no slew or capacitance miss stands but those of the output pads' own pins facing the 10 pF board load, which the stage does not count. Each of the ten nets has antenna diodes among its loads (``r33_eco_rounds/fanout_loads.tcl`` on the round's kept database, output ``r33_fanout_loads.txt``): without the diodes no driver has more than 8 loads (``place25351``: 17 loads, 12 of them diodes; ``wire34014``, a clock net to three SRAM clock pins: 13 loads, 10 diodes; ``u_mbist.bist_addr[5]``: 9 loads, 4 diodes). So the round's own antenna repair (207 nets, then 5) made every one of the ten misses, and the timer counts a diode's pin against Liberty's fanout limit as any other input.

Round 2 then split and buffered these drivers: its clock-buffer split took ``wire34014`` for '13 loads' into two ``sg13g2_buf_16``, as r29's round 2 did, and its repair changed 82 cells and 146 nets, as in r31.
This answers, for r30, r31 and r33 alike (their round 1 lines are the same), what the earlier records could not locate; the ECO's second round exists for one SRAM hold check and for fanout counted on diodes that the first round's antenna repair put in.

ECO round 2 and the end
=======================

Round 2 read setup, hold and the drivers' limits met on its own routes (``eco after round 2``), its antenna repair having put diodes on 15 nets; its report's worst ``core_clk`` hold endpoint is ``model_bank0.u_macro/B_ADDR[4]`` at +0.03 ns, the pin of sign-off's worst hold path in r31 (+0.030 ns at the fast corner), and it lists no slew, capacitance or fanout violator but the output pads' own pins.
The split-net check found no split net (108,320 nets read), and the stage ended with every figure met, as in r31.

Four-state check on the final netlist
=====================================

``scripts/xcheck.sh --netlist`` (as at ``d5330ff``, the same as at ``b5f5c41``) on r33's ``6_final.v``, which is r31's file:

* with the 50 ps ``Q`` delay of the run-time model copy, ``func`` and ``mbist`` passed: no output unknown, and the BIST ended with ``mbist_done`` at 1 and ``mbist_fail`` at 0 after 8,600 cycles (XCHECK PASS, 5 min 27 s);
* with ``--no-q-delay``, the kit's models unchanged, ``func`` passed and ``mbist`` failed on ``mbist_fail`` at 1 with no output unknown (XCHECK FAIL), as on r32's clock-tree netlist and as r31's own checks read with the earlier check, which did not yet fail on it.

Excerpts
========

* ``r33_eco_rounds/r33_excerpts.txt``: the ECO lines, the round reports' hold and violator sections, the worst hold path of round 1, the ``md5sum`` values against r31's, and the lines of the later stages as far as the run went.
* ``r33_eco_rounds/r33_round1_routed.png`` (cells and macros) and ``r33_eco_rounds/r33_round1_routed_grid_clock.png`` (the power grid and the clock nets over the cells): round 1's kept database (``5_4_eco_round1.odb``), drawn by ``flow/save_image.tcl``; ``r31_release/r31_eco_routed.png`` shows the ECO's result, which r33's equals.
* ``r33_eco_rounds/fanout_loads.tcl`` and ``r33_eco_rounds/r33_fanout_loads.txt``: the loads, by cell, of the ten drivers over the fanout limit after round 1.
