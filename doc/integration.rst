=================
Integration notes
=================

``wfp_chip`` is a complete die: pad ring with bond pads, seal ring and fill are part of the layout, and the board sees only the 67 bond pads.
This note gives what a package and board designer needs beyond the interface specification.

Pinout
======

Each edge has equal slots between the corner cells; the north edge has sixteen slots for fifteen pads, and its third slot from the west is filled.
The core supply pads take slots 4 and 5, 8 and 9, and 12 and 13 (counting from 1 at the west end) on both the north and the south edge, so that each pair sits at a quarter point of its edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in slot order
   * - south, west to east
     - ``core_clk``, ``rst_n``, ``laser_fire``, VDD, VSS, ``test_mode``, ``scan_en``, VDD, VSS, ``mbist_en``, ``mbist_done``, VDD, VSS, ``mbist_fail``, IOVDD, IOVSS
   * - east, south to north
     - ``out_data[0]`` to ``out_data[7]``, ``out_clk``, ``out_data[8]`` to ``out_data[15]``, ``out_valid``
   * - north, west to east
     - IOVDD, IOVSS, (filler), VDD, VSS, IOVDD, IOVSS, VDD, VSS, ``spi_sclk``, ``spi_cs_n``, VDD, VSS, ``spi_mosi``, ``spi_miso``, ``irq``
   * - west, south to north
     - ``dig_data[0]`` to ``dig_data[7]``, ``dig_clk``, ``dig_data[8]`` to ``dig_data[15]``, ``dig_gate``

Bit *i* of the digitizer bus faces bit *i* of the output port across the die.
Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.
The exact pad coordinates are in the placed database and are read from it by the floorplan check.
The pad table gives each pad's cell, place along its edge and bond pad centre, the supply pads by rail, the seal ring and the die size, generated from the final database of the run that it names (``make pad-table``).

Supplies
========

The core runs from VDD (1.2 V nominal, 1.08 V at the slow corner) on six VDD and six VSS pads, three of each on the north and south edges; the east and west edges carry no core supply.
The I/O ring runs from IOVDD (3.3 V) on three IOVDD and three IOVSS pads.
The memories' array supply ``VDDARRAY!`` is tied to VDD inside the core.

Supply currents
---------------

The figures below come from sign-off's power and IR checks over the workload's peak-load window (twenty shots at 10 kHz with six-component fits, typical corner) on the final layout of r37, and from ``make power-report`` on that output (``runs/r36_clock/r37_power_report.txt``).
The chip draws 123.3 mW in the window, of which 106.6 mW (88.8 mA at 1.2 V) comes from VDD through the cells and macros and 16.7 mW is the pads' own power.
The static drop at 1.25 times that power is 4.84 mV on VDD and 5.29 mV on VSS (0.403% and 0.440%), within 2% of the supply; at the window's power it is 0.323% and 0.352%, within the 1.6% of the specification.

.. list-table::
   :header-rows: 1

   * - Pad
     - Current in the window
     - At 1.25 times
   * - ``pad_vdd_south_0``, ``_1``, ``_2``
     - 18.2, 12.2, 16.1 mA
     - 22.8, 15.2, 20.2 mA
   * - ``pad_vdd_north_0``, ``_1``, ``_2``
     - 16.2, 11.1, 15.0 mA
     - 20.3, 13.9, 18.7 mA
   * - ``pad_vss_south_0``, ``_1``, ``_2``
     - 18.9, 13.2, 15.9 mA
     - 23.7, 16.5, 19.8 mA
   * - ``pad_vss_north_0``, ``_1``, ``_2``
     - 16.3, 10.8, 13.8 mA
     - 20.4, 13.5, 17.2 mA

The kit states no current rating for the core supply pads, so these currents are not judged against one.
Every core supply pad is linked to its ring on the north and south edges (``make check-supply-links``, passed on r37), and each pad carries between 10.8 and 18.9 mA; on r19, whose links on those edges stopped short of the rings, the middle pads carried almost none and the drop at 1.25 times reached 1.48%.
The worst electromigration figure at 1.25 times the window's power is 28.35% of the DC limit on a Metal1 rail segment of VSS, against 70% (own check on r37); the report gives each layer's worst segment and each cut layer's worst via.

Clocks and modes
================

``core_clk`` (120 MHz), ``dig_clk`` (100 MHz, forwarded by the digitizer with ``dig_data``) and ``spi_sclk`` (up to 25 MHz, only inside frames) are independent.
``out_clk`` is ``dig_clk`` forwarded through the chip; the receiver samples ``out_data`` and ``out_valid`` on it.
``test_mode``, ``scan_en`` and ``mbist_en`` must be static while any clock runs; they are tied low on a board in normal use.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Use
   * - functional
     - 0
     - 0
     - 0
     - normal operation
   * - memory BIST
     - 0
     - 0
     - 1
     - BIST of all eight macros at 120 MHz after ``rst_n`` rises; result on ``mbist_done`` and ``mbist_fail``
   * - scan shift
     - 1
     - 1
     - 0
     - 25 MHz on ``core_clk``; chains 0 to 7 in on ``dig_data[7:0]``, out on ``out_data[7:0]``

Board loads
===========

Every output is specified for a 10 pF board load.
The output pads' timing tables reach 30 pF, while their Liberty capacitance limit (2.6 pF at the slow corner) lies below the board load; sign-off holds the outside pins to the tables' range instead.

Interface timing
================

The table gives the timing at the pins that the board must meet, from the routed chip at each corner.
Input figures are the setup time before and the hold time after the clock edge at the clock's own pin, so that a negative hold time allows the data to change before the edge.
Output figures are the earliest and latest change of the data after the edge of its clock at that clock's pin, and the time in each period during which the data is stable.
The specification column is the bound that the mode SDC sets from the port timing of the interface specification (section Ports), and a figure beyond it is marked as missed.
The figures include the SDC's 5% derates and its clock uncertainty, so they are those that sign-off judges.
``make interface-timing`` regenerates both tables of this note from the final database and the views of the flow variant, and ``DOC_RUN`` gives the run that they name.

``laser_fire`` is asynchronous and needs no timing to a clock, but a pulse must stay high for at least 11.2 ns and low for at least 13.5 ns between pulses at the pin (interface specification, section Fire and gate).

.. begin func timing, written by scripts/interface_timing.py

Run r37: the final database with each corner's SPEF from the views and ``wfp_func.sdc``, one corner a session (``make interface-timing``).
Times are in ns at the pins, against the edge of the named clock at its own pin, with the SDC's derates, clock uncertainty and 10 pF loads.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure (ns)
     - Specification
     - slow
     - typ
     - fast
   * - ``dig_data[15:0]`` to ``dig_clk``
     - setup before the edge
     - at most 5.5
     - 4.763
     - 3.136
     - 2.254
   * -
     - hold after the edge
     - at most 0
     - -2.106
     - -1.221
     - -0.749
   * - ``out_data[15:0]`` and ``out_valid`` to ``out_clk``
     - earliest change after the edge
     - at least 0
     - 1.349
     - 0.645
     - 0.290
   * -
     - latest change after the edge
     - at most 6
     - 3.979
     - 2.613
     - 1.863
   * -
     - stable in each 10 ns period
     -
     - 7.370
     - 8.032
     - 8.427
   * - ``dig_gate`` to ``out_clk``
     - earliest change after the edge
     - at least 0
     - 1.482
     - 0.713
     - 0.328
   * -
     - latest change after the edge
     - at most 5
     - 3.182
     - 2.108
     - 1.543
   * -
     - stable in each 10 ns period
     -
     - 8.300
     - 8.605
     - 8.785
   * - ``spi_mosi`` and ``spi_cs_n`` to ``spi_sclk``
     - setup before the edge
     - at most 22
     - 7.888
     - 5.268
     - 3.868
   * -
     - hold after the edge
     - at most 0
     - -4.169
     - -2.509
     - -1.655
   * - ``spi_miso`` to ``spi_sclk``
     - earliest change after the edge
     - at least 0
     - 7.013
     - 4.141
     - 2.727
   * -
     - latest change after the edge
     - at most 20
     - 9.269
     - 6.134
     - 4.547
   * -
     - stable in each 40 ns period
     -
     - 37.744
     - 38.007
     - 38.180

.. end func timing

``out_clk`` is ``dig_clk`` forwarded through the output pad, so the figures against it hold for a receiver that samples on ``out_clk`` at its own pin with the 10 pF load.
For a board-level timing run, the Liberty views of ``make views`` give the clock-to-output arcs of ``out_data``, ``out_valid``, ``dig_gate`` and ``out_clk`` from ``dig_clk`` at each corner.

Hand-off views
==============

``make views`` writes the views of the released database into ``build/views/VARIANT``, and ``make check-views`` reads each of them back.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``wfp_chip.gds``
     - layout with the kit's seal ring and fill on every metal
   * - ``wfp_chip.lef``
     - abstract: each pin is the TopMetal2 shape of its bond pads (one port a pad, six each for VDD and VSS, three each for IOVDD and IOVSS), and every routing layer is taken over the whole die except the bond pads
   * - ``wfp_chip.v``
     - gate netlist without the physical-only cells (fill, antenna diodes, bond pads, I/O filler and corners) and without supply pins
   * - ``wfp_chip_physical.v``
     - gate netlist with every cell and its supply pins
   * - ``wfp_chip.def``
     - placed and routed design as the last stage wrote it
   * - ``wfp_chip_slow.spef``, ``wfp_chip_typ.spef``, ``wfp_chip_fast.spef``
     - extracted wires, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner as sign-off scales it, nominal at typical
   * - ``wfp_chip_slow.lib``, ``wfp_chip_typ.lib``, ``wfp_chip_fast.lib``
     - interface timing model of the ``func`` mode at each corner, each written in a session of its own from that corner's SPEF
   * - ``wfp_func.sdc``, ``wfp_mbist.sdc``, ``wfp_shift.sdc``
     - mode constraints, with ``wfp_common.sdc``, ``wfp_ports.sdc`` and ``wfp_crossings.sdc``, which they source from their own folder

The views have these limits.

* The Liberty models cover the ``func`` mode only.
  ``dig_data[0]``, ``dig_data[4]`` and ``dig_data[6]`` also carry setup and hold arcs to ``core_clk``, from the scan inputs of chain heads in the core domain, which the ``func`` SDC bounds by the 40 ns scan period; a board-level run should leave them out.
  ``out_clk`` has a rising-edge and a falling-edge arc from ``dig_clk``, because the model treats the forwarded clock as an output launched by ``dig_clk``.
* The plain netlist has no antenna diodes, so a SPEF read on it warns for each diode pin and loses that pin's capacitance; the interface timing above reads the database instead.
* The DEF holds the routing of the database but not the fill, which only the GDS holds.

Reset and start-up
==================

``rst_n`` asserts asynchronously in every domain, so it needs no running clock while it is low.
Keep ``spi_cs_n`` high and the mode pins low while it is low.
After ``rst_n`` rises the core and dig domains leave reset through their own synchronizers, so ``core_clk`` and ``dig_clk`` must run for them to start.
Until the core synchronizer releases, about three core cycles, SPI writes are dropped and reads return zero, also where ``core_clk`` starts only after the frame.
The configuration may be written before ``dig_clk`` runs, since the dig side loads it when it leaves reset.
Once the dig side has left reset, ``dig_clk`` must keep running: the dig side sees a configuration written while ``dig_clk`` is stopped only after a later write that changes it, or after ``rst_n``.
The first SPI frame after the release is received whole, because the frame logic is held in reset while ``spi_cs_n`` is high.
What each reset clears and keeps, the soft resets included, is in the interface specification, section Resets.
The design sets no order between the VDD and IOVDD supplies, and none was analysed.

Configuration
=============

Every setting is a register behind the SPI port (interface specification, sections SPI port and Registers).
A host normally reads ``ID`` (0x5701) first, writes the acquisition, tracker, background, threshold and fit registers and ``IRQ_ENABLE``, and then sets ``CONTROL.enable``, and ``CONTROL.track`` if the tracker is to place the gates.
Every register holds its reset value after ``rst_n``.
``CONTROL.enable``, ``CONTROL.track``, ``GATE_DELAY`` and ``DIG_LATENCY`` reach the dig domain together a few ``dig_clk`` cycles after a write that changes any of them, and a gate that is already scheduled keeps its delay.
``irq`` is a level, high while an enabled ``IRQ_STATUS`` bit is set, and a write of 1 clears a bit.

Test procedure
==============

A tester uses the three modes of the table above: scan shift for the chains, memory BIST for the macros, and the functional mode for everything else.
Capture through the scan chains (``test_mode`` high with ``scan_en`` low) is not a specified mode, no SDC times it and no pattern set exists, so the chains test only their own integrity.

Entering a mode
---------------

``test_mode``, ``scan_en`` and ``mbist_en`` must not change while any clock runs.
To enter a mode, stop the clocks, hold ``rst_n`` low, set the three pins, start the clock that the mode needs, and then release ``rst_n``.
To leave it, stop the clocks, set the pins of the next mode and reset again.

Scan shift
----------

Set ``test_mode`` and ``scan_en`` high and ``mbist_en`` low.
The shift clock is ``core_clk``, at up to 25 MHz (40 ns), and in test mode it drives every clock root, so ``dig_clk`` and ``spi_sclk`` can stay low.
Hold ``spi_cs_n`` high and ``laser_fire`` low.
Give one ``rst_n`` pulse and keep ``rst_n`` high while shifting, because in test mode every domain takes its reset straight from the pin and a low level clears every chain.

Chain *i* (0 to 7) enters on ``dig_data[i]`` and leaves on ``out_data[i]``.
The data on ``dig_data[i]`` is taken at each rising edge of ``core_clk``, and ``out_data[i]`` shows the last flop of the chain, so a bit taken at edge *n* appears on ``out_data[i]`` after edge *n* + *L* − 1 for a chain of *L* flops and is read before the next rising edge.
``out_data[15:8]``, ``out_valid`` and ``dig_gate`` show their own registers, which lie on chains, so they change while shifting.
The chains are stitched by location: chain 0 takes the southmost band of flops and chain 7 the northmost, each running west to east in 40 um columns.
``python3 scripts/check_scan.py NETLIST --json FILE`` lists the flops of each chain from its input to its output, with the chain's length and whether it inverts.
On the final netlist of r37 chains 0, 1, 3, 4 and 6 hold 1,233 flops and chains 2, 5 and 7 hold 1,234 (9,867 scan flops), and no chain inverts, so a flush of one chain length takes 1,234 edges, 49.4 us at 40 ns.
The shift simulation of r37's final netlist passed three chain lengths of pseudo-random data through every chain (``make scan-shift``).
Timing at the tester's pins in the ``shift`` mode:

.. begin shift timing, written by scripts/interface_timing.py

Run r37: the final database with each corner's SPEF from the views and ``wfp_shift.sdc``, one corner a session (``make interface-timing``).
Times are in ns at the pins, against the edge of the named clock at its own pin, with the SDC's derates, clock uncertainty and 10 pF loads.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure (ns)
     - Specification
     - slow
     - typ
     - fast
   * - chain inputs ``dig_data[7:0]`` to ``core_clk``
     - setup before the edge
     - at most 30
     - 4.550
     - 2.946
     - 2.081
   * -
     - hold after the edge
     - at most 0
     - -1.365
     - -0.685
     - -0.344
   * - chain outputs ``out_data[7:0]`` to ``core_clk``
     - earliest change after the edge
     - at least 0
     - 7.908
     - 4.736
     - 3.158
   * -
     - latest change after the edge
     - at most 30
     - 10.348
     - 6.539
     - 4.585
   * -
     - stable in each 40 ns period
     -
     - 37.560
     - 38.197
     - 38.573

.. end shift timing

Memory BIST
-----------

Set ``mbist_en`` high and ``test_mode`` and ``scan_en`` low, and run ``core_clk`` at 120 MHz, the period at which the BIST checks the macros.
``dig_clk`` is not needed, since the dig root runs on ``core_clk`` and the dig side is held in reset, so ``out_valid`` and ``dig_gate`` stay low.
The BIST starts once the core reset is released and runs once on all eight macros in parallel.
It runs March C− (ten operations at each of 512 addresses, the 256-word macros on the lower half) with a solid and then a checkerboard background, 10,240 core cycles of operations, about 85.4 us at 120 MHz.
In the testbench's ``mbist`` run ``mbist_done`` rose 8,536 digitizer cycles (85.36 us) after a start 10 core cycles behind the rise of ``rst_n``, on the RTL and on the final netlist of r19 (sign-off ``bench`` and ``gatesim``), before the BIST register stage beside each macro delayed ``mbist_done`` by one core cycle; sign-off's ``bench`` and ``gatesim`` pass the BIST on r29's RTL and final netlist, whose rise time was not read out.
A tester should allow at least 90 us, or poll ``mbist_done``.

A pass is ``mbist_done`` high with ``mbist_fail`` low, ``MBIST_STATUS`` reading 0x0100, ``STATUS`` bit 6 set and bit 7 clear, and ``IRQ_STATUS`` bit 5 set.
A failing macro sets ``mbist_fail``, ``MBIST_STATUS`` bit 9 and its own bit among bits 7:0 (raw 0, raw 1, filt 0, filt 1, model 0, model 1, frame 0, frame 1).
The results stay until ``rst_n``, and the SPI port can read them in this mode.

Four-state check
----------------

The four-state check (Icarus) starts every register unknown, holds ``rst_n`` low for 8 ``dig_clk`` cycles and then, from 8 cycles after its release, checks 1 ns after every ``dig_clk`` edge for 2,048 cycles that ``dig_gate``, ``out_valid``, ``out_clk``, ``mbist_done``, ``mbist_fail``, ``irq``, ``out_data`` and, while ``spi_cs_n`` is high, ``spi_miso`` are never unknown.
In ``mbist`` it follows the BIST to its end and fails unless ``mbist_done`` ends high and ``mbist_fail`` low; on the final netlist the kit's flip-flop and latch models are given a ``Q`` delay of 50 ps, without which the zero-delay simulation races at five macros (verification notes, section Four-state check on the final netlist).
On release 1.0's final netlist (read in r33, the same file as r31's) and on r37's it passes in ``func`` and ``mbist``, the BIST ending with ``mbist_done`` at 1 and ``mbist_fail`` at 0.
It runs in ``func``, ``mbist`` and ``shift`` on the RTL, where ``shift`` leaves out ``out_data[7:0]``, and in ``func`` and ``mbist`` on the final netlist, where every output register carries chain data in ``shift``.
So in ``func`` and ``mbist`` a tester can compare every output from 8 ``dig_clk`` cycles after the release of ``rst_n``.
It does not cover SPI traffic, the data on the input bus, or any internal state that does not reach these outputs.

Power and open items
====================

The power at the workload, the static IR drop and the electromigration figures are in the table of targets of the project overview (Utreran-WFP, section Status), each with its run.
Release 1.0 (release notes) is SIGNOFF OPEN in its release run r31, with the sign-off configuration's one pending row, a fault of the tool, open; the layout of the RTL with the five mends after release 1.0 is SIGNOFF OPEN in r37, with that row and the missed size target open. Only SIGNOFF PASS is signed off, so the chip is not signed off by the command's verdict. The section Open of the project overview lists the known weaknesses and the items still open.
