==============================
Utreran-WFP interface
==============================

This document specifies what is seen at the pins of ``wfp_chip``: the ports and their timing, the digitizer interface, the output port and its record, the SPI port and its registers, and what each reset does.
The arithmetic behind the record fields is in the Utreran-WFP specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 120 MHz; scan clock (25 MHz) in ``shift``
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``dig_clk``
     - in
     -
     - digitizer clock, 100 MHz, forwarded with ``dig_data``
   * - ``dig_data[15:0]``
     - in
     - ``dig_clk``
     - two samples a cycle, ``[7:0]`` the earlier; scan inputs 0 to 7 on ``[7:0]`` in ``shift``
   * - ``dig_gate``
     - out
     - ``out_clk``
     - range gate strobe to the digitizer
   * - ``laser_fire``
     - in
     - asynchronous
     - laser fire, rising edge, at least 11.2 ns high and 13.5 ns low
   * - ``out_clk``
     - out
     -
     - forwarded ``dig_clk``
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - record words; scan outputs 0 to 7 on ``[7:0]`` in ``shift``
   * - ``out_valid``
     - out
     - ``out_clk``
     - high while a record word is on ``out_data``
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 25 MHz, runs only inside frames
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``irq``
     - out
     - asynchronous level
     - interrupt, active high
   * - ``test_mode``
     - in
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``mbist_en``
     - in
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - asynchronous level
     - BIST finished
   * - ``mbist_fail``
     - out
     - asynchronous level
     - BIST found a fault

Port timing at the pins, slow corner: ``dig_data`` valid from 4.5 ns after the ``dig_clk`` edge that samples it (input delay 0 to 4.5 ns); ``out_data`` and ``out_valid`` 4.0 ns and ``dig_gate`` 5.0 ns of output delay against ``out_clk``; ``spi_mosi`` and ``spi_cs_n`` 18 ns of input delay and ``spi_miso`` 20 ns of output delay against ``spi_sclk``.
Every output drives a 10 pF board load.

Digitizer interface
===================

Edges below are rising edges of ``dig_clk`` at the pins, numbered in digitizer cycles.

Fire and gate
-------------

A fire is detected at the edge F at which ``laser_fire`` is first sampled high after being sampled low.
The pin passes a two-flop synchronizer on ``dig_clk``, so a pulse must stay high for at least 11.2 ns, one ``dig_clk`` period plus the setup and hold time of the synchronizer's first flip-flop (1.2 ns at the slow corner), and low for at least 13.5 ns between pulses, since the input pad delays a falling edge by up to 2.3 ns more than a rising one.
A shorter pulse or low time may be missed.
The pin is sampled from the third ``dig_clk`` edge after ``rst_n`` rises and through a dig soft reset, and a fire is detected only once the dig side has left reset, so a pulse that is already high when the dig side leaves reset is no fire.
Fires are numbered from 0 after every dig reset, ``rst_n`` included (the fire id, 16 bits, wrapping).
With gating enabled (``CONTROL.enable``), the gate of fire *j* with delay ``D`` rises at edge ``G = F + 4 + D``: ``dig_gate`` is launched high by edge G and low by edge G + 8.

The delay of fire *j* is:

* with tracking off (``CONTROL.track`` = 0), ``GATE_DELAY``;
* with tracking on, the delay that the tracker issued for fire *j* (specification, section Range-gate tracker), if it arrived before edge F.
  Otherwise the gate is marked late and repeats the delay and placed flag of the last fire that had its own issued delay, counting a fire whose gate was suppressed but not a fire that found two gates pending; after a dig reset or a configuration load, and before any fire has had its own, that is ``GATE_DELAY``, not placed.
  Repeating the last fire's delay, rather than taking the latest delay to arrive, keeps the choice independent of how fast the core is.
  A delay that the tracker issues after a dig reset from a shot captured before it carries a fire id of the earlier numbering, and is taken by a later fire with that id, so the delay and placed flag of such a gate are free.

At most two gates are pending.
A fire that finds two gates pending is not gated and is not counted in ``SKIP_COUNT``.
A gate pends from its fire's edge F until it rises (edge G > F), so a fire detected at edge G no longer finds the gate that rises at G pending.
The decision is made when the fire is detected: a gate that would rise before, or fewer than 512 cycles after, the rise of the previously scheduled gate is suppressed, because two windows cannot share the bus, so gates always rise in fire order.
A suppressed gate's fire produces no window and counts in ``SKIP_COUNT``.
``CONTROL.enable`` is read when the fire is detected; a gate already scheduled rises even if gating is disabled afterwards.
A window whose first word would fall while the previous window is still being written (possible only after ``DIG_LATENCY`` was lowered) is dropped and counted in ``DROP_COUNT``.

Window
------

The digitizer answers each gate with one window of 512 words.
Word *i* (0 to 511) of the window of the gate at edge G is sampled at edge ``G + DIG_LATENCY + i``, with ``DIG_LATENCY`` as loaded when the gate rises.
The window goes to the next raw bank in turn if that bank is free at its first word, and is dropped and counted in ``DROP_COUNT`` otherwise.
Because the banks are taken and released in turn, the next bank is the older one, so a window is dropped only when both banks are full.

Output port
===========

The output port sends one record for each shot, in shot order, on ``out_clk``.
A record is 304 words sent on consecutive cycles with ``out_valid`` high; word 0 comes first.
``out_valid`` stays low for at least two cycles between records, and ``out_data`` is zero while ``out_valid`` is low.
A record is sent as soon as its frame bank is full; there is no flow control.

Record
------

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Format
   * - 0
     - sync
     - 0x5746
   * - 1
     - fire id
     - unsigned
   * - 2
     - flags
     - see below
   * - 3
     - gate delay of this shot
     - digitizer cycles
   * - 4
     - excerpt start
     - return sample, even
   * - 5
     - background mean used (``bg_mean_q4``)
     - 1/16 count
   * - 6
     - background noise used (``bg_noise_q4``)
     - 1/16 count
   * - 7
     - threshold ``T``
     - filtered units
   * - 8
     - canopy top
     - return sample, 0xFFFF for none
   * - 9
     - ground center ``mu``
     - 1/64 sample, 0 for none
   * - 10
     - ground amplitude ``A``
     - filtered units, 0 for none
   * - 11
     - delay issued for fire id + 2
     - digitizer cycles
   * - 12
     - tracker range ``R >> 4``
     - samples
   * - 13
     - tracker velocity ``V``
     - 1/16 sample per shot, signed
   * - 14
     - ``DROP_COUNT`` at the window's first word
     - windows
   * - 15
     - ``SKIP_COUNT`` when this shot's fire was detected
     - gates
   * - 16
     - shot cycles
     - core cycles, saturating
   * - 17 to 23
     - zero
     -
   * - 24 + 4c to 27 + 4c
     - component *c* (0 to 5): ``A``, ``mu``, ``sigma_q8``, flags (bit 0 significant, bit 1 ground); zero beyond the seed count
     -
   * - 48 + k
     - raw excerpt, return samples start + 2k (bits 7:0) and start + 2k + 1 (bits 15:8), for k = 0 to 255
     -

Flags (word 2): bit 0 ground found, bit 1 canopy top found, bit 2 gate late, bit 3 gate placed by the tracker, bits 5:4 tracker state after this shot (0 search, 1 acquire, 2 track), bits 8:6 component count, bits 11:9 ground component index, bit 12 background updated by this shot, bit 13 background primed by this shot; other bits zero.

Shot cycles (word 16) count core cycles from the start of the shot's peak search to the hand-over of its results to the framer; this is the figure that the throughput goal bounds, and it depends on timing, so the reference model does not predict it.

SPI port
========

``spi_cs_n`` low opens a frame.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, most significant bit first.
``spi_miso`` changes after a rising edge and is sampled by the host on the next rising edge.

* Write frame, 24 clocks: command byte (bit 7 = 0, bits 6:0 address), then 16 data bits.
  The write takes effect after the 24th rising edge.
* Read frame, 32 clocks: command byte (bit 7 = 1, bits 6:0 address), 8 turnaround clocks, then 16 data bits.
  The first data bit is driven after rising edge 16 and sampled by the host on edge 17; the last is sampled on edge 32.

A frame cut short is ignored.
``spi_miso`` is zero outside the data bits.
Writes are dropped and reads return zero while the core registers are in reset (from ``rst_n`` low until the core reset synchronizer releases, about three core cycles); a soft reset does not touch the register file, so accesses during one complete normally.
An access to an unused address reads zero and its write is ignored.

Registers
=========

Sixteen-bit registers at 7-bit addresses.
RW registers read back what was written; reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5701
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable`` (gating), bit 1 ``track``, bit 2 ``core_reset``, bit 3 ``dig_reset``
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bits 1:0 tracker state, bit 2 raw bank 0 full, bit 3 raw bank 1 full, bit 4 frame bank 0 full, bit 5 frame bank 1 full, bit 6 BIST done, bit 7 BIST fail, bit 8 back end busy
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 record written, bit 1 window dropped, bit 2 gate suppressed, bit 3 track acquired (acquire to track), bit 4 track lost (track to search), bit 5 BIST done
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - 0x05
     - ``FIRE_PERIOD``
     - RW
     - 10000
     - bits 14:0, fire interval in digitizer cycles
   * - 0x06
     - ``GATE_DELAY``
     - RW
     - 0
     - bits 15:0, gate delay with tracking off, start of the search with tracking on
   * - 0x07
     - ``DIG_LATENCY``
     - RW
     - 16
     - bits 7:0, digitizer latency, 2 to 255
   * - 0x08
     - ``SEARCH_STEP``
     - RW
     - 448
     - bits 15:0, search step, digitizer cycles
   * - 0x09
     - ``GROUND_TARGET``
     - RW
     - 480
     - bits 9:0, return sample at which the tracker places the ground
   * - 0x0A
     - ``GATE_TOL``
     - RW
     - 128
     - bits 9:0, tracking window, samples
   * - 0x0B
     - ``TRACK_GAINS``
     - RW
     - 0x2080
     - bits 7:0 ``ALPHA``, bits 15:8 ``BETA``, both in 1/256
   * - 0x0C
     - ``TRACK_COUNTS``
     - RW
     - 0x0043
     - bits 3:0 ``HOLD_SHOTS``, bits 7:4 ``MISS_LIMIT``
   * - 0x0D
     - ``BG_CONTROL``
     - RW
     - 0x0804
     - bits 3:0 ``TC_SHIFT``, bits 11:8 ``FORCE_SHOTS``
   * - 0x0E
     - ``THR_GAIN``
     - RW
     - 0x0040
     - bits 7:0, threshold gain in 1/16
   * - 0x0F
     - ``THR_MIN``
     - RW
     - 64
     - bits 14:0, least threshold
   * - 0x10
     - ``FILT_SHIFT``
     - RW
     - 3
     - bits 2:0, filter output shift
   * - 0x11
     - ``FIT_CONTROL``
     - RW
     - 0x040A
     - bits 5:0 ``SWEEPS``, bits 11:8 ``LAMBDA_SHIFT``
   * - 0x12
     - ``SIGMA_INIT``
     - RW
     - 1024
     - bits 12:0, starting ``s`` of every seed (1/4,096 per sample)
   * - 0x13
     - ``SHOT_COUNT``
     - RO
     - 0
     - records handed to the framer, wrapping
   * - 0x14
     - ``DROP_COUNT``
     - RO
     - 0
     - windows dropped, saturating, as of the last shot taken by the core
   * - 0x15
     - ``SKIP_COUNT``
     - RO
     - 0
     - gates suppressed, saturating, as of the last shot taken by the core
   * - 0x16
     - ``TRACK_RANGE``
     - RO
     - 0
     - tracker range ``R >> 4``
   * - 0x17
     - ``LAST_GROUND``
     - RO
     - 0
     - ground center of the last shot with a ground
   * - 0x18
     - ``BG_MEAN``
     - RO
     - 0
     - ``bg_mean_q4``
   * - 0x19
     - ``BG_NOISE``
     - RO
     - 0
     - ``bg_noise_q4``
   * - 0x1A
     - ``MBIST_STATUS``
     - RO
     - 0
     - bits 7:0 fail per macro (raw 0, raw 1, filt 0, filt 1, model 0, model 1, frame 0, frame 1), bit 8 done, bit 9 fail

``DROP_COUNT`` and ``SKIP_COUNT`` are counted in the dig domain, cleared only by ``rst_n``, and copied to the registers from the metadata of each shot that the core takes.
``SHOT_COUNT`` and ``LAST_GROUND`` belong to the register file and survive a core soft reset; ``STATUS``, ``TRACK_RANGE``, ``BG_MEAN`` and ``BG_NOISE`` show the live core pipeline, so a core soft reset clears them.

``IRQ_STATUS`` bits 1 and 2 are set when the core takes a shot whose ``DROP_COUNT`` or ``SKIP_COUNT`` differs from the register's value, so a drop or a suppression is signalled only when a later window reaches the core.
A miss in acquire sets no bit.
``irq`` is high while any ``IRQ_STATUS`` bit and its enable are both set.
When a write clears a status bit in the cycle in which its event sets it, the bit stays set.

``CONTROL.enable``, ``CONTROL.track``, ``GATE_DELAY`` and ``DIG_LATENCY`` reach the dig domain together, a few ``dig_clk`` cycles after a write that changes any of them, and the dig side loads them at once.
A write that leaves all four as they were starts no load, so it does not reset the late-gate fallback (section Fire and gate).
The dig side also loads the four fields when it leaves the reset of ``rst_n``, by the fifth ``dig_clk`` edge after ``rst_n`` rises, so that values written before ``dig_clk`` runs apply from the first fire, and a dig soft reset keeps them.
A gate already scheduled keeps its delay.

The core reads ``FIRE_PERIOD`` and the tracker, background, threshold, filter and fit settings while it works on a shot.
A write while a raw bank is full or the back end is busy (``STATUS`` bits 2, 3 and 8) can therefore take effect part-way through that shot, and the results of that shot, and the background averages and tracker state that it leaves, are then free.
Later shots use the new values.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything, every bank empty
     -
   * - ``CONTROL.core_reset``
     - core pipeline: background averages (next shot primes them), tracker (search), filter, peak finder, fit, framer; full raw banks are discarded
     - register file, BIST, full frame banks (still sent), SPI
   * - ``CONTROL.dig_reset``
     - gate timer (pending gates dropped, fire id back to 0, latest delay back to ``GATE_DELAY``), a partly captured window, the output port (a record being sent ends, full frame banks are discarded)
     - full raw banks (still processed), core side, register file
   * - ``mbist_en`` high
     - holds the dig side in reset
     -

No port accepts a transfer while the logic behind it is in reset: capture ignores the bus, the output port holds ``out_valid`` low, and the SPI port drops writes and returns zero while the core registers are in reset, also for a frame that ends before ``core_clk`` runs after ``rst_n``.
A soft reset bit must be written back to 0 to release its domain; the first window or record after the release is handled normally.

BIST
====

With ``mbist_en`` high from before ``rst_n`` rises, the BIST runs once on all eight macros at ``core_clk`` after the core reset is released, then raises ``mbist_done``, with ``mbist_fail`` high if any macro failed.
Both stay until ``rst_n``.
The per-macro results are in ``MBIST_STATUS``.
``mbist_en`` must not change while clocks run; functional traffic is not possible in this mode.
