=====================================================================
r32: release 1.0 rebuilt on a replaced machine
=====================================================================

r32 rebuilds release 1.0 on a machine that replaced the one of r31, with no build folder left from any earlier run.
A clean clone of ``8a77c39`` (the flow and RTL of ``effc42a``, the release commit; the commits between them changed records, documents and the pending row's reason only), with ``build`` linked to an empty folder, ran one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` on eight threads (the configuration's ``NUM_CORES``), with nothing run by hand, from 00:43 UTC.
The run was cut off before its end: when this record was last written (05:52 UTC) it was in the ECO stage's second round, in its first detailed route, and it did not go on from there. Its ECO lines to that point are r31's line for line but for the repair commands' run times: round 1 changed 385 cells and 775 nets and read setup met, hold -0.140 ns and 10 slew, capacitance or fanout misses on its own extraction, and round 2 changed 82 cells and 146 nets. So r32 has no final database, no sign-off verdict and no own-check figure, and none of the figures in the README are its own; they stay r31's.
The four-state check as changed after the release (``b5f5c41``) and sign-off's ``routing`` check, the pending ``tool:`` row's, were run beside it on its databases.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stages
     - Time (from the files' times)
     - r31
   * - synthesis, floorplan, scan, placement and its repair, clock tree
     - 34 min (00:43 to 01:17; a CI rehearsal shared the machine to 01:10)
     - 16 min
   * - global route with its repair
     - 54 min (to 02:11; a second CI rehearsal shared the machine from 01:31 to 01:56)
     - 34 min
   * - detailed route, filler cells
     - 57 min (to 03:09)
     - 41 min
   * - ECO: round 1 (extraction, repair, global and detailed route, antenna repairs on 207 and 5 nets, as r31) and round 2 to its first detailed route
     - from 03:09, cut off after 05:52
     - 2 h 23 min for both rounds

The machine reads slower than r31's: the stages to the routed chip took 2 h 25 min against 1 h 31 min, partly beside the CI rehearsals.

The flow repeats itself on another machine
==========================================

The stage databases that r32 wrote are byte for byte those of r29 and r31, whose ``md5sum`` values r31's excerpts hold (``r31_release/r31_excerpts.txt``), but ``5_1_grt.odb``, which differed between r29 and r31 too, while the routed database after it is equal:

.. list-table::
   :header-rows: 1

   * - Database
     - r32
     - r31
     - r29
   * - ``3_6_place_repair_timing.odb``
     - ``5e8f7c9d...``
     - the same
     - the same
   * - ``4_cts.odb``
     - ``6058d571...``
     - the same
     - the same
   * - ``5_1_grt.odb``
     - ``726b8743...``
     - ``73cd50a0...``
     - ``86161582...``
   * - ``5_2_route.odb``, ``5_3_fillcell.odb``
     - ``95f6eed8...``
     - the same
     - the same

Global route's log reads, as r29's and r31's, setup -0.049 ns at the slow corner (4 endpoints) after its repair, within the gate of 0.2 ns.

Sign-off's ``top_layer`` item, tried again
==========================================

``signoff run --only routing -v`` (signoff 1.6d), in a copy of the project outside the repository whose configuration names r32's global-route database (``5_1_grt.odb``) in place of the final one, failed ``routing`` as it must on a database with no detailed route (107,859 of 108,072 signal nets open, 'the layout holds no routed net'), and its ``top_layer`` item counted the same 49 nets above Metal5 (``core_clk``, ``dig_clk``, ``dig_data[0]``, ... on TopMetal2 at their bond pads) in a layout in which no signal net has any wire: the item counts the signal ports' TopMetal2 pins, not wires.
The pending ``tool:`` row stays open with ``scripts/check_signal_layers.py`` standing in.
r32 reached no final database, so sign-off's own run of the item on the final chip did not take place in r32.

Four-state check as changed after the release
=============================================

r32 reached no final netlist. The check as changed after the release (``b5f5c41``: the netlist run gives the kit's flip-flop and latch models a ``Q`` delay of 50 ps in a run-time copy, and the ``mbist`` run fails unless the BIST ends with ``mbist_done`` high and ``mbist_fail`` low) ran on a netlist written with ``write_verilog`` from r32's ``4_cts.odb``, which is r29's and r31's database byte for byte:

* with the delay, ``func`` and ``mbist`` passed, ``mbist_fail`` at 0 at the BIST's end (XCHECK PASS);
* with ``--no-q-delay``, the kit's models unchanged, ``func`` passed and ``mbist`` failed on ``mbist_fail`` at 1 with no output unknown, the zero-delay race that the verification notes describe (section Four-state check on the final netlist);
* a netlist written from ``3_1_place_gp_skip_io.odb`` (placement, before repair and the tree) was unknown on every output from the release of reset, with and without the delay; it was not looked at further, since the check reads the final netlist.

So the changed check has run on a netlist with the clock tree but not on a final netlist; that run is open.

Excerpts
========

* ``r32_rebuild/r32_excerpts.txt``: the ``md5sum`` values, global route's last timing line, the ECO's lines as far as the run went, r31's line for line, the ``routing`` check's lines on the global-route database and the four-state check's lines.
* The placement picture that the flow wrote in r32 (``wfp_chip_placed.png``) is r29's file byte for byte (``r29_closure/r29_placed.png``), as its database is; ``r32_rebuild/r32_routed.png`` (cells and macros) and ``r32_rebuild/r32_routed_grid_clock.png`` (the power grid and the clock nets over the cells) show r32's routed database with filler cells (``5_3_fillcell.odb``, before the ECO), drawn by ``flow/save_image.tcl``; ``r31_release/r31_eco_routed.png`` shows the chip after the ECO.
