==================================================================
r18: hold at the tester's inputs after the tree, with the flow SDC
==================================================================

Sign-off r16 missed hold by 2.605 ns on ``dig_data`` into the chain heads' scan inputs in ``mbist`` and ``shift``, and removal by 2.322 ns from ``rst_n`` in ``shift``, since the flow's SDC timed these ports only against their functional clocks.
r17 (flow of ``1596f90``) gave the flow a ``core_clk`` view of ``dig_data`` alone; r18 (flow of ``3c1ebda``, six threads, stopped after the tree) gives it of every tester input (``dig_data``, ``spi_cs_n``, ``spi_mosi``, ``laser_fire``, ``rst_n``), and keeps the digitizer bus out of the hold view of ``dig_root_test``.
Each run's tree-stage database was timed in each mode's SDC with placement parasitics (``scripts/report_modes.tcl``; ``ODB=.../4_cts.odb MODE_SDC=constraints/wfp_MODE.sdc openroad -exit scripts/report_modes.tcl``).

Cause
=====

In ``mbist`` and ``shift`` the tester's inputs are timed against ``core_clk``, whose tree reaches the chain heads and the reset synchronizers about 2.9 ns after the pad at the slow corner.
With only the ``dig_data`` view (r17), the flow padded the bus for hold but left ``rst_n`` and ``laser_fire``; it also padded the bus into its capture registers behind the dig root mux by nine delay cells (6 ns at the slow corner), because the flow's two-corner timer gives the test clock behind the mux the slow corner's trunk latency at the fast corner too, and the bus then missed func setup by 0.204 ns after routing.

Results
=======

Worst min-delay checks from the tester's inputs, slow corner (``r18_tree/modes_*.txt``, ``r18_tree/r17_modes_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - r17
     - r18
   * - ``shift``, removal ``rst_n`` to the core reset synchronizer
     - -2.46 ns
     - +1.93 ns
   * - ``shift``, hold ``laser_fire`` into its synchronizer
     - -2.77 ns
     - met (not among the worst two)
   * - ``shift``, hold ``dig_data`` into a chain head's scan input
     - +1.34 ns
     - +1.34 ns
   * - ``mbist``, hold ``dig_data`` into a chain head's scan input
     - +1.34 ns
     - +1.34 ns
   * - ``func``, hold ``dig_data`` into its capture registers
     -
     - +2.01 ns

At the fast corner every check from the tester's inputs is met in every mode (worst +0.21 ns, ``shift``).
The flow's own report after the tree reads -0.108 ns setup and no hold miss (``r18_tree/4_cts_timing_summary.txt``), as r16 did, so the bus no longer loses setup to the padding.
The reports also show ``out_data[1]`` short of hold by about 3 ns at the fast corner; with both corners loaded the forwarded clock mixes them, so that figure is not read, and sign-off r16, one corner at a time, found no output hold miss.
These are placement estimates after the tree; r18 was not routed, and no sign-off run has judged the SDC of ``3c1ebda``.
