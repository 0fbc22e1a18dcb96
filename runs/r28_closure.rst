====================================================
r28: the raw banks' BIST stages fenced at their pins
====================================================

r28 ran on a newly laid build machine whose build folder started empty, RTL ``bc9ac3b`` throughout.
Three runs went side by side, each one ``make signoff`` command from a fresh checkout of its commit, with nothing run by hand between its stages:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Threads
     - What it is
   * - r28n (variant ``nofence``)
     - ``c8adf8d``, the flow of r27 (the ECO stage with every wire drawn again, the split-net repair at its end)
     - six
     - r27 again, to its end and through sign-off, since r27's ECO stopped with its session
   * - r28a (variant ``base``)
     - ``1ae4bc0``: a fence at each of the eight banks' BIST stages
     - eight
     - stopped in its global-route stage's repair (below)
   * - r28 (variant ``base``)
     - ``baded81``: fences at the two raw banks only
     - eight
     - the run that this record judges; its ECO stopped in its second round, and the run was started again at ``fd62af8`` (r28b below)

Why fences
==========

In r27 the repair of the ECO's second and third rounds left its last miss at the read of ``raw_bank1`` into its BIST stage's read register (``raw_bank1.u_bist.read_data[7]``: -0.088 and -0.190 ns left), and the stage's registers stood 520 to 560 um south of the macro's pin edge, with ``filt_bank0`` between them (run record r27).
The floorplan check now measures each stage's distance from its bank's pin edge; on r28n's placement (no fence) it reads:

.. list-table::
   :header-rows: 1

   * - Bank
     - Stage cells
     - Farthest from the pin edge (um)
   * - ``raw_bank0``
     - 53
     - 623.7
   * - ``raw_bank1``
     - 53
     - 562.8
   * - ``filt_bank0``
     - 148
     - 283.5
   * - ``filt_bank1``
     - 148
     - 168.5 (and 20 cells behind the pin edge, beside the macro)
   * - ``model_bank0``
     - 84
     - 142.3
   * - ``model_bank1``
     - 84
     - 74.7
   * - ``frame_bank0``
     - 84
     - 104.9
   * - ``frame_bank1``
     - 84
     - 93.6

``flow/bist_fences.tcl`` draws, after global placement, an exclusive fence along the pin edge of each named bank, outside its 40 um halo, as wide as the macro and deep enough for half its rows to hold the stage's registers and clock gate; each member moves into it at the x of the macro pin that it connects to, and the detailed placement legalises the members and pushes other cells out.
Drawn before global placement as placement regions, the fences stopped the global placer (GPL-0304, divergence at its first step: it counted the fixed area of the whole core against each fence).

r28a: a fence at every bank
===========================

With all eight stages fenced, placement repair read -0.939 ns on three ``out_clk`` endpoints (r28n: -0.951 ns on five), and the stages' nets grew (each read register now sits under its own data pin, so the compare gates between the read and flag registers span the macro's width: +16 mm of half-perimeter wire on ``filt_bank0``'s read nets alone); the half-perimeter wire of the whole chip after the tree was 4.41 m against 4.11 m.
Global route then read 624 congested edges after its fifth round, all of them over the two SRAM strips and nearly all vertical, against 24 in r28n; it took 18 min 21 s (r28n: 1 min 06 s), routed 8.43 m of wire (r28n: 6.58 m), used 27.2% of the resources (20.5%) and kept an overflow of 4.
The number of nets whose pins lie on both sides of a strip barely changed (lower strip 413 against 416, upper 183 against 110), nor did the cell area in each zone; the same run with the fences deleted ahead of global routing also needed over 20 extra rounds, so the router met the placement, not the fences themselves.
The cause inside the router was not found. r28a was stopped in its repair, and r28 fences only the two raw banks, whose stages had limited timing and whose fences lie in the capture zone, clear of both strips.

r28n: r27's flow to its end
===========================

The route stage repeated r27's (and r26's) figure for figure at six threads: -0.951 ns on five ``out_clk`` endpoints after placement repair, setup and hold met after the tree, -0.154 ns (TNS -0.622 ns, six endpoints) at global route with 28 slew and 23 capacitance misses on the estimates, and setup met routed, hold -0.081 ns (slow, 7 endpoints) and -0.070 ns (fast, 23); detailed routing took 38 min 46 s on six threads (peak 6.2 GB).
Its ECO repeated r27's rounds line for line:

   * - After
     - Cells and nets touched
     - The setup repair's table ended at
     - Setup, slow corner (own extraction)
     - Hold
     - Slew, capacitance, fanout misses
   * - round 1
     - 400 cells, 770 nets
     - -0.033 ns, ``raw_bank1.u_bist.read_data[7]``
     - -0.526 ns
     - -0.107 ns
     - 26
   * - round 2
     - 180 cells, 382 nets
     - -0.088 ns, the same register
     - -0.432 ns
     - 0.000 ns
     - 1
   * - round 3
     - 53 cells, 123 nets
     - -0.190 ns, the same register
     - -0.186 ns
     - 0.000 ns
     - 1

The split-net check at the stage's end found one net in two halves on round 3's extraction, ``net27363``, the same net as in r25 and r26; the stage routed it again, and on the extraction after that the check found none (``spef_split_nets: PASS, 108345 nets read``): the first time the split-net repair has run on a layout.
At the end of the stage the flow's timing report (``5_4_timing``, the stage's own extraction) read setup -0.180 ns (TNS -0.392 ns) on five endpoints, all reads of ``raw_bank1``: three into its BIST stage's read registers and two into the capture unit (-0.031 ns); hold met at both corners.
The last stage wrote the final database and the GDS with seal ring and fill; the run was then stopped in its views, to give the cores to sign-off's timing checks alone on that database (below), since the whole sign-off could not end before this record was written.

Sign-off's ``slack``, ``parasitics``, ``electrical``, ``antenna`` and ``clocks`` checks alone on r28n's final database (``signoff run --only``, signoff 1.6d; SIGNOFF FAIL, as any partial run of failing checks):

* ``slack``: setup -0.180 ns at the slow corner in ``func`` and ``mbist`` (``raw_bank1.u_macro/B_DOUT[7]`` to ``raw_bank1.u_bist.read_data[7]``; 5 endpoints, -0.392 ns in all), the same as the flow's own report; hold +0.053 ns; the other 61 items passed.
* ``parasitics``: passed, the first sign-off since r25 without a net of partial parasitics.
* ``electrical``: one pin over its slew limit in every mode and corner, ``frame_bank0.u_macro/B_BIST_CLK`` (0.670 ns at the slow corner for 0.595 ns); capacitance and fanout met.
* ``antenna`` and ``clocks``: passed.

So without fences the chip closes to one SRAM read, the one the fences of r28 are for, and one SRAM clock pin's slew; the other checks (DRC, LVS, power, IR drop, equivalence and the rest) did not run on it.

r28: the raw banks fenced
=========================

The fences hold both raw banks' stages within 56.7 um of their pin edges (the floorplan check; r28n: 623.7 and 562.8 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - r28 (raw banks fenced)
     - r28n (no fence)
   * - placement, after its repair
     - -0.937 ns on 4 endpoints, all ``out_clk``; hold met
     - -0.951 ns on 5, all ``out_clk``
   * - clock tree
     - -0.254 ns on 6 endpoints, all ``u_capture`` to ``u_capture`` in ``dig_root_test``; hold met
     - met
   * - global route, after repair
     - -0.014 ns on 1 endpoint; 35 slew and 23 capacitance misses on the estimates; 6.65 m of wire, no overflow, 32 s of routing; 22 min 35 s for the stage
     - -0.154 ns on 6 endpoints (TNS -0.622 ns); 28 and 23 misses; 6.58 m
   * - detailed route
     - -0.008 ns on 1 endpoint (``raw_bank1`` into ``u_capture``); hold -0.118 ns slow (4), -0.222 ns fast (25); 193 antenna nets; 27 min 36 s on eight threads (peak 6.6 GB)
     - met; hold -0.081 ns slow, -0.070 ns fast; 170 antenna nets
   * - ECO round 1
     - 342 cells, 683 nets; the setup repair's table ended at +0.182 ns (worst ``u_capture.raw1_dout_reg[4]``, against its 0.2 ns margin); on its own routes -0.402 ns, hold -0.054 ns, 19 slew, capacitance and fanout misses
     - 400 cells, 770 nets; the setup repair's table ended at -0.033 ns (``raw_bank1.u_bist.read_data[7]``); -0.526 ns, hold -0.107 ns, 26 misses
   * - ECO round 2
     - ``repair_design`` 67 buffers on 629 nets; the setup repair stopped at its 93rd pass with ``GRT-0703`` ('no segment was found in the routing that connects to the pin position'), still at ``u_capture.raw1_dout_reg[4]``, and the stage with it
     - 180 cells, 382 nets; the repair's table ended at -0.088 ns (the same register); -0.432 ns, hold 0.000 ns, 1 miss

The fences moved the worst path: where r28n's repair ended each round at ``raw_bank1.u_bist.read_data[7]``, r28's ended at ``u_capture.raw1_dout_reg[4]``, the capture unit's register of the same bank's read word, which the fences' five rows push further from the pins.

r28b: r28 again with the ECO going on after GRT-0703
====================================================

``fd62af8`` catches ``GRT-0703`` in the ECO's setup repair, keeps the repair's changes up to there and goes on with the round; any other error still stops the stage.
It ran the same ``make signoff`` command again in the same checkout, which reran only the ECO stage from r28's routed database.

Round 1 repeated r28's line for line (342 cells, 683 nets; -0.402 ns, hold -0.054 ns, 19 misses).
In round 2 the setup repair stopped again with ``GRT-0703``; the stage printed 'eco round 2: the setup repair stopped with GRT-0703; its changes so far are kept' and went on: 107 new, resized or moved cells, 242 nets routed again, and the round's detailed route started.
Its result had not been reached when this record was written, and the run stopped with the session: whether the round completes after the caught error, and what it reads, is not known.

Pictures and excerpts
=====================

* ``r28_closure/r28_placed.png``: r28 placed, the raw banks' fences as the two thin strips of cells under the raw banks (north-west).
* ``r28_closure/r28_routed.png``: r28's routed chip (route stage, before the ECO), cells and macros.
* ``r28_closure/r28_routed_grid_clock.png``: the same database with the power grid and the clock nets.
* ``r28_closure/r28_excerpts.txt``: the fences, the floorplan check on r28 and r28n, each stage's timing summary of r28 and r28n, the first global route of r28, r28n and r28a.
