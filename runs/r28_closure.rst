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
     - the run that this record judges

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

RESULTS_R28N

r28: the raw banks fenced
=========================

RESULTS_R28
