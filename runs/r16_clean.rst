==========================================================
r16: make signoff from a clean checkout, end to end
==========================================================

A fresh clone of ``25acb07`` (RTL of ``a20ea96``, the floorplan of ``e1a8fd6``, the kit's extra DRC rules left out) ran ``make signoff FLOW_VARIANT=base SIGNOFF_ARGS="-j 8 --record"`` from an empty build folder, with an empty ``HOME`` and only the tool paths in its environment, on eight threads.
It ran every stage, the hand-off views, the whole sign-off in ``func``, ``mbist`` and ``shift`` with DRC and LVS, and the own checks with their bad inputs, and ended after 3 h 01 min with the sign-off's verdict as its exit status.
No stage was started by hand.
The sign-off's figures are in ``runs/signoff.csv``; the lock comparison does not apply in the clone's folder, and ``signoff run --only lock`` passed in the working checkout at the same commit.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - as r11 (same RTL and settings)
     - 3 min
   * - floorplan
     - zones 1020 : 210 : 120, the north-east blocked, density 0.70
     - 1 min
   * - placement
     - core_clk -1.524 ns after repair (8 endpoints, ideal clocks)
     - 11 min
   * - clock tree
     - -0.108 ns setup, no hold miss (placement parasitics, propagated clocks)
     - 4 min
   * - global route
     - no overflow after 5 rip-up rounds, 6,595 mm of wire
     - 5.5 min
   * - detailed route
     - 29,133 violations after the first pass, none after eleven passes; antenna repair added 461 and then 46 diodes, and 4 nets still break the rule
     - 72 min
   * - finish, GDS, views
     - the flow's metal fill, 48,336 Activ and GatPoly shapes, seal ring; LEF, Liberty at both corners, netlist, SPEF
     - 14 min
   * - sign-off
     - every check, DRC without the extra rules (53 min) and LVS (60 min) the longest
     - 60 min
   * - own checks and bad inputs
     - every check passes, and each fails on its bad input
     - 10 min

The routed layout is the same as r15's: global route, every detailed-route pass and both antenna rounds gave the same counts.

Timing
======

Routed timing on the flow's SDC with extracted wires, before the final stage (``r16_clean/5_route_timing_summary.txt``)::

    slow setup: wns -3.007 tns -113.187 violating endpoints 136
    slow hold: wns -0.208 tns -3.626 violating endpoints 59
    fast hold: wns -0.035 tns -0.036 violating endpoints 2

Sign-off (``r16_clean/signoff_summary.txt``) reads setup -3.943 ns in ``func`` and ``mbist``, from ``u_framer.step`` to ``u_framer.divisor``, whose path crosses the lower strip and drives 0.2 pF from single-drive cells, since no repair has seen the routed wires.
``func`` has no hold miss: the SRAM data pins' -0.580 ns of r11 is gone with the new floorplan.
``mbist`` and ``shift`` miss hold by 2.605 ns on ``dig_data`` into the scan inputs of the chain heads, and ``shift`` misses removal by 2.322 ns from ``rst_n`` to the core reset synchronizer, because the flow's SDC timed these ports only against their functional clocks.
Recovery misses by 0.614 ns from the core reset synchronizer to the BIST read registers of ``frame_bank1``, and ``dig_gate`` misses output setup by 0.421 ns in ``mbist``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r16
   * - setup, slow corner
     - -8.566 ns, 1,148 endpoints
     - -3.943 ns, 409 endpoints (``mbist``)
   * - hold
     - -0.580 ns (``func``), -2.482 ns (``mbist``)
     - none in ``func``, -2.605 ns (``mbist``, ``shift``)
   * - removal
     - none
     - -2.322 ns (``shift``)
   * - clock insertion / skew, routed
     - 3.607 / 1.123 ns
     - 2.984 / 0.568 ns (own check PASS); sign-off's ``clock_skew_ns`` figure, which it does not check, reads 0.994 ns
   * - clock-pin slew, typical
     - 380 ps at 13 pins
     - 270 ps at 5 pins
   * - port skew
     - 0.652 ns in ``mbist``
     - passes
   * - slew, capacitance over limit (slow)
     - 126 pins over capacitance
     - 477 slew, 36 capacitance
   * - antenna
     - 3 nets
     - 4 nets
   * - DRC
     - no verdict (extra rules stopped)
     - density only: GFil.g, M1.j, M2.j, M1Fil.h to M5Fil.h
   * - LVS, equivalence, gate-level BIST
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 1.27% / 1.23%
     - 1.175% / 1.145%
   * - electromigration, worst
     - 50.5%
     - 55.82% (a Metal1 rail segment)
   * - utilization
     - 58.26%
     - 57.71%
   * - power
     -
     - 121.8 mW

The four-state check on the final netlist ends its ``mbist`` run with ``mbist_fail`` at 0, where r11's netlist gave 1.

What each miss needs
====================

* Setup, slew, capacitance, recovery, output setup: repair on the routed wires, which the ECO stage does since ``a78ab33``, routing the chip again after its repair.
* Hold and removal at the tester's inputs: the flow's SDC now times these ports against ``core_clk`` too (``81a4cd4``, ``85d1c3d``).
* Antenna: three of the four nets end at SRAM BIST address pins on Metal3; the ECO stage runs up to three rounds.
* Density: fill of every layer in the GDS step (``ee8bda1``), which passed the kit's density deck on r11's GDS.
* Clock-pin slew at the output port's registers and the fan-out of 16 at the spi root buffer are not yet addressed.
* Top layer: a tool fault, as in r11; ``scripts/check_signal_layers.py`` passes.
