====
Runs
====

Each run that decided something has a record beside this table.
Timing is at the slow corner with 5% OCV and the specification's uncertainty, on the flow's SDC, with ideal clocks at placement and propagated clocks from the tree on; hold is the worst of the slow and fast corners; overflow is the placer's estimate of routing tiles over capacity, or global route's overflowed edges where a run reached it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Logic area (mm2)
     - Logic cells
   * - r01
     - 16-bit Jacobians
     - synthesis
     -
     -
     -
     -
     -
     - 1.54
     - 123,577
   * - r02
     - 8-bit Jacobians, first unit fixes
     - global placement, no timing repair
     - -6.44
     - -2,125
     - -0.61
     - 9.8% of tiles
     - not run
     - 1.12
     - 87,123
   * - r03
     - ``dbef35d``, registered selects, 12-bit reciprocal
     - placement with timing repair
     - -1.274 (core_clk), -1.527 (out_clk, ideal clocks)
     - -41.2
     - -0.004
     - 9.7% of tiles
     - not run
     - 1.105
     - 83,029
   * - r04
     - ``8243c37``, solver product sums over two cycles
     - placement with timing repair
     - -0.604 (core_clk), -0.867 (out_clk, ideal clocks)
     - -5.1
     - 0.000
     - 9.8% of tiles
     - not run
     - 1.108
     - 82,942
   * - r05
     - ``969f0e1``, lane residual products over two stages
     - placement with timing repair
     - -0.410 (core_clk), -1.382 (out_clk, ideal clocks)
     - -10.4
     - 0.000
     - 9.7% of tiles
     - not run
     - 1.122
     - 83,175
   * - r06
     - ``c3edee8`` (RTL of ``969f0e1``), scan stitching, clock trunk
     - clock tree and its repair; stopped in repair at global route
     - -0.728 after the tree; -1.053 in repair at global route
     - -1.0 after the tree
     - -1.059 (``dig_data``)
     - 0 edges, after 30 extra iterations
     - not run
     - 1.122
     - 83,175
   * - r07
     - ``06830bd`` (RTL of ``969f0e1``), rebuffer chains removed after the tree
     - clock tree and its repair; global route stopped on 14 overflowed edges
     - -0.508 after the tree
     - -10.3
     - 0.000
     - 14 edges
     - not run
     - 1.122
     - 83,175
   * - r08
     - ``a20ea96``, release registers on the bypassed resets
     - clock tree and its repair; global route, stopped in its antenna repair
     - -0.452 after the tree
     - -5.1
     - 0.000
     - 19 edges after 60 rounds; 381 after 10
     - not run
     - 1.122
     - 83,175
   * - r09
     - ``a20ea96``; the tree stage alone on r08's placement, SRAM clock pins on the register tree, output delay cells
     - clock tree and its repair
     - -0.455 after the tree
     - -4.5
     - 0.000
     -
     - not run
     - 1.122
     - 83,175
   * - r10
     - ``a20ea96``; r08's placement, the tree and routing settings of ``7f98d0a``
     - global route and its antenna repair (0 left); stopped by EST-0005 after it
     - -0.452 after the tree
     - -5.0
     - 0.000
     - 12 edges after 30 rounds
     - not run
     - 1.122
     - 83,175
   * - r11
     - ``a20ea96``; core 1,981 um, lower strip channel 120 um (``2e3aa62``), routing of ``69c3445``
     - GDS with seal ring and fill, sign-off in every mode
     - -0.407 after the tree; -7.955 routed (extracted); -8.566 at sign-off
     - -767 routed
     - -0.580 at sign-off
     - none after 13 rounds
     - density rules (metal and GatPoly); LVS clean
     - 1.122
     - 83,175
   * - r12
     - r11's synthesis; placement density 0.75
     - global route
     - -0.308 after the tree; -3.405 at global route
     - -347
     - -0.613
     - none after 7 rounds
     - not run
     - 1.122
     - 83,175
   * - r13
     - as r12, the north-east blocked
     - global route, stopped after 82 rounds
     - -0.397 after the tree
     -
     - 0.000 after the tree
     - not converging
     - not run
     - 1.122
     - 83,175
   * - r14
     - r11's synthesis; zones 1020 : 210 : 120, density 0.70, the north-east blocked east of x 1,705 um
     - global route
     - -0.054 after the tree; -3.891 at global route
     - -705
     - -0.434
     - none
     - not run
     - 1.122
     - 83,175
   * - r15
     - r11's synthesis; the floorplan of ``e1a8fd6`` (zones 1020 : 210 : 120, density 0.70, the north-east blocked)
     - detailed route, before antenna repair
     - -0.108 after the tree; -2.361 at global route; -3.387 routed (extracted)
     - -124 routed
     - -0.194 routed
     - none after 6 rounds
     - not run
     - 1.122
     - 83,175
   * - r16
     - ``a20ea96``; the flow of ``25acb07`` from a clean clone (floorplan of ``e1a8fd6``)
     - ``make signoff`` end to end, every mode
     - -0.108 after the tree; -3.007 routed (extracted); -3.943 at sign-off
     - -113 routed
     - -2.605 at sign-off (``mbist``, ``shift``); none in ``func``
     - none after 5 rounds
     - density rules only (GFil.g, M1.j, M2.j, M1Fil.h to M5Fil.h)
     - 1.122
     - 83,175
   * - r18
     - ``a20ea96``; the flow of ``3c1ebda`` (the tester's inputs against ``core_clk``)
     - clock tree
     - -0.108 after the tree
     - -0.108
     - 0.000 after the tree; the tester's inputs met in every mode
     -
     - not run
     - 1.122
     - 83,175
   * - r19
     - ``a20ea96``; the flow of ``cde90a9`` (ECO stage, fill in the GDS, root split, far-sink clock buffers)
     - sign-off, every mode
     - -0.108 after the tree; -2.773 routed; -0.893 after the ECO (nominal wires); -1.622 at sign-off
     - -7.3 after the ECO; -68.35 at sign-off (``func``)
     - +0.016 at sign-off; hold, removal and recovery met in every mode
     - none at route and after the ECO's second global route
     - clean (the kit's extra rules left out)
     - 1.122
     - 83,175
   * - r20
     - ``a20ea96``; the ECO stage of ``6c632b6`` (scaled corners, 30% capacitance margin, 0.2 ns setup aim) alone, on r19's route-stage database, six threads
     - ECO stage, second detailed route (stopped at the session's end in the router's first optimization pass, 1,206 violations left; no database written)
     - -0.221 at the ECO's repair, against its own 0.2 ns aim, at the scaled slow corner; cannot be judged after routing
     - not known
     - met at the repair (164 hold buffers)
     - not known
     - not run
     - not known
     - 1,452 buffers added by the repair
   * - pdn
     - ``a20ea96``; the power-grid step of ``2954f1a`` (supply pad links) alone, on r19's tapcell database
     - floorplan (power grid)
     -
     -
     -
     -
     - top metal and TopVia2 tables clean
     -
     -
   * - r19 fill
     - r19's layout; the fill of ``4b4741a`` (kept out of the pad ring, off signal wires)
     - fill and sign-off DRC only (variant ``fl``)
     - as r19
     - as r19
     - as r19
     - as r19
     - clean, density within every limit (the kit's extra rules left out)
     - 1.122
     - 83,175
   * - e20
     - ``a20ea96``; the ECO stage of ``b6a2ccc`` (detailed route keeping the untouched nets' wires) alone, on r19's route-stage database
     - ECO stage, first pass of the detailed route (stopped)
     - repair as r20
     -
     -
     -
     - 174,124 violations at 30% of the first pass, 346,975 at 60% (a fresh route: 17,824 at its end)
     -
     -
   * - r21
     - ``a20ea96``; the flow of ``f80b217``, ``180b649`` and ``e783fda`` (repair at global route on set layer values, the gate, tree leaves for far registers, the ECO along kept guides); r19's placement
     - ECO round 1 (detailed route and the ECO by hand past the global-route gate; the ECO stopped at its second round); sign-off of the route stage's database
     - -0.121 after the tree; -0.594 at global route (estimates); -0.810 routed; -0.409 after the ECO's first round (extracted as sign-off scales it); -0.8105 at sign-off before the ECO
     - -80.3 at global route; -10.04 routed; -9.376 at sign-off
     - -0.0165 at sign-off before the ECO (fast corner, 4 endpoints)
     - none at global route
     - clean at sign-off before the ECO, with the new fill
     - 1.122 before repair (r19's synthesis)
     - 83,175 before repair; 2,203 buffers at global route
   * - r22
     - ``edee8d9`` (registered fit-control decodes and BIST stages, after freeze); the flow of ``5a3ae07`` (supply links)
     - global route; stopped by the gate
     - -0.215 after the tree; -1.069 at global route (estimates)
     - -47.1 at global route
     - -0.090 at global route (slow corner)
     - none
     - not run
     - synthesis 3.523 mm2 with the macros (r19: 3.487)
     - not counted; 2,321 buffers at global route
   * - r23
     - ``edee8d9``; the flow of ``e29fdb9`` (synthesis without synth's ABC pass, timing-driven placement, SRAM clock pins behind buffers of their own)
     - global route; stopped by the gate
     - met after the tree; -2.301 at global route (estimates), solver multiplier cells north of the upper strip
     - -19.7 at global route
     - met at global route
     - none, 22.1% used
     - not run
     - synthesis 3.563 mm2 with the macros
     - 2,279 buffers at global route's repair_design
   * - r24, r24b
     - ``bc9ac3b`` (the solver's registered selects); the flow of ``3d1511e`` (no routability inflation); r24b not timing-driven
     - tree stage; stopped by hand
     - -0.248 and -0.057 after placement repair; -2.555 and -1.732 after the tree (the same solver spill)
     -
     -
     -
     - not run
     -
     -
   * - r25, r25b
     - ``bc9ac3b``; the flow of ``16e546a`` (the north-east blockage down to the upper strip's lower macro, the north strip soft); r25b routability-driven
     - r25: routed past the gate by hand, ECO (both rounds), sign-off r25s of the route stage, sign-off r25q (timing, electrical, antenna alone) after the ECO; r25b: global route, stopped by the gate
     - met after the tree; -0.294 (r25b -0.315) at global route (estimates); r25 routed: met; sign-off r25s +0.031; after the ECO -0.028 (one endpoint, r25q)
     - -1.42 at global route; 0 routed
     - r25s -0.152 slow, -0.089 fast; after the ECO met (r25q)
     - none, 20.5% used
     - clean at sign-off r25s (route stage, before the ECO): setup +0.031 ns, hold -0.152 ns, 149 antenna nets
     - 1.627 placed (sign-off r25s)
     - 86,765 at synthesis; 1,875 buffers at global route's repair_design
   * - r25t
     - ``bc9ac3b``; r25's ECO result through one ECO round of ``32f0817`` (by hand), then the wire ordering, the last stage and the whole sign-off
     - sign-off: SIGNOFF FAIL (routing, drc, record)
     - +0.036 at sign-off
     -
     - +0.045 at sign-off
     -
     - routing: 18,431 Min_Area markers (the wire ordering) and 9 Metal2 spacing; kit deck M2.a 1, M2.b 4
     - 1.634 (sign-off)
     -
   * - r26
     - ``bc9ac3b``; the flow of ``778ba0a`` (layer RC set on r25, the ECO's second pass), from synthesis on the new build machine, seven threads
     - route stage; its ECO (without the wire ordering) not ended at this record
     - -0.951 after placement repair (``out_clk`` only); met after the tree; -0.154 at global route (estimates); met routed
     - -0.622 at global route
     - -0.081 slow, -0.070 fast routed
     -
     - router's count 0; 182 antenna pins
     -
     - 179,980 with the macros at synthesis (before buffer removal)
   * - r27
     - ``bc9ac3b``; the flow of ``6b05a22`` to the routed chip (the same as r26's), the ECO of ``043e48f`` to ``c8adf8d``, eight threads on a newly laid machine
     - route stage (as r26, figure for figure); ECO: routing only the touched nets failed twice (``DRT-1010``; 766,733 violations after the first pass); the ECO drawing every wire stopped with its session after rounds 2 and 3
     - routed met; after ECO round 1 -0.526, round 2 -0.432 (own extraction)
     - -0.622 at global route
     - routed -0.081 slow, -0.070 fast; after ECO round 2 0.000
     -
     - 1 miss of slew, capacitance or fanout after ECO round 2
     -
     - as r26
   * - r28a
     - ``bc9ac3b``; the flow of ``1ae4bc0`` (every bank's BIST stage fenced at its pins), eight threads
     - global route, stopped in its repair
     - -0.939 after placement repair (``out_clk`` only)
     -
     -
     - 4 at global route, after 624 congested edges over both SRAM strips at its fifth round (r28n: 24); 8.43 m of global wire (r28n: 6.58 m)
     -
     -
     -
   * - r28n
     - ``bc9ac3b``; the flow of ``c8adf8d`` (r27's), six threads, one ``make signoff`` from a fresh checkout
     - ECO (three rounds, the split-net repair), the last stage; sign-off's timing checks alone (``--only slack,parasitics,electrical,antenna,clocks``: setup and electrical failed); stopped in its views
     - -0.951 after placement repair (``out_clk`` only); met after the tree; -0.154 at global route (estimates); met routed; after the ECO -0.186 (own extraction; 5 endpoints at -0.180 in the stage report, all ``raw_bank1`` reads); sign-off -0.180 (5 endpoints, ``raw_bank1`` read into its BIST stage), hold +0.053, one SRAM clock pin's slew over (``frame_bank0`` ``B_BIST_CLK``, 0.670 for 0.595 ns), parasitics passed
     - -0.622 at global route
     - routed -0.081 slow, -0.070 fast; met after the ECO
     -
     - router's count 0 routed; 170 antenna nets
     -
     - as r26
   * - r28
     - ``bc9ac3b``; the flow of ``baded81`` (the raw banks' BIST stages fenced at their pins), eight threads, one ``make signoff`` from a fresh checkout
     - ECO, stopped in its second round's setup repair by ``GRT-0703``
     - -0.937 after placement repair (``out_clk`` only); -0.254 after the tree (``u_capture``); -0.014 at global route (estimates); -0.008 routed; after ECO round 1 -0.402 (own extraction)
     - -0.014 at global route
     - routed -0.118 slow, -0.222 fast; after ECO round 1 -0.054
     - none at global route (6.65 m of wire)
     - 193 antenna nets routed; 19 misses of slew, capacitance or fanout after ECO round 1
     -
     - as r26
   * - r28b
     - r28's routed database; the ECO of ``fd62af8`` (going on after ``GRT-0703``), eight threads, the same ``make signoff`` again
     - ECO round 2 went on after ``GRT-0703`` (107 cells, 242 nets); not ended in this session
     - after ECO round 1 -0.402, as r28
     -
     - after ECO round 1 -0.054
     -
     -
     -
     -
   * - r28c
     - r28's checkout (``fd62af8``), six threads, r28b's ``make signoff`` command again
     - ECO round 1, stopped in its antenna repair to give its cores to r29
     - round 1 as r28 and r28b, line for line, up to its routes
     -
     -
     -
     -
     -
     -
   * - r29
     - ``bc9ac3b``; the flow of ``0e26efb`` (the capture unit's raw read registers in the raw banks' fences, far SRAM clock pins as tree leaves), eight threads, one ``make signoff`` in a fresh clone with an empty build folder
     - sign-off (SIGNOFF FAIL: 25 passed; ``electrical``, ``routing``, ``drc`` failed) and every own check passed, 6 h 03 min in all
     - -0.930 after placement repair (``out_clk`` only); -0.054 after the tree (``u_capture`` in ``dig_root_test``); -0.049 at global route (estimates); -0.784 routed (``u_framer``, two weak drivers on long wires; then ``u_spi`` into ``u_regs``); after ECO rounds 1, 2 and 3 -0.430, -0.124, -0.109 on the ECO's own extractions, which were 1/0.88 too high (run record r29); met in the flow's report on the ECO result (fresh session); sign-off +0.125 (``func``, ``mbist``)
     - -0.059 at global route; -1.665 routed
     - routed -0.053 slow, -0.159 fast; sign-off +0.043 (fast), +0.218 (slow)
     - none at global route (6.68 m of wire)
     - 197 antenna nets routed; sign-off: antenna passed, slew over on one net (2.628 for 2.507 ns), 18,310 Min_Area markers (the ECO's database without patches), DRC six M2.b; LVS clean
     -
     - as r26
   * - r30
     - ``bc9ac3b``; the flow of ``dc69a24`` (the ECO extracting apart with its scale reset, a buffer beside each driver still over its limits, ``spi_mosi``'s test-clock hold left to sign-off), eight threads, one ``make signoff`` in r29's clone and build folder, whose stages to the routed chip have r29's keys
     - sign-off (SIGNOFF OPEN: 27 passed, ``routing`` open on the pending ``tool:`` item alone) and every own check but the fill-coupling measurement, 3 h 09 min
     - r29's to the routed chip; after ECO rounds 1 and 2 met on the ECO's own extractions; sign-off +0.202 (``mbist``), +0.275 (``func``)
     -
     - after ECO round 1 -0.140, round 2 met; sign-off +0.030 (fast), +0.132 (slow)
     - r29's
     - sign-off: antenna, electrical, routing rules, DRC and LVS clean
     -
     - as r26
   * - r31
     - ``bc9ac3b``; the flow of ``dc69a24`` at ``effc42a``, the release commit; eight threads, one ``make signoff`` in a clean clone with an empty build folder, nothing by hand (the release run of release 1.0)
     - sign-off (SIGNOFF OPEN: 27 passed, ``routing`` open on the pending ``tool:`` item alone) and every own check with its bad input, 5 h 25 min
     - databases to the routed chip byte for byte r29's, the ECO's r30's; sign-off +0.202 (``mbist``), +0.275 (``func``)
     -
     - as r30; sign-off +0.030 (fast), +0.132 (slow)
     - as r29
     - sign-off: antenna, electrical, routing rules, DRC and LVS clean
     -
     - as r26
   * - r32
     - ``bc9ac3b``; the flow of ``dc69a24`` at ``8a77c39`` (release 1.0's flow), eight threads, one ``make signoff`` in a clean clone with an empty build folder on a machine that replaced r31's
     - the ECO stage's second round, its lines r31's as far as it went (round 1: hold -0.140, 10 misses), where it was cut off (no final database, no sign-off); four-state check of ``b5f5c41`` on its clock-tree netlist, ``routing`` on its global-route database (``top_layer``: the same 49 ports, with no signal wire in the layout)
     - databases to the routed chip byte for byte r29's and r31's; global route -0.049 (4 endpoints), as r29 and r31
     -
     -
     - as r29
     -
     -
     - as r26
   * - r33
     - ``bc9ac3b``; the flow of ``d5330ff`` (the ECO stage's round reports and kept round databases), eight threads, ``make signoff`` in r32's clone and build folder, whose stages to the routed chip have the same keys
     - sign-off stopped after ``ir`` when the machine ended every run (23 passed, ``routing`` open on ``top_layer`` as r31); no verdict of its own (r34); the four-state check of ``b5f5c41`` passed on its final netlist
     - ECO database and final netlist byte for byte r31's; round 1's misses located: hold -0.140 at ``frame_bank1.u_macro/A_DIN[27]`` (slow), ten fanout misses made by antenna diodes
     -
     - as r31 (round 1 -0.140, round 2 +0.03 at ``model_bank0`` ``B_ADDR[4]``)
     - as r29
     - ECO antenna repairs on 207, 5 and 15 nets, as r31
     -
     - as r26
   * - r34
     - ``bc9ac3b``; r33's databases, sign-off at ``c916f5d`` and own checks at ``a7a1b0a`` (the view check's corners' order, the rebuffer chain count), eight threads, in r32's clone and build folder
     - SIGNOFF OPEN: 27 passed, only the pending ``tool:`` row open (``top_layer``, the same 49 ports on a final database); every own check passed, every bad input failed; 157 rebuffer cells, longest chain 7, on no reported setup path
     - as r31: +0.202 (``mbist``), +0.275 (``func``)
     -
     - as r31: +0.030 (fast), +0.132 (slow)
     - as r29
     - sign-off: DRC with density and LVS clean, no routing rule violation
     -
     - as r26
   * - r35
     - the five mends after release 1.0 (``c6e6ec0``); release 1.0's flow with the ECO round reports, eight threads, ``make final views`` in a clean worktree with an empty build folder, sign-off and own checks at ``839fbaa``
     - SIGNOFF FAIL: 25 passed, ``structure`` failed (``wire36378.A`` undriven, a buffer kept by the ECO's second round after ``GRT-0703``), ``size`` and ``routing`` open on their pending rows; clock skew 0.714 ns over 0.6 ns (own check)
     - global route -0.082 (9 endpoints); sign-off +0.136 (``func`` and ``mbist``)
     -
     - ECO rounds -0.102, -0.075, met; sign-off +0.012 (fast), +0.139 (slow)
     - as r29
     - sign-off: DRC with density and LVS clean, no routing rule violation
     -
     - 87,063
   * - r36
     - as r35; the ECO stage and the stages after it on r35's routed chip at ``4941584``, with the unconnected-cell removal and the clock gate balance in the ECO's first round, eight threads; sign-off and the clock check
     - SIGNOFF OPEN: 26 passed, ``size`` and ``routing`` open on their pending rows; clock skew 0.484 ns (own check); the ECO's last round left one driver at 9 loads
     - sign-off +0.202 (``func`` and ``mbist``)
     -
     - ECO rounds -0.153, met, met; sign-off +0.024 (fast), +0.074 (slow)
     - as r29
     - sign-off: DRC with density and LVS clean, no routing rule violation
     -
     - 87,063
   * - r37
     - as r35; the fanout stage of ``cd790ee`` and the stages after it on r36's ECO result, eight threads; sign-off, own checks and the generated tables
     - SIGNOFF OPEN: 26 passed, ``size`` and ``routing`` open on their pending rows; every own check passed, clock skew 0.471 ns
     - sign-off +0.216 (``func`` and ``mbist``)
     -
     - fanout stage met; sign-off +0.022 (fast), +0.075 (slow)
     - as r29
     - sign-off: DRC with density and LVS clean, no routing rule violation
     -
     - 87,063
