=====================================================================
r27: the route stage again, the ECO's reroute modes, split-net repair
=====================================================================

r27 ran the flow from synthesis on a newly laid build machine, eight threads (the flow's ``NUM_CORES``), RTL ``bc9ac3b``.
The route stage is the flow of ``6b05a22`` (the same route-stage inputs as r26); the ECO stage changed during the run, and each attempt below names its commit.

The route stage
===============

Every figure equals r26's (seven threads, the earlier machine of the last session): the flow repeats itself across machines and thread counts up to the routed chip.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27
     - Time (eight threads)
   * - synthesis
     - as r26
     - 1 min 27 s
   * - placement, after its repair
     - -0.951 ns on 5 endpoints, all ``out_clk``; hold met
     - about 7 min
   * - clock tree
     - setup and hold met
     - 7 min 46 s
   * - global route, after repair
     - -0.154 ns on 6 endpoints, TNS -0.622 ns; 28 slew and 23 capacitance misses on the estimates; gate (0.2 ns) passed
     - 24 min 41 s
   * - detailed route
     - setup met, hold -0.081 ns slow (7 endpoints) and -0.070 ns fast (23)
     - 28 min 19 s (peak memory 6.7 GB)

This machine routes about three times as fast as the last session's (r26: 81 minutes on seven threads).

The ECO keeping the untouched wires (review case 4)
===================================================

The ECO stage of ``043e48f`` routed again only the nets that its repair touched (``ECO_REROUTE = touched``).
Its first round repaired as before (400 new, resized or moved cells, 770 nets touched; ``repair_design`` inserted 282 buffers on 552 nets, ``repair_timing`` left one endpoint, 77 hold buffers), and the global router's incremental pass had already removed the 770 nets' wires.

* Attempt 1 (``043e48f``): the detailed router stopped at 20% of its first pass with ``DRT-1010`` ('unsupported non-orthogonal wire') on 59 nets that the repair had not touched, every one on an SRAM pin (58) or an output pad's pin (``net28382``), for example ``net23620`` on Metal3 from (528.48, 2001.60) to (530.88, 2116.93) um.
  The router reads back from the database wires that it drew in an earlier session, and those at the off-grid macro and pad pins come out diagonal; OpenROAD's issue tracker has the same message for wires written by other means.
* Attempt 2 (``d18d0b0``): the wires of every net on an SRAM or pad pin went too (2,510 nets, 2,350 with wires).
  The router's first pass then ended with 766,733 violations (Metal2: 257,265 Min Area, 33,650 spacing, 20,158 shorts; Metal3: 228,127 shorts, 53,450 Min Area; Metal4: 92,960 shorts; Metal5: 56,350 shorts), against 19,507 for the whole chip drawn afresh, and it was stopped at 20% of its second pass.
  This is what e20 read on r19's database (346,975 at 60%; run record r21), and r15 before it (752,031).
  The Min Area count points to patches lost on reading; the fault was not traced further.

So the stage draws every signal wire again (``ECO_REROUTE = all``, the default again at ``c8adf8d``), and review case 4 stays open after three attempts (r15, e20, r27) at routing only the touched nets on a database read from disk.
The antenna rounds and the split-net passes route incrementally inside the session of a whole-chip route, which the router took without a stop in r25 and r27.

The ECO with every wire drawn again
===================================

Two runs of the same recipe went side by side from r27's route-stage database: ``full``, the stage of ``043e48f`` with ``ECO_REROUTE = all`` on six threads, started first; and ``base``, the stage of ``c8adf8d`` on eight threads, whose script differs from ``full``'s only in the comments and in the touched mode that neither run takes.
Their first rounds matched line for line where both logs were read (400 cells, 770 nets; 19,507 violations after the router's first pass).

Both runs stopped with the session that ran them, ``full`` in its third round's detailed route and ``base`` in its second, and their databases went with that build machine; what stands here was read from their logs while they ran, and no sign-off judged either.

.. list-table::
   :header-rows: 1

   * - After
     - Cells and nets touched
     - Setup, slow corner (own extraction)
     - Hold
     - Slew, capacitance, fanout misses
   * - round 1
     - 400 cells, 770 nets
     - -0.526 ns
     - -0.107 ns
     - 26
   * - round 2
     - 180 cells, 382 nets; its setup repair left -0.088 ns at ``raw_bank1.u_bist.read_data[7]``
     - -0.432 ns
     - 0.000 ns
     - 1
   * - round 3 (``full`` only)
     - 53 cells, 123 nets; its setup repair left -0.190 ns at ``raw_bank1.u_bist.read_data[7]``
     - not reached
     - not reached
     - not reached

Round 1 equals what the earlier machine's clean-clone run of ``32f0817`` read after its first round.
In both rounds the repair's last miss was the read of ``raw_bank1`` into its BIST stage's read register: the stage's registers stood at y 1,555 to 1,600 um, x 825 to 890 um, 520 to 560 um south of the macro's pin edge (the macro spans x 822 to 1,225 um and y 2,116.8 to 2,336.6 um, pins on its south edge), with ``filt_bank0`` (y 1,859.8 to 1,978.5 um) between them.
Placement put them there freely; the fences of r28 are the fix at that cause.

The split-net check at the end of the stage
===========================================

Not reached: neither run came to the end of its ECO stage, so the split-net repair of ``043e48f`` has not run on a layout at this record (its own check, ``make check-split-nets-bad``, fails on its bad input in CI).
