==================
Release notes, 1.0
==================

Release 1.0 of Utreran-WFP is commit ``effc42a``, tagged ``v1.0`` where the repository keeps its tags.
It holds the RTL of ``bc9ac3b`` (RTL freeze at ``a20ea96``, and three changes after freeze, each for a miss of a layout run), the flow of ``dc69a24``, the sign-off configuration with its locked limits, the own checks, and the specification, interface specification, design review, verification notes and integration notes.
The commits after ``effc42a`` add the release run's record, these notes and the documents' figures of that run; none of them changes an input of a stage or of a check, but for the pending row's reason, which now names r31 among the runs that tried the item again.

The release run
===============

Run r31 (run record r31) is the release run: a clean clone of ``effc42a``, its build folder empty, ran one ``make signoff SIGNOFF_ARGS="-j 8 --record"`` on eight threads with nothing run by hand, 5 h 25 min from synthesis to the last own check.
The command ran synthesis, the floorplan with scan, placement, the clock tree, global routing with its repair, detailed routing, the ECO stage, the last stage with seal ring and fill, the hand-off views, the whole sign-off (signoff 1.6d) and the project's own checks with their bad inputs.

Its databases from synthesis to the routed chip are byte for byte those of r29, which ran from an empty build folder at ``0e26efb`` under the same stage keys, and its ECO database is byte for byte r30's, which ran the ECO of ``dc69a24`` on r29's routed chip; so r31's figures are r30's: at eight threads the flow repeated its databases from the same inputs.

Verdict
=======

**SIGNOFF OPEN**, with no item open but the pending ``tool:`` row: 27 checks passed, ``routing`` is open on its ``top_layer`` item alone, and six (``lock`` in the clone, which holds no locked limits beside it, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``, which wrote its 22 figures to ``runs/signoff.csv``) did not apply.
The item counts the 49 signal ports' TopMetal2 pins, which lie on their bond pads, as nets routed above Metal5; that is a fault of the tool for a chip with a pad ring, still so with signoff 1.6d on r31.
``make check-signal-layers`` stands in for it: the routed chip has no signal wire above Metal5 (passed on r31).
Only SIGNOFF PASS is signed off, so release 1.0 is not signed off by the command's verdict; every other check of the command passed on it.
r31 ran under an earlier copy of the locked limits; those now in force plan 32,000 cells and allow 48,000, so the ``size`` check fails on release 1.0's 86,765 cells, a missed target listed in the pending rows.
Every own check passed in the same command on the same layout: clock insertion and skew on sign-off's slow-corner wires, electromigration, utilization, signal layers, scan chains and their shift on the final netlist, the four-state check, scan enables, views read back, the peak-load window, the power report, supply links, fill and its coupling on the critical nets, split nets; and every own check's bad input failed as it must.

Figures of r31
==============

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - r31
   * - shot of six components, ten sweeps, two lanes
     - at most 10,000 core cycles
     - 8,182 (sign-off ``bench``)
   * - dropped shots at 10 kHz
     - 0
     - 0
   * - setup, slow corner (1.08 V, 125 C)
     - no negative slack in any mode
     - +0.202 ns in ``mbist`` (``u_capture.raw0_a_addr[3]`` to ``raw0_a_addr[2]``), +0.275 ns in ``func`` (``u_spi.request_address[5]`` to ``u_regs.read_data[9]``), +23.974 ns in ``shift``
   * - hold, slow and fast corners
     - no negative slack
     - +0.030 ns at the fast corner (``u_fit_control.model0_b_addr[4]`` to ``model_bank0`` ``B_ADDR[4]``), +0.132 ns at the slow corner; removal and recovery met
   * - max slew, capacitance and fanout
     - within Liberty's limits
     - met at every corner in every mode
   * - core clock insertion from the pad, skew
     - at most 3.5 ns, 0.6 ns
     - 3.098 ns, 0.555 ns over every ``core_clk`` sink on sign-off's slow-corner wires, SRAM clock pins included (own check)
   * - clock-pin slew, typical corner
     - at most 150 ps
     - 90.7 ps
   * - power over the peak-load window, typical corner
     -
     - 123.8 mW
   * - static IR drop per core rail
     - 1.6% at the peak-load power, 2% at 1.25 times
     - 0.331% on VDD, 0.364% on VSS; 0.413% and 0.454% at 1.25 times (``make power-report``)
   * - electromigration at 1.25 times the peak-load power
     - under 70% of the DC limit
     - 36.14% at worst, a Metal1 rail segment of VDD (own check)
   * - scan chains
     - eight, lengths within 10%
     - eight of 1,227 or 1,228 flops, each shifting clean on the final netlist (own checks)
   * - memory BIST on all eight macros
     - passes on the final netlist
     - passes (sign-off ``gatesim``)
   * - DRC with density, LVS, antenna
     - clean
     - clean: 591 rules, no marker; LVS 356,138 instances, no open or short; no antenna net
   * - die area
     - at most 7,296,000 um2
     - 7,295,401 um2 (2,701 um square)
   * - cells
     - about 32,000 (sign-off allows 48,000)
     - missed: 86,765 at synthesis, buffers and ties aside; 60.57% utilization

The supply pads' currents, the interface timing at the pins at each corner, the scan chains and the BIST time are in the integration notes; the pad table is generated from r31's final database; the timing with the kit's newer cell view (revision 0.1.4) is in the verification notes and r31's record.

What the release holds
======================

* ``make views`` writes the hand-off views of the released database: the GDS with seal ring and fill, a LEF abstract with the 67 bond pads as pins, the gate netlist with and without physical cells, the DEF, the SPEF of each corner as sign-off scales it, the interface Liberty of the ``func`` mode at the slow, typical and fast corners, and the SDC of each mode; ``make check-views`` reads each back (Integration notes, section Hand-off views).
  The views are built, not committed: a clean clone rebuilds them with ``make views``.
* Integration notes: pinout, supplies and supply currents, clocks and modes, board loads, interface timing at the pins, hand-off views, reset and start-up, configuration, and the test procedure.
* Pad table, interface specification, specification, design review with the test or run of each finding, and verification notes.

Known weaknesses and open items
===============================

The project overview's section Open lists each with its figure and run.
In short: the ``tool:`` row above; the kit's 0.1.4 cell view reads setup -0.039 ns at the slow corner on two endpoints, where sign-off's 0.1.3 view reads +0.202 ns; the chip is about 2.6 times the requirements' 32,000 cells, so the size target is missed; the hold repair under the flow's SDC pads ``u_spi.request_address[5]`` with three delay cells, r31's worst ``func`` path; the ECO stage does not locate its rounds' misses; the four-state check's ``mbist_fail`` on the final netlist is a fault of its zero-delay simulation and no result; three mutants that cannot be seen at any pin survive; and the lane latency leaves no room for another stage.

Rebuilding
==========

On a machine with the tools that the project overview lists, check out commit ``effc42a`` (tag ``v1.0``) and run ``make signoff SIGNOFF_ARGS="-j 8 --record"`` with an empty build folder, about 5 h 25 min on eight threads; ``make ci`` is the shorter test that CI runs.
