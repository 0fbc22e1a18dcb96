==========================================================================
r25t and r26: the layer RC set on r25, the ECO's second pass, and orderWires
==========================================================================

Three pieces of work, in order: the layer RC values that the flow estimates with, set against sign-off's extraction of r25 (``32f0817``); r25t, r25's ECO result taken through a new ECO round and the whole sign-off; and r26, the route stage of the flow of ``778ba0a`` from synthesis on a newly laid build machine, with the cause of r25t's routing failure found on the flow's own small example.

Layer RC against the extraction
===============================

``flow/rc_correlate.tcl`` with ``scripts/rc_table.py`` (``make rc-correlate``) compared, over the worst 200 setup endpoints at the slow corner, the global-route estimates of a netlist with the same netlist routed and extracted as sign-off scales it.
The tables were written into the build folder (``build/rc/tables.txt``), which did not survive the change of build machine; the figures below are the ones copied from them into the layer RC file's comment and this record at the time.

.. list-table::
   :header-rows: 1

   * - Values (capacitance times, Metal2-3 / Metal4-5)
     - Netlist
     - Data-path delay, estimate over extracted (median; 10th / 90th percentile)
     - Worst slack, estimate / extracted (ns)
   * - 1.10 / 1.40 (set on r19)
     - r25
     - 1.118
     - -0.294 / +0.031
   * - 1.10 / 1.40
     - r21
     - 1.049
     - 
   * - 0.90 / 1.20 (taken, ``32f0817``)
     - r25
     - 1.050 (1.000 / 1.083); mean absolute error 0.060; capacitance of the nets over 100 fF 0.931 of the extracted
     - +0.082 / +0.031
   * - 0.90 / 1.20
     - r21
     - 0.985
     - -0.331 / -0.810
   * - the platform's own
     - r25 / r21
     - 1.056 / 0.982
     - 

The taken values meet the aim of about 5% at the median on both netlists, but not on every path: on r21's netlist the estimate's worst slack was 0.48 ns better than the extraction's, so the global-route gate can pass a layout that misses after routing.
The global routes overestimate the short Metal2-3 nets and underestimate the long detours round the SRAM strips on Metal4-5.

r25t: a further ECO round on r25's result, and the whole sign-off
==================================================================

r25t took r25's ECO result (the database that r25q had judged) as the variant ``r25t``'s ``5_3_fillcell.odb`` and ran the ECO stage of ``32f0817`` on it, on six threads, by hand: the stage's own recipe did not run, since its input was not the route stage's database.
That is a step by hand, so r25t is a trial, not the closing run.

* One round (48 minutes; the whole chip routed again in 28 min 41 s, seven antenna nets, then an incremental detailed route of 5 min 23 s to none).
  The clock split put 4 buffers into the BIST stage tree of ``filt_bank0`` (two buffers at fanout 16 before), ``repair_design`` inserted 53 buffers on 330 nets, setup went from -0.028 to +0.021 ns on the stage's extraction, and hold repair added 8 buffers.
  The stage printed ``eco after round 1: worst setup slack 0.000 ns, worst hold slack 0.000 ns, 0 slew, capacitance and fanout misses`` and stopped.
* Then, by a script in the build folder (not committed): ``flow/order_wires.py`` on the result, ``do-finish``, the seal ring, ``do-gds``, the fill, the picture, the views and ``signoff run`` on six threads.
* **Sign-off r25t: SIGNOFF FAIL, 27 checks passed; failed** ``routing``, ``drc`` and ``record``.
  Setup +0.036 ns and hold +0.045 ns at sign-off; power 123.73 mW; cell area 1.6344 mm2; ``parasitics`` (``net27363`` included), ``electrical``, ``fanout`` and ``antenna`` passed.
  ``routing``: 9 Metal2 spacing markers (the first on ``clknet_leaf_312`` at 864.48, 1404.71 um) and Min_Area markers on 15,636 Metal2, 2,103 Metal3 and 692 Metal4 shapes, from the router's own check on the database read back from sign-off's DEF of the nets.
  ``drc`` (the kit's deck): M2.a once at 2232.31, 843.79 um and M2.b four times (491.62, 998.53; 864.38, 1404.71; 2006.97, 1305.55; and one more).
  ``record``: the run was not started with ``--record``.
* The project's own checks on r25t ran too; their log was in the build folder and was not read before the machine changed, so no own-check figure of r25t is given.

The Min_Area markers sit on stacked Via1 and Via2 with no Metal2 patch.
The route stage's database of r25 had passed ``routing`` at sign-off r25s; the whole ECO'd database had not been through ``routing`` before.

The cause: orderWires drops the router's patches
================================================

On the flow's own ``gcd`` example on IHP SG13G2 (``make route`` of ORFS's design configuration, three threads, in a scratch folder), the router's check (``drt::check_drc``) read:

.. list-table::
   :header-rows: 1

   * - Database
     - Router's check
   * - ``5_route.odb`` as the route stage wrote it
     - 1 Metal Spacing
   * - after a second, incremental ``detailed_route`` with nothing changed
     - none
   * - that database after ``flow/order_wires.py`` (every signal net's wire set unordered, then odb's ``orderWires``)
     - 727 Min Area, 533 Short, 157 Metal Spacing, 1 Min Width

The nets' DEF before and after shows why: the router writes each segment, via and patch as a path of its own, the patches as ``RECT`` entries; orderWires rebuilds each net as chained paths from the segments and vias and leaves every ``RECT`` out.
So the incremental detailed route keeps the patches (it reads them back), and the ordering step of ``32f0817`` took them away from r25t after the ECO.
``flow/order_wires.py`` is removed from the ECO stage at this commit, and the router's wires go to the last stage as it wrote them.
The reason it was there stays open: sign-off r25s read ``net27363`` (a buffer and seven gates, routed) as having partial parasitics, and ordering had joined it (r25o, ``--only parasitics``).
OpenSTA's ``report_parasitic_annotation`` does not see such a net: on ``gcd``, with one resistor taken out of one net's SPEF, it still read no partially annotated driver, so that check alone cannot find it.
``scripts/spef_split_nets.py`` (``make check-split-nets``, among the own checks; its bad case, a written SPEF, ``make check-split-nets-bad``) joins each net's nodes through its resistors: on r26's route-stage extraction (``5_route_timing_slow.spef``) it reads 107,793 nets and one split, ``net27363`` (2 groups), the same net as sign-off r25s.
Its wire shows the cause: a Via2 at (1909.92, 1612.80) um lands mid-way on a Metal3 segment from 1908.48 to 1912.80 um of another path, with no point there for the extraction to join. Not fixed yet.
Whether r25t's Metal2 spacing markers and the kit deck's M2.a and M2.b come from the ordering too was not shown.

r26: the route stage on the new build machine
=============================================

The build folder of the earlier machine did not survive, and r26 ran ``make route NUM_CORES=7`` from synthesis on the flow of ``778ba0a`` (RTL ``bc9ac3b``).
Its figures equal those of the clean-clone run of ``32f0817`` started on the earlier machine, which the end of that session stopped in its ECO's second round (that run's first ECO round had changed 400 cells and 770 nets and left setup -0.526 ns, hold -0.107 ns and 26 slew, capacitance and fanout misses on its own extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - r26
     - Time (seven threads)
   * - synthesis
     - 179,980 cells with the macros, 3.568 mm2 (``synth_stat.txt``, before the removal of the flow's buffers)
     - 3 min 30 s
   * - placement, after its repair
     - -0.951 ns on 5 endpoints, all ``out_clk`` (``u_out_port`` and ``u_gate_timer`` to the output pads on the flow's SDC, as in r25); hold met
     - about 13 min
   * - clock tree
     - setup and hold met
     - 17 min
   * - global route, after repair
     - -0.154 ns on 6 endpoints, TNS -0.622 ns; 28 slew and 23 capacitance misses on the estimates; 164 buffers inserted, 49 removed, 80 hold buffers; gate (0.2 ns) passed
     - 54 min
   * - detailed route
     - setup met, hold -0.081 ns slow (7 endpoints) and -0.070 ns fast (23); 182 antenna pin violations (``drt_antennas.log``); the router's last count 0
     - 1 h 21 min

This machine is slower than the earlier one: the detailed route took 81 minutes on seven threads where the earlier run took 21 on eight.
The ECO stage of this commit (without the ordering) was started on r26's route-stage database on fourteen threads; it had not ended when this record was written, and no figure of it is given here.

.. figure:: r26_closure/r26_placed.png

   r26 placed (after placement's repair).

Excerpts of the stage reports are in ``r26_closure/r26_stage_excerpts.txt``.
