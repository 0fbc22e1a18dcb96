=============================
Utreran-WFP specification
=============================

Utreran-WFP is the waveform processor of a spaceborne full-waveform laser altimeter.
It receives 1,024-sample windows from an external digitizer, filters the return of each shot against that shot's own transmit pulse, decomposes the filtered return into at most six Gaussian components, tracks the ground to place the next range gate, and sends a record of every shot over a 16-bit output port.
It is a standalone chip on IHP SG13G2 with 67 pads, seal ring and fill, built as one flat level named ``wfp_chip``: pad ring, core logic and eight SRAM macros in one database.

The ports, registers, record format and reset behaviour seen from outside are in the interface specification (Utreran-WFP interface).
This document fixes the arithmetic, the sequencing, the clocking and the floorplan.
Every number that the testbench and the reference model need is given here or in the interface specification, once.

Data flow
=========

A shot passes the units below in order.
The core works on shot N while shot N+1 is captured and filtered.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Memories
   * - Pads, clocks, resets, test muxes
     - ``wfp_chip``, ``wfp_pad_ring``, ``wfp_clocking``
     - all
     -
   * - SPI port and registers
     - ``wfp_spi``, ``wfp_regs``
     - spi, core
     -
   * - Capture and background
     - ``wfp_capture``
     - dig write, core read
     - ``raw_bank0``, ``raw_bank1``
   * - Range gate timing
     - ``wfp_gate_timer``
     - dig
     -
   * - Matched filter
     - ``wfp_matched_filter``
     - core
     - writes ``filt_bank0``, ``filt_bank1``
   * - Peak finder
     - ``wfp_peak_finder``
     - core
     - reads the filtered banks
   * - Fit lanes, ``FIT_LANES`` copies
     - ``wfp_fit_lane``
     - core
     -
   * - Fit solver
     - ``wfp_fit_solver``
     - core
     -
   * - Fit sequencer and bank access
     - ``wfp_fit_control``
     - core
     - filtered banks, ``model_bank0``, ``model_bank1``
   * - Range-gate tracker
     - ``wfp_gate_tracker``
     - core
     -
   * - Output framer and port
     - ``wfp_framer`` (core), ``wfp_out_port`` (dig)
     - core write, dig drain
     - ``frame_bank0``, ``frame_bank1``
   * - Memory BIST
     - ``wfp_mbist``
     - core
     - all eight macros

The planned cell counts are corrected to the first synthesis in the section Size and lane count.

Shot sequence
-------------

The core side handles each shot in two halves.
The front end (background statistics, matched filter) and the back end (peak search, fit, tracker update, hand-over to the framer) each take one shot at a time, in the order in which the windows were captured.

1. Capture writes a window into a free raw bank and marks it full.
2. Front end: the background statistics are taken from the first 64 return samples, then the matched filter writes the 960 filtered return samples into the free filtered bank.
   The front end starts a shot only when the back end has finished the peak search of the previous shot, so that the background averages that the filter uses are always those left by the previous shot.
3. Back end: the peak search reads the filtered bank, finds the canopy top and the seeds, and decides the background update.
   The model banks are cleared while the search runs.
   The fit then sets up the model sum and runs the sweeps.
   At the end the ground is chosen, the tracker is updated, the results are handed to the framer, and the filtered bank is released.
4. The framer writes the record and the raw excerpt into a free frame bank, releases the raw bank and marks the frame bank full.
   The output port drains the frame bank on the digitizer clock.

Samples and the window
======================

Samples are 8-bit unsigned.
The digitizer sends two samples per ``dig_clk`` cycle on ``dig_data``; ``dig_data[7:0]`` is the earlier sample.
A window is 512 digitizer words (1,024 samples): samples 0 to 63 are the transmit record of the shot that the return belongs to, samples 64 to 1,023 are the range-gated return.
Return sample *m* (0 to 959) is window sample 64 + *m*.

Each raw bank holds one window as 512 words of 16 bits, word *i* being the digitizer word of cycle *i* with the earlier sample in bits 7:0.

Gate and window timing is given at the pins in the interface specification, section Digitizer interface.

Background
==========

The statistics of a shot are taken from return samples 0 to 63 (raw words 32 to 63).

* ``sum`` is the sum of the 64 samples.
* ``mean_q4`` = ``sum >> 2``, the mean in units of 1/16 count.
* ``mad_q4`` = (sum over the 64 samples of ``|16·x − mean_q4|``) ``>> 6``, the mean absolute deviation in units of 1/16 count.

The averages ``bg_mean`` and ``bg_noise`` are kept with 12 fractional bits (``avg_q12``; the value in 1/16 count is ``avg_q12 >> 8``).

* Priming: the first shot after a core reset (hard or soft) loads ``bg_mean_q12 = mean_q4 << 8`` and ``bg_noise_q12 = mad_q4 << 8`` as soon as its statistics are complete, before its filter runs.
  That shot counts as primed.
* Update: after the peak search of every later shot, both averages move by ``avg_q12 += ((new_q4 << 8) − avg_q12) >>> TC_SHIFT`` (arithmetic shift, rounding towards minus infinity) if the shot has no threshold crossing, or its first crossing lies after return sample 72 (index > 72), or the count of consecutively blocked shots has reached ``FORCE_SHOTS``.
  An update made because the shot passed (no crossing, or a late one) clears the blocked count; a forced update leaves it, so that once ``FORCE_SHOTS`` shots in a row were blocked every shot updates until one passes.
  Otherwise the update is blocked and the blocked count increases by one (it saturates at 15).

The forced update keeps the averages from locking themselves out when the background rises, since a threshold that is too low for the new noise crosses in the first samples of every shot.
A single forced update every ``FORCE_SHOTS`` shots is not enough for that: after a step from 12 to 30 counts of mean the averages still had not reached the new level 70 shots later in the reference model, because a mean error also adds the taps' sum times the error to every filtered sample.

A shot's filter and threshold use the averages as they stand when its front end starts (after the previous shot's update, or after its own priming).

* ``bg`` = ``(bg_mean_q4 + 8) >> 4``, the background as an integer count (``bg_mean_q4 = bg_mean_q12 >> 8``).

Matched filter
==============

Taps
----

The transmit peak ``p`` is the index of the first maximum of window samples 0 to 63.
The tap start is ``k0 = clamp(p − 3, 0, 56)`` and the taps are ``h[k] = tx[k0 + k] − bg`` for *k* = 0 to 7 (signed 9-bit).
``hsum`` is the sum of ``|h[k]|``.

Filter
------

With ``x[m] = r[m] − bg`` for 0 ≤ *m* ≤ 959 and ``x[m] = 0`` outside,

``y[n] = sat16((sum over k = 0..7 of h[k]·x[n + k − 3]) >>> FILT_SHIFT)`` for *n* = 0 to 959,

where ``sat16`` clamps to −32,768..32,767 and ``>>>`` is an arithmetic shift towards minus infinity.
The transmit record itself is never filtered.
Filtered sample *n* is stored in word ``n >> 2`` of the filtered bank, bits ``16·(n & 3) + 15 .. 16·(n & 3)``, so words 0 to 239 hold the shot.

The filter reads the raw bank at one word (two samples) a cycle and writes one filtered word every two cycles.

Peak finder
===========

Threshold
---------

``T = max(THR_MIN, min(32767, (bg_noise_q4 · hsum · THR_GAIN) >> (8 + FILT_SHIFT)))``, with ``THR_GAIN`` in units of 1/16 and ``bg_noise_q4 = bg_noise_q12 >> 8``.

Canopy top and seeds
--------------------

The search reads words 0 to 239 and examines two samples a cycle.

* Canopy top is the first *n* with ``y[n] > T``; with none, there is no canopy top and no crossing.
* A peak is an *n* in 1 to 958 with ``y[n] > T``, ``y[n] ≥ y[n−1]`` and ``y[n] > y[n+1]``.
* With six peaks or fewer, each is a seed.
  With more, the last peak (largest *n*) is always a seed, and the other five are the five largest ``y[n]`` among the remaining peaks, the earlier peak winning a tie.
  The ground is the last significant return, so it must never be dropped for a stronger canopy layer.
* Seeds are numbered 0 to ``count − 1`` in order of increasing *n*.
  Seed *c* starts component *c* with ``A = clamp(y[n], 1, 32767)``, ``mu = n << 6`` and ``s = clamp(SIGMA_INIT, 64, 4096)``.

Fit engine
==========

Components
----------

Each component has an amplitude ``A`` (1 to 32,767, filtered units), a center ``mu`` (unsigned, 6 fractional bits, 0 to 61,439, that is 0 to 959.98 samples) and an inverse width ``s`` (``1/sigma`` with 12 fractional bits, 64 to 4,096, that is sigma from 1 to 64 samples).
Its Gaussian is ``A·exp(−(n − mu)²·s²/2)``.

The model sum ``M[n]`` (signed 16-bit) holds the sum of all components' contributions.
The model banks are interleaved: model bank 0 word *a* holds ``M[4a]`` in bits 15:0 and ``M[4a+1]`` in bits 31:16, model bank 1 word *a* holds ``M[4a+2]`` and ``M[4a+3]``, so that one read of both banks gives the four samples of filtered word *a*.

Window of a component
---------------------

``w0(mu) = clamp((mu >> 6) − 32, 0, 896) & ~3``, and the window is samples ``w0`` to ``w0 + 63`` (16 whole filtered words).

Evaluation of one sample
------------------------

For sample *n* and parameters (``A``, ``mu``, ``s``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - ``d``
     - ``64·n − mu``
     - signed 13-bit in a window
   * - ``t``
     - ``clamp((d·s) >>> 10, −1023, 1023)``, ``d·s/sigma`` with 8 fractional bits
     - signed 11-bit
   * - ``i``
     - ``(t·t) >> 12``
     - 0 to 255
   * - ``E``
     - ``EXP[i]``, with ``EXP[i] = round(65535·exp(−(2i + 1)/64))``
     - 22 to 64,519
   * - ``g``
     - ``(A·E) >> 16``, the contribution to the model sum
     - 0 to 32,258

``EXP`` is the midpoint of each step of ``(t/256)²/2`` in units of 1/32.

Model passes
------------

An add pass for parameters P writes ``M[n] = sat16(M[n] + g)`` over the window of P.
A remove pass writes ``M[n] = sat16(M[n] − g)`` over the window of P.
Before the sweeps the model banks hold zero (they are cleared during the peak search), and one add pass is made for each component in order.

Update of one component
-----------------------

A sweep updates components 0 to ``count − 1`` in order; ``SWEEPS`` sweeps are made (0 leaves the seeds as they are).
One update of component *c* with parameters (``A``, ``mu``, ``s``) is:

1. Accumulate pass over the window of the old parameters.
   For each sample the lane reads ``y[n]`` and ``M[n]``, takes the residual ``r = sat16(y[n] − M[n])``, accumulates the normal equations, and writes back ``M[n] = sat16(M[n] − g)``, which is the model sum less the old component.
2. Solve for the new parameters.
3. Add pass with the new parameters over their own window.

Removing the old component over its old window and adding the new one over its new window keeps the model sum exact when the center moves, with no extra pass.

Normal equations
----------------

``ea = 14 − floor(log2 A)`` (0 to 14) and ``An = A << ea`` (16,384 to 32,767).
For each sample of the accumulate pass:

* ``gh = (An·E) >> 23``, the normalized Gaussian in 8 bits (0 to 255)
* ``sh = s >> 5`` (2 to 128)
* ``jA = E >> 9`` (0 to 126)
* ``jm = sat8((gh·t·sh) >>> 16)``
* ``jw = sat8((gh·((t·t) >> 9)) >>> 8)``

where ``sat8`` clamps to −128..127.
The lanes accumulate, over the 64 samples, ``H00 += jA·jA``, ``H01 += jA·jm``, ``H02 += jA·jw``, ``H11 += jm·jm``, ``H12 += jm·jw``, ``H22 += jw·jw``, ``b0 += jA·r``, ``b1 += jm·r`` and ``b2 += jw·r`` in signed 40-bit registers.
Window sample *k* (0 to 63) goes to lane ``k mod FIT_LANES``.
The solver adds the lanes' registers (signed 42-bit).

The three columns are the derivatives of the Gaussian with respect to ``A``, to ``mu`` (in samples, scaled by ``2^ea``) and to ``ln(sigma)`` (scaled by ``2^ea``), each about 1/256 of full scale for 16 bits.
Scaling the last two by the amplitude's exponent keeps all three columns near full scale for any amplitude.
The Jacobian needs only 8 bits, because it sets the direction and rate of each step while the 16-bit residual sets where the fit converges; 9-bit by 16-bit products in place of 16-bit by 16-bit ones keep a lane near its planned size.
In the reference model, fits with 8-bit and with 16-bit Jacobians agree within 1% in amplitude and width and 0.02 sample in center for separated components.

Solver
------

The integer steps are, with ``bitlen(x)`` the number of bits of ``|x|`` (0 for 0) and ``scale(x, k)`` equal to ``x >>> k`` for ``k ≥ 0`` and ``x << −k`` otherwise:

1. Damping: ``D_i = H_ii + (H_ii >> LAMBDA_SHIFT) + 1`` for *i* = 0 to 2.
2. Column exponents: ``k_i = ceil((bitlen(D_i) − 11) / 2)`` (may be negative).
3. Scaled matrix: ``S_ii = scale(D_i, 2·k_i)`` and ``S_ij = scale(H_ij, k_i + k_j)`` for *i* ≠ *j*; every entry fits in signed 12 bits.
4. Right side: ``c_i = scale(b_i, k_i)``, ``kb = max(0, max_i slen(c_i) − 11)``, ``v_i = c_i >>> kb``, which fits in signed 12 bits; ``slen(x)`` is the number of bits beside the sign, ``bitlen(x)`` for ``x ≥ 0`` and ``bitlen(−x − 1)`` otherwise, so that no negation is needed.
5. Cofactors: ``C00 = S11·S22 − S12²``, ``C11 = S00·S22 − S02²``, ``C22 = S00·S11 − S01²``, ``C01 = S02·S12 − S01·S22``, ``C02 = S01·S12 − S02·S11``, ``C12 = S01·S02 − S00·S12``; ``det = S00·C00 + S01·C01 + S02·C02``.
6. Quotients: if ``det ≤ 0`` every ``q_i`` is 0.
   Otherwise the determinant's 12-bit mantissa ``dm = scale(det, bitlen(det) − 12)`` gives the reciprocal ``R = floor(2^23 / dm)`` (2,048 to 4,096).
   With ``N_i = C_i0·v_0 + C_i1·v_1 + C_i2·v_2`` (``C_ij = C_ji``), ``q_i`` is 0 for ``N_i = 0`` and otherwise ``sign(N_i)·min(scale(nm_i·R, bitlen(det) + 8 − bitlen(N_i)), 2^23 − 1)``, where ``nm_i = scale(|N_i|, bitlen(N_i) − 12)`` is the 12-bit mantissa of ``|N_i|``.
   This is ``N_i·2^15 / det`` to 12 bits: a 13-step division of 12-bit numbers and three 12-bit products, in place of a 36-bit division for each unknown.
   With the exponents of step 7, which are those of ``N_i·2^16 / det``, each step is half the damped Gauss-Newton step.
7. Steps: ``e_0 = kb − k_0 − 9``, ``e_1 = kb − k_1 + ea − 18``, ``e_2 = kb − k_2 + ea − 12``; ``step_i = sat32(scale(q_i, −e_i))``, that is ``q_i << e_i`` for ``e_i ≥ 0`` and ``q_i >>> −e_i`` otherwise.
8. Clamps: ``dA = clamp(step_0, −(A >> 1), A >> 1)``, ``dmu = clamp(step_1, −128, 128)``, ``dw = clamp(step_2, −512, 512)``.
9. New parameters: ``A' = clamp(A + dA, 1, 32767)``, ``mu' = clamp(mu + dmu, 0, 61439)``, ``s' = clamp(s − ((s·dw) >>> 12), 64, 4096)``.

``dA`` is in amplitude units, ``dmu`` in 1/64 sample (at most two samples a step), and ``dw`` is the step of ``ln(sigma)`` in units of 1/4,096 (at most 1/8 a step).
Twelve-bit mantissas are enough for a step of an iteration whose residual sets the result; the solver then needs 13-bit multipliers and 40-bit determinant and numerators.

Three 13-bit multipliers serve the whole solve.
They form the cofactors first, then the products of ``det`` and of each ``N_i`` with the high and low halves of the cofactors, and one 40-bit adder accumulates them into the determinant and the three numerators, one sum of three products a cycle.
The sum that an addend goes to is decoded from its tag in the cycle before the add and registered, in one copy for the adder's input mux and one write enable for each sum.
The multipliers' operand select and the loads of the lane sums and of the signed quotients are likewise decoded from the next step and registered.
Each of these registers holds in every cycle what the decode that it replaced gives, so no cycle of the solve moves.
In r22 the decode of the accumulate's tag, its fanout and the first mux gate took 1.35 ns ahead of the adder on the solver's worst path (-0.917 ns at global route, slow corner).
In the flow's synthesis of commit ``b845d21`` the eight accumulate registers stand apart, and the solver has 11 more flip-flops than in r22's synthesis.
The chip has 84,176 logic cells and 9,781 registers against 84,121 and 9,762, since synthesis also merged 8 fewer of the lanes' equal sample-index registers.
Timed on the synthesized netlists alone (ABC's buffers removed and fanout repaired, no wires, slow corner), the latest arrival through the adder falls from 8.219 ns (r22) to 6.169 ns; no placed or routed figure exists yet.

Ground and results
------------------

A component is significant when ``A > T``.
The ground is the significant component with the largest ``mu`` (the higher index on a tie); with no significant component the shot has no ground.
The canopy top is the first threshold crossing of the peak search.
The framer reports each component's width as ``sigma_q8 = floor(2^20 / s)`` (sigma with 8 fractional bits).

Sequencing
----------

The sequencer ``wfp_fit_control`` takes each shot through the states ``IDLE``, ``SEARCH``, ``PREPARE``, ``LAUNCH``, ``ACCUMULATE``, ``SOLVE``, ``GROUND`` and ``RESULT``.
Every control signal that it sends to a lane, to the solver or to a macro port comes straight from a flip-flop, with one copy for each lane, for the solver and for each macro port, so that no single decode drives the whole fit band.
A decode of the sequencer's state is taken from the next-state values and registered.
The register then holds in every cycle what the same decode of the current state gives, so no cycle of the sequence moves.
Each copy sits in a process of its own with the Yosys ``keep`` attribute, because flat synthesis merges equal registers.

The table lists the registered decodes.
The column r19 gives the source in the RTL that sign-off run r19 judged, whose worst setup path ran from ``reading`` through the lanes' idle decode into ``state[2]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Read by
     - r19
     - Now
   * - ``lane_load[l]``, ``lane_clear[l]``
     - lane *l*
     - one register for all lanes
     - one register for each lane, three cycles after the launch
   * - ``lane_accumulate[l]``
     - lane *l*
     - the pass type register, shared with the sequencer
     - one register for each lane, loaded with the pass parameters
   * - ``lane_valid[l]``
     - lane *l*
     - one register for each lane in the RTL, merged into one by synthesis, since both are equal with two lanes
     - one kept register for each lane
   * - ``solve_start``
     - solver
     - decoded from the state: ``ACCUMULATE`` with the lanes idle and at least 10 cycles since the last lane sample
     - the same decode of the next state, registered
   * - ``solve_begin``
     - sequencer, ``ACCUMULATE`` to ``SOLVE``
     - ``solve_start``
     - a second copy of ``solve_start``
   * - ``model0_b_men``, ``model0_b_addr``, ``model1_b_men``, ``model1_b_addr``
     - read ports of ``model_bank0`` and ``model_bank1``
     - a register for each bank in the RTL, merged into one by synthesis
     - one kept register for each bank
   * - ``filt_free``
     - matched filter
     - ``!filt_full[write_bank]``
     - the same decode of the next bank state, registered
   * - ``backend_busy``
     - register file
     - ``state != IDLE``
     - the same decode of the next state, registered
   * - ``launch_ready``
     - sequencer, launch of a pass from ``LAUNCH``
     - ``LAUNCH`` with the lanes idle and at least one cycle since the last lane sample, decoded from the state
     - the same decode of the next state, registered
   * - ``add_pending``
     - sequencer, launch of the add pass with ``solve_done``
     - ``SOLVE`` before the last update, decoded from the state
     - the same decode of the next state, registered
   * - ``prepare_done``
     - sequencer, pass parameter load and ``PREPARE`` to ``LAUNCH``
     - a register copy of ``state == PREPARE`` and the lanes' idle decode
     - ``PREPARE`` with the lanes idle, decoded from the next state and registered
   * - ``searching``
     - sequencer, filtered bank read of the peak search
     - ``state == SEARCH``
     - the same decode of the next state, registered
   * - ``pass_accumulate``
     - sequencer, model bank read of an accumulate pass and ``lane_clear``
     - one register, shared with the lanes
     - the sequencer's own kept copy

A pass launches when ``launch_ready`` is set, or when ``add_pending`` is set and ``solve_done`` arrives.
The lanes are idle when ``reading`` is low and no read stage or lane input holds a sample (nine bits with two lanes).
That decode is now formed only from the next-state values, and only the registers above read it.
In r19's synthesis the two lanes also shared their pass registers (amplitude, center, width and their derived stages), because both loaded equal values on one strobe.
With a strobe for each lane, each lane keeps its own.
In the flow's synthesis of commit ``fe3af78`` all 35 registers of the table stand apart.
The chip then has 9,388 flip-flops (9,273 in r19's synthesis) and 18,981 um2 more cell area, most of it the second lane's own pass registers and the logic that they feed.

Some signals stay shared because they are data, loaded on a registered strobe.
The pass parameters (``lane_amp``, ``lane_mu``, ``lane_s``, the same registers as ``solve_amp``, ``solve_mu``, ``solve_s``) are taken by each lane on its ``lane_load`` and by the solver on ``solve_start``.
``filt_din`` feeds both filtered banks, and ``pf_data`` is the registered bank word that ``bank`` selects.
``solve_done`` is the solver's register and enables the pass and component registers directly, because the add pass launches in the cycle that it arrives.

Range-gate tracker
==================

The tracker runs once for every shot that reaches the back end, after the ground is chosen.
All ranges are in samples with 4 fractional bits and wrap modulo ``2·FIRE_PERIOD`` samples (one fire interval).
The range ``R`` is kept in ``[0, 32·FIRE_PERIOD)``, and a difference ``wrap(x)`` is taken into ``[−16·FIRE_PERIOD, 16·FIRE_PERIOD)``.

Measurement
-----------

A shot whose gate delay was ``D`` (digitizer cycles after its fire) and whose ground center is ``mu`` measures ``z = (32·D + (mu >> 2)) mod (32·FIRE_PERIOD)``.

States
------

The state after a core reset is search, with ``R = V = 0`` and hold and miss counts 0.
Until the tracker issues its first delay after the reset, ``D_last`` is ``GATE_DELAY`` as it stands then.
For a shot with fire id *j*, let ``steps = clamp((j − j_last) mod 2^16, 1, 3)`` (1 for the first shot after reset), and ``Rp = R + steps·V`` (wrapped).
A hit is a shot with a ground; in acquire and track a hit must also satisfy ``|wrap(z − Rp)| ≤ 16·GATE_TOL``, or it counts as a miss.
A shot whose gate was not placed by the tracker (flag ``placed`` of the interface specification) is ignored in acquire and track: the state does not change, only the next delay is issued.

.. list-table::
   :header-rows: 1

   * - State
     - Hit
     - Miss
   * - search
     - ``R = z``, ``V = 0``, hold count 1, go to acquire
     - stay
   * - acquire
     - filter update, hold count + 1; at ``HOLD_SHOTS`` go to track with miss count 0
     - go to search
   * - track
     - filter update, miss count 0
     - ``R = Rp``, miss count + 1; at ``MISS_LIMIT`` go to search

The filter update is ``e = wrap(z − Rp)``, ``R = (Rp + ((ALPHA·e) >>> 8)) mod 32·FIRE_PERIOD``, ``V = V + ((BETA·e) >>> 8)`` (``V`` saturates to signed 16 bits).
``Rp`` is likewise taken modulo ``32·FIRE_PERIOD``.
Hold and miss counts are compared with ``≥``, and leaving acquire or track for search keeps ``R`` and ``V``.
The tracker also runs with tracking off; its gates are then not placed, so after the first hit every shot is ignored and the state stays acquire.
``j_last`` becomes *j* after every shot that is not ignored.

Next gate
---------

After every shot with fire id *j* the tracker issues the gate delay for fire *j* + 2, because the result of a shot is ready only after the next fire.

* In search, not placed, with ``H = FIRE_PERIOD − 544``:

  * ``D = D_last + SEARCH_STEP`` if the return flag is clear and ``D_last + SEARCH_STEP < FIRE_PERIOD``;
  * otherwise ``D = (D_last − H) mod FIRE_PERIOD`` if ``FIRE_PERIOD > 544`` and ``D_last > H``, and the return flag is set;
  * otherwise ``D = 0``, and the return flag is cleared.

* In acquire and track: ``D = ((R + 2·V − 16·GROUND_TARGET) >>> 5) mod FIRE_PERIOD``, placed, and the return flag is cleared.

Every result lies in ``[0, FIRE_PERIOD)``, also where the value before the modulo is negative.
``D_last`` becomes the issued ``D``, and a core reset clears the return flag.

A search pass ascends from delay 0 by ``SEARCH_STEP`` to ``T``, the last multiple of ``SEARCH_STEP`` below ``FIRE_PERIOD``, and returns to 0 in hops of ``H``: ``ceil(FIRE_PERIOD / SEARCH_STEP) + ceil(T / H) − 1`` shots, with a single hop where ``FIRE_PERIOD`` is 1,088 or more (21 shots at ``FIRE_PERIOD`` 8,960 and 24 at 10,000 with the reset ``SEARCH_STEP`` of 448).
Each ascending gate rises ``FIRE_PERIOD + SEARCH_STEP`` cycles after the previous one, each hop 544 cycles after it, and the gate at 0 at least 544 cycles after it, so that no gate of a pass is suppressed while the fire interval comes within 32 cycles of ``FIRE_PERIOD``.
With ``SEARCH_STEP`` at most 480, the window's length of return, the ascending windows then cover every range of the fire interval in one pass, provided that every window of the pass reaches the back end and every delay arrives before its fire.
Up to ``FIRE_PERIOD`` 544 no hop is made and a gate can be suppressed, so no pass is promised there.
The gate timer's use of issued delays, the fallback for a fire without one, and the suppression of a gate within 512 cycles of the previous one are given in the interface specification, section Digitizer interface.
A suppressed gate produces no window and so is never counted as a miss.

Output record
=============

The record layout and the output port protocol are in the interface specification, section Output port.
The excerpt is 512 return samples starting at ``start = clamp(c − 256, 0, 448) & ~1``, where *c* is the mean of the canopy top and the ground center sample (``mu >> 6``), rounded down, when both exist, the one that exists when only one does, and 480 when neither does.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Uncertainty hold / setup
     - Domain
   * - ``core_clk``
     - pad ``core_clk``, southwest corner
     - 8.333 ns
     - 0.05 / 0.25 ns
     - core
   * - ``dig_clk``
     - pad ``dig_clk``, west edge middle
     - 10 ns
     - 0.05 / 0.3 ns
     - dig, asynchronous to core
   * - ``spi_sclk``
     - pad ``spi_sclk``, north edge
     - 40 ns
     - 0.05 / 1.0 ns
     - spi, asynchronous
   * - ``out_clk``
     - generated from ``dig_clk`` on pad ``out_clk``
     - 10 ns
     - 0.05 / 0.3 ns
     - forwarded
   * - ``scan_clk``
     - pad ``core_clk``, shift mode only
     - 40 ns
     - 0.05 / 0.25 ns
     - every flop

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - all four functional clocks
   * - ``mbist``
     - 0
     - 0
     - 1
     - dig root on ``core_clk``, BIST at 120 MHz on every macro port
   * - ``shift``
     - 1
     - 1
     - 0
     - every root on ``scan_clk``

The three mode pins are static while clocks run.
A clock mux in ``wfp_clocking`` puts the dig root on ``core_clk`` when ``test_mode`` or ``mbist_en`` is high, and the spi root when ``test_mode`` is high.
In ``mbist`` the dig-domain logic is held in reset, so capture and the output port are idle.
Clock gates are ``sg13g2_slgcp_1`` behind ``wfp_clock_gate``, with their test enable on ``scan_en``.

Resets
------

``rst_n`` resets every domain asynchronously; the core and dig domains leave reset through their own two-flop synchronizers.
The SPI frame logic is reset while ``spi_cs_n`` is high, and ``rst_n`` resets only the SPI request toggle, because ``spi_sclk`` runs only inside frames.
``CONTROL.core_reset`` holds the core pipeline (every core unit but the register file and the BIST) in reset, and ``CONTROL.dig_reset`` holds the dig pipeline (gate timer, capture write side, output port) in reset; both are level bits.
In ``test_mode`` each domain's reset comes straight from the ``rst_n`` pad after its synchronizer and soft-reset gating, so that shift cannot clear a chain.

Bank handshakes
---------------

Each shared bank has a producer toggle and a consumer toggle, in the producer's and the consumer's domain.
A bank is full when the producer's toggle differs from the synchronized consumer toggle, as the producer sees it, and when the consumer's toggle differs from the synchronized producer toggle, as the consumer sees it.
The producer flips its toggle when the bank is complete, and the consumer flips its own when it is done with it.
Bank metadata (fire id, gate delay and flags for a raw bank) is held in the producer's domain while the bank is full.

* ``rst_n`` clears every toggle in every domain at once.
* A soft reset of a bank's producer leaves the producer's toggles as they are.
  A partly written bank is discarded, and full banks stay full until the consumer releases them.
* A soft reset of a bank's consumer sets each of its consumer toggles equal to the synchronized producer toggle, which empties every bank without sending an edge across.
  A bank that the producer completes during the reset stays full and is taken after it.

So a core soft reset discards the full raw banks (core is their consumer) and keeps the full frame banks (core is their producer), which the output port still sends.
A dig soft reset keeps the full raw banks, which the core still processes, discards a partly captured window, and discards the full frame banks, ending a record that is being sent (``out_valid`` falls).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``laser_fire`` pad
     - dig
     - two-flop synchronizer
   * - raw-bank producer toggles and metadata
     - core
     - toggle synchronizer, metadata held while full
   * - raw-bank consumer toggles
     - dig
     - toggle synchronizer
   * - frame-bank producer toggles
     - dig
     - toggle synchronizer
   * - frame-bank consumer toggles
     - core
     - toggle synchronizer
   * - next gate delay (fire id, delay, placed)
     - dig
     - held data, loaded on a synchronized toggle
   * - quasi-static dig configuration
     - dig
     - held data, loaded on a synchronized toggle
   * - SPI request (address, data, read flag)
     - core
     - held data, loaded on a synchronized toggle
   * - SPI acknowledge and read data
     - spi
     - held data, loaded on a synchronized toggle
   * - ``rst_n`` and soft-reset bits
     - each domain
     - reset synchronizer; the test-mode bypass in ``shift`` only

Every crossing has a ``set_max_delay`` of at most one period of its destination clock.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Port A
     - Port B
   * - ``raw_bank0/1``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - write, ``dig_clk``
     - read, ``core_clk``
   * - ``filt_bank0/1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - read and write, ``core_clk``
     -
   * - ``model_bank0/1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - write, ``core_clk``
     - read, ``core_clk``
   * - ``frame_bank0/1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - write, ``core_clk``
     - read, ``dig_clk``

Each macro sits behind a wrapper (``wfp_sram_*``) that ties ``*_DLY`` to 1, connects the BIST ports, and puts each ``*_BIST_CLK`` on the same net as its port's functional clock, because the Liberty times ``*_DOUT`` from ``A_CLK`` and ``B_CLK`` only.
Slow-corner read access is 6.36 ns for the 512x16 and about 5.2 ns for the others, so every ``*_DOUT`` goes straight into a register at the macro's pins.
Slow-corner hold is up to 1.1 ns on data and 1.0 ns on address pins, so the SRAM clock pins are balanced early and hold repair on about 600 macro inputs is counted in the area.

Memory BIST
-----------

In ``mbist`` the sequencer ``wfp_mbist`` tests all eight macros at once through their BIST ports at ``core_clk``.
It runs March C- over the 512 addresses twice, first with solid data and then with a checkerboard, in which the even and odd bits of a word are opposite and swap from one address to the next.
The six 256-word macros take part at addresses 0 to 255 and stay idle above.
Each access takes one cycle, so a pass is 10 x 512 = 5,120 cycles.
Writes go through port A of the two-port macros and reads through port B.

One sequencer cannot drive the BIST pins of macros spread over the whole core within a cycle's slew and timing (sign-off r19: 2.104 ns of slew on ``frame_bank0``'s BIST address pins, for 0.595 ns).
So every wrapper holds a register stage (``wfp_sram_bist``) that takes the sequencer's requests and drives the macro's BIST pins from registers of its own: ``*_BIST_EN``, the write and read enables, the address and one register for each data bit.
The stage also registers the word that the macro returns, and from it eight flags, whether the even and the odd bits of each half word are all one or all zero.
Only these flags go back to the sequencer, which compares them with the expected data.
Flat synthesis would merge the equal registers of the eight stages, and the equal data bits within one, so each of them is kept.

A read that the sequencer issues in cycle ``c`` passes these registers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the read is
   * - ``c + 1``
     - the sequencer's request registers
   * - ``c + 2``
     - the stage's registers at the macro pins; the macro takes the read at the end of the cycle
   * - ``c + 3``
     - the macro's ``*_DOUT``
   * - ``c + 4``
     - the stage's read word
   * - ``c + 5``
     - the stage's flags, compared by the sequencer
   * - ``c + 6``
     - the sequencer's fail bit for the macro (``macro_fail``, read in ``MBIST_STATUS``)

``mbist_done`` rises 10,251 ``core_clk`` cycles after the core reset is released, so at the 10,253rd rising edge of ``core_clk`` after ``rst_n`` rises: 3 to synchronize ``mbist_en`` and raise the sequencer's ``bist_en``, 2 before the first access, 10,240 accesses, 4 after the last access before ``bist_en`` falls, and 2 while the last compare reaches ``macro_fail``.
At the macro pins every request, ``*_BIST_EN`` included, comes one cycle after the sequencer's, so each ``*_MEN`` is low in at least the two cycles on either side of a ``*_BIST_EN`` change.
Each stage is clocked through its own clock gate, which is open from the first cycle of ``bist_en`` to the cycle after the stage's ``*_BIST_EN`` register falls.
Outside ``mbist`` the sequencer stays idle, so the stage keeps its reset value (``*_BIST_EN`` low, the macro on its functional pins) and its registers see no clock edge.
The stage registers sit beside the BIST pins, so up to 436 BIST inputs need hold repair as the functional ones do.

Core unit interfaces
====================

Units meet through the handshakes below; each unit's file gives the signal list.

* Capture to the front end: a shot is offered with its raw bank index and metadata once its bank is full and the statistics are done; the matched filter reads the raw bank through capture's read port (address in, data two cycles later).
* Peak finder to capture: at the end of a search, the first crossing (or none), which decides the background update, and the release of the front end for the next shot.
* Matched filter and peak finder to the fit sequencer: the filtered banks and model banks are reached only through ``wfp_fit_control``, which grants a bank to the filter while it writes and to the back end otherwise.
* Peak finder to the fit sequencer: threshold, canopy top, seed count and the seeds.
* Fit sequencer to the lanes: the parameters of the component in work, then one sample per lane per cycle (index, ``y``, ``M``, pass type); the lanes return the model write-back values at a fixed latency and hold the nine accumulators.
* Fit sequencer to the solver: start with the summed accumulators and the old parameters; done with the new ones.
* Fit sequencer to the tracker and framer: the shot's results (metadata, background, threshold, canopy top, components, ground).
  The tracker returns the issued delay, its state and its range and velocity for the record.
* Framer to capture: raw-bank read for the excerpt, then the release of the raw bank.

Budgets
=======

Shot cycles
-----------

The throughput goal is a shot of six components and ten sweeps within 10,000 core cycles, counted from the start of the peak search to the hand-over of the results to the framer.
At 10 kHz the shots are 12,000 core cycles apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Two lanes
     - One lane
     - Three lanes
   * - Peak search (480 two-sample steps and pipeline)
     - 500
     - 500
     - 500
   * - Model set-up, 6 add passes of 16 words and drain
     - 6 x 44 = 264
     - 6 x 76 = 456
     - 6 x 34 = 204
   * - 60 updates: accumulate, lane drain (12), solve (40), add pass and drain (12)
     - 60 x 128 = 7,680
     - 60 x 192 = 11,520
     - 60 x 108 = 6,480
   * - Ground, tracker and hand-over
     - 60
     - 60
     - 60
   * - Total
     - 8,504
     - 12,536
     - 7,244

One lane cannot carry 10 kHz, so ``FIT_LANES`` is 2 or 3.
The workload run of the testbench measures the figure (``shot_cycles``, the worst shot): 8,182 cycles with two lanes at commit ``969f0e1``, and the same at commit ``fe3af78``.
The table is the plan; in the RTL a solve takes 39 cycles, a lane's drain 10, the sequencer adds about three cycles an update for its registered reads, and the hand-over includes the framer's 115 cycles for the header and the widths.

Lane latency
------------

From the filtered-bank read to the accumulator a lane takes at most 12 cycles, because every solve waits for that drain inside the shot budget.
Each accumulate is one 40-bit add and its enable in one cycle.

Timing
------

Register to register at the slow corner: 8.333 ns less 0.25 ns of uncertainty, 5% derate and setup leave about 7.3 ns of logic.
SRAM read to register: 6.36 ns (512x16) or 5.2 ns (others) plus wire, with the SRAM clock pins balanced up to about one clock buffer's delay early (about 0.3 ns until r19, which the skew limit over every ``core_clk`` sink did not leave room for; r21: 2.619 to 2.805 ns, against registers from 2.490 ns; r25 at the tree stage: 2.785 to 2.940 ns, against registers from 2.748 ns).
The digitizer data must meet 4.5 ns after ``dig_clk`` at the pad, with data allowed to change at the clock edge, so its hold is repaired on the inputs.
Outputs are launched on ``dig_clk`` and timed against ``out_clk`` at its pad, 4.0 ns (``out_data``, ``out_valid``) and 5.0 ns (``dig_gate``) before the next edge.
An output pad with 10 pF takes about 4.1 ns, the same for data and the forwarded clock.

Power
-----

The static IR drop of each core rail is at most 2% at 1.25 times the peak-load power, so at most 1.6% (19.2 mV at 1.2 V) at the workload's own power.
Every supply segment and via stays under 70% of the technology LEF's DC current limit at 1.25 times the workload's power.
Both figures rest on all twelve core supply pads feeding the core ring.
Each pad therefore joins its own ring through a link of the ring's width (10 um), VDD on TopMetal2 and VSS on TopMetal1 under the VDD ring (``flow/pdn.tcl``), and ``make check-supply-links`` fails a pad whose link does not reach its ring.
On r19 the north and south links stopped short of the ring, so the core current reached it only through the pad ring and the east and west links.

Size and lane count
===================

The first synthesis sets ``FIT_LANES`` to 2 or 3, whichever total lies nearer 32,000 cells; one lane is ruled out by throughput.
The first flat synthesis of the full RTL gave 123,577 logic cells (buffers aside), with each lane at about 23,600 cells and the solver at about 26,000, because their products were 16 by 16 bits.
With the 8-bit Jacobian and the 12-bit solver of this specification the count fell to about 86,000 (run record r01), and to 83,029 in the flow after the timing fixes (r03).
Two lanes lie nearer 32,000 than three, which would add a lane of about 10,000 cells, so ``FIT_LANES`` is 2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Measured cells
   * - fit lane, each, with its EXP table
     - 8,500
     - 9,800
   * - fit solver
     - 3,500 with the sequencer
     - 22,000
   * - fit sequencer
     -
     - 4,200
   * - matched filter
     - 4,000
     - 9,100
   * - capture, gate timer, tracker, framer, output port
     - 5,400
     - 10,100
   * - peak finder
     - 1,500
     - 1,700
   * - SPI, registers, BIST, clocking, pads
     - 3,100
     - 2,100
   * - total, logic cells
     - about 34,000
     - about 70,000

The measured column is a hierarchical synthesis of commit ``8243c37`` (Yosys with Booth multipliers, default ABC script).
The flow's flat synthesis, with its area-oriented ABC script, gives 83,029 logic cells and 1.105 mm2 (run record r03).

The chip is therefore about 2.6 times the requirements' 32,000 cells, most of the excess in the solver, whose exact integer steps need three multipliers, wide shifters and about 1,700 registers.
Registers weigh more than planned: a flip-flop with reset takes 49 um2 in this library, and the 8,900 registers are about 40% of the logic area.

Floorplan
=========

The core is sized from 52% utilization of cells and macros.
The eight macros cover 2 x 402.61 x 219.77 + 2 x 784.48 x 118.78 + 4 x 702.83 x 136.97 = 0.747 mm2.
The plan assumed about 0.6 mm2 of cells, which at 52% needs a core of about 1,610 um square.
The synthesized logic is about 1.12 mm2, and with ties and scan flops 1.29 mm2 at the floorplan (run record r08), so at 52% the cells and macros (2.041 mm2) take a core of 1,981 um square.
A seal ring of 70 um, a bond pad of 70 um, an I/O cell of 180 um and a 40 um gap between ring and core on each side make the die 2,701 um by 2,701 um (7.30 mm2).
Runs r03 to r10 used a core of 1,940 um (54.4% at the floorplan).
The pad ring is not pad-limited: 18 pads need 1,440 um of a 2,061 um edge.
The die outline at RTL freeze is this one: 2,701 um by 2,701 um.

The height that the macros leave (1,350 um) is shared by the logic that each zone holds.
The band holds the matched filter, peak finder, lanes, solver and sequencer, about 80% of the logic, and gets 1,020 um; the framer zone gets 210 um and the capture zone 120 um, since it also has the area east of the raw banks.
With the first share of 650 : 190 : 139 the band was too small for its logic, and the placer spread the solver over the upper strip and the sequencer under the lower one, whose nets then detoured round the strips (run records r11 and r12).
The area east of the raw banks and north of the upper strip is closed to logic by a placement blockage, apart from a 60 um strip along the north edge where the cells that global placement leaves there can be legalized.
Placement runs at a density of 0.70.

Two SRAM strips cross the middle of the core with their pins facing each other: ``filt_bank0`` and ``model_bank0`` above the fit band with pins south, ``filt_bank1`` and ``model_bank1`` below it with pins north.
Both strips are flush with the east edge of the core.
The upper strip leaves a 60 um channel between its macros; the lower strip leaves 120 um, kept free of logic by a soft placement blockage, since the nets between the fit band and the framer zone cross the strip there or in the west column, and with a 60 um channel global route kept overflowed edges at the strip (run records r08 and r10).
The matched filter, peak finder, fit lanes, solver and sequencer sit in the band between the strips.
From the bottom the core holds the frame banks, the framer zone, the lower strip, the fit band, the upper strip, the capture zone and the raw banks.
The raw banks sit in the northwest, flush with the north core edge, pins south, with capture and the dig input registers under them and the SPI port and registers to their east.
The frame banks sit along the south core edge, pins north, with the framer, the output port (east end), the tracker, the BIST and the reset logic between them and the lower strip.
The core clock enters at the southwest corner.

On the routed chip the 300 setup paths that fail in ``func`` at the slow corner run mostly inside the band (run record r19).
Six of them pass the upper strip, all at its west end, and none has a pin or a wire in the north-east blockage.
The lower strip is passed by 78 of them, nine of the worst ten among them, which hold 29.2 ns of the 68.35 ns of negative slack.
Their stages across the strip take 41% of their routed length and are routed 2.14 times their Manhattan length, against 1.08 for stages that pass no strip.
Most start at flip-flops of the fit control and the lanes that the placer put in the framer zone (164 and 127), while the band is 65.6% full against the placement density of 0.70 and the framer zone 50.9%.
A lower channel nearer these crossings would shorten them but lengthen the ways of all 391 nets that must pass the strip, and its west end already carries 462 nets.
The blockage, both channels and the macro order therefore stay, and the next floorplan change gives the band height from the framer zone.

Clock tree
----------

The core clock enters at the southwest pad and runs on a trunk of seven ``sg13g2_buf_16`` stages, 350 um apart, north along the west edge of the core and then east to its middle, where the tree builder starts the register tree (``flow/clock_trunk.tcl``).
The trunk is built before the tree and kept from repair; the tree builder is given its nets by name, so that it leaves the trunk alone.
The SRAM clock pins are held off the tree builder, whose own macro tree clocked them 0.9 to 1.4 ns ahead of the registers (run records r07 and r08), and after the tree each gets a buffer of its own, placed beside the driver of the leaf nearest to it and fed from that driver's input net, so that it sees one buffer and its own wire where the registers see two buffers: about one buffer's delay ahead of the registers for their read (``flow/cts_post.tcl``). Two stages above the leaf, as until r19, put them 0.28 ns ahead of the registers' median and the spread over every ``core_clk`` sink over 0.6 ns (run record r21: 2.619 to 2.805 ns for the SRAM pins one stage above, against 2.497 to 2.623 ns on r19); hung on the leaf's input net itself (r21, r22), they stretched that net over the macro and made its leaves the latest sinks (run record r23). r25 at the tree stage, on placement parasitics: SRAM clock pins 2.785 to 2.940 ns, registers 2.748 to 3.121 ns.
The dig root mux takes ``core_clk`` from the trunk stage nearest to it, so that in ``mbist`` and ``shift`` the dig tree behind the mux ends near the time of the core tree instead of a whole tree later.
The dig and spi roots get their trees from the mux outputs, and each macro's BIST stage clock from its gate.
A tree root that drives more than eight loads, the kit's fanout limit, which binds clock nets too, gets a buffer of its own cell for each group of at most eight loads, grouped by position, so that every load gains the same stage (the spi root drove 16 in r16; ``flow/cts_post.tcl``).
Insertion from the pad is held to 3.5 ns and skew to 0.6 ns at the slow corner.

``out_clk`` is taken from the dig root ahead of its tree, so the outputs leave one tree insertion later than the clock, which their 4 ns budget within the 10 ns period leaves room for.
At the fast corner a data pad's falling edge is 0.8 ns quicker than the clock pad's rising one, more than that insertion, so each of the 18 outputs timed against ``out_clk`` gets one ``sg13g2_dlygate4sd3_1`` ahead of its pad after the tree.
With both corners loaded, the flow's timer mixes the corners on the forwarded clock, so the flow SDC leaves these outputs to the mode SDCs, which are timed one corner at a time.
Input hold on ``dig_data`` and ``spi_mosi`` is repaired with delay cells.

Scan
----

Every flip-flop is a scan flop (``sg13g2_sdfrbpq``), swapped in before the power grid.
After global placement the flops are cut into eight chains of equal length by location: sorted by height into eight bands of equal count, each band run west to east in 40 um columns, up one column and down the next (``flow/scan_stitch.tcl``).
Chain *i* enters on ``dig_data[i]`` and leaves on ``out_data[i]`` through ``u_pad_ring.scan_out_driver_<i>``, which the pad ring muxes onto the output in test mode.
No chain ends on a synchronizer's first stage.
In test mode every root carries ``core_clk`` and every reset comes from ``rst_n``; the flow leaves ``scan_en`` free, so that shift paths get their hold repair.

The power grid is a TopMetal1 and TopMetal2 core ring tied to the twelve core supply pads, TopMetal1 vertical straps that carry the current north and south to the middle, TopMetal2 horizontal straps, Metal5 straps across every macro's Metal4 supply pins, and Metal1 followpins.
``VDDARRAY!`` is tied to VDD.
Signals route on Metal2 to Metal5.

Routing and repair
------------------

Timing is repaired after placement and after the tree, with wires estimated from placement.
Global routing keeps back 60% of the Metal2 tracks, 45% of Metal3 and 15% above (the placer 65% and 50%), and runs no repair of its own, since repair at that point did not converge on the first layouts (r06).

The routed chip then goes through an ECO stage (``flow/eco.tcl``), because the routed wires are longer than placement estimates them, most of all where a net passes an SRAM strip.
The wires are extracted, and ``repair_design`` and ``repair_timing`` mend slew, capacitance, fanout, setup and hold at both corners on the extracted parasitics.
The kit's extraction rules are nominal only; as sign-off does, the slow corner takes the extracted capacitance times 1.12 and the fast corner times 0.88 (``flow/extract.tcl``), since on r19's routed chip the nominal wires read -0.893 ns where sign-off read -1.622 ns, and the scaled ones -1.62 ns.
The design repair holds every driver to 30% of its Liberty capacitance limit (0.09 pF at drive 1), which buffers the long nets before the second routing, and the timing repair aims at 0.2 ns of setup margin, since r19's second routing lost 0.7 ns against the repair's estimate on the first routes; no sign-off run has judged these two settings yet.
Ahead of that repair, each group of flops (at most eight, within 60 um) that the tree builder hung on a branch net more than 200 um from the branch's buffer gets an ``sg13g2_buf_4`` beside it, so that their clock pins see a short wire (``flow/clock_buffers.tcl``): r19's tree left 30 such flops, up to 1,334 um away, and the longest wire gave a clock-pin slew of 607 ps at the typical corner with placement estimates, for 150 ps.
In the first round, ahead of its repair, the clock gates are balanced again on the slow corner's extracted wires (``flow/eco_clock.tcl``), since the tree stage balances them on placement estimates, which on r35's routed chip read the BIST stages' arrivals in another order than the wires did: ``frame_bank1``'s stage registers came at 2.379 ns and ``model_bank1``'s at up to 3.093 ns on sign-off's slow-corner wires, and the skew over every ``core_clk`` sink read 0.714 ns.
A gate whose registers' mean arrival is more than 0.2 ns ahead of the median of all registers has the tree buffer that it drives resized down, through ``sg13g2_buf_8`` and ``sg13g2_buf_4``, until the mean is within 0.2 ns; since resizing keeps the extracted wires, each step is timed on them exactly (r36: ``frame_bank1``'s from ``sg13g2_buf_16`` to ``sg13g2_buf_4``, mean 2.523 to 2.704 ns with the SDC's derates, median 2.865 ns).
A gate's tree buffer more than 50 um from the gate moves beside it, so that the gate, of drive 1, drives a short net and the buffer the long one (r36: ``model_bank1``'s, 239 um away, whose registers' mean read 3.249 ns); the effect of the move is seen only on the round's own extraction.
Each round then reports every gate's arrivals on its own extraction.
Only new, resized and moved cells are legalized.
The chip is then routed again from global routing, with the filler in place, and up to three antenna rounds follow, each with the filler taken out so that a diode finds a free site.
After each round the chip is extracted again; the round's ten worst setup and hold endpoints per clock group, its worst hold path and its slew, capacitance and fanout violators go to ``5_4_eco_roundN.rpt`` and the log, and its routed database stays as ``5_4_eco_roundN.odb`` (``flow/eco_report.tcl``), and a further round follows while a miss is left, at most three.
An incremental route of only the changed nets does not serve here: the router reads its own extended wire ends on the off-grid pins of the SRAMs and pads as diagonal wires (DRT-1010), and with those nets cleared as well it started from 752,031 violations on r15's layout.
The setup repair of a round can remove a buffer and hang its loads on the driver ahead of it, so the last round can end over Liberty's fanout limit of 8, which only a further round would mend (r36: ``place28392/X`` at 9 loads, an antenna diode among them, after round 3, whose repair had mended round 2's ``place28430/X`` at 10; sign-off's own ``max_fanout`` report on r36 lists it as violated, while its ``electrical`` check passed).
A fanout stage therefore follows the ECO stage (``flow/eco_fanout.tcl``): each driver over the limit gets an ``sg13g2_buf_2`` for the loads over it, the buffer counted, taking the loads with the most setup slack (an antenna diode counts against the limit and stays on its net); every other cell stays where it is, and the chip is routed again as an ECO round routes it, with its antenna rounds, and extracted as sign-off scales it for the stage's figures.

In ``mbist`` and ``shift`` the tester's inputs are timed against ``core_clk``, which reaches the scan inputs of the chain heads on ``dig_data`` and the reset pins behind ``rst_n`` about 2.5 ns after the data.
The flow's SDC adds that view of ``dig_data``, ``spi_cs_n``, ``spi_mosi``, ``laser_fire`` and ``rst_n`` once the tree is built, so that these paths get their hold and removal delay.

Fill
----

Every fill layer is drawn into the GDS's top cell after the seal ring is merged (``flow/fill.py``), and the flow's own metal fill is off, since it left Metal1 and Metal2 under their global minimum and 57 windows of Metal2 to Metal5 under their local one (r11).
The shapes go on the kit's filler layers (datatype 22) and keep the kit's filler rules (sections 5.6, 5.9, 5.18, 5.23 and 5.26 of the SG13G2 layout rules).

Fill stays out of every pad-ring cell (I/O cells, I/O fillers, corners and bond pads) and every SRAM macro on all layers, 1 um from their outlines (3 um on TopMetal1 and TopMetal2), and 4.9 um inside the seal ring's opening (Seal.b).
Activ and GatPoly fill lie outside every cell, 1.5 um from its outline, because no device layer may lie over a cell.
Metal2 to TopMetal2 fill may lie over standard cells, whose own metal is Metal1.
The script tells the cells apart by the kit's layers: EdgeSeal for the seal ring, the SRAM marker for a macro, a boundary one row high for a standard cell, and any other boundary or a passivation opening for the pad ring.

Metal fill keeps a stated distance from the signal wires on its own layer, which the script reads from the regular nets of the final DEF, clock nets included.

.. list-table::
   :header-rows: 1

   * - Layer
     - Distance to signal wires
     - Reason
   * - Metal1
     - 1.0 um from every standard cell and signal wire
     - the cells' Metal1 is their pins and internal wiring
   * - Metal2, Metal3
     - 0.42 um (MnFil.c)
     - at 0.6 um the 800 um windows over the fit band fall to 23.3% and 23.9%, under MnFil.h's 25%
   * - Metal4, Metal5
     - 1.0 um
     - they carry 70% of the wire of the failing paths' longest nets (r19); 1.5 um leaves their windows over the fit band at 25.2% to 25.4%
   * - TopMetal1, TopMetal2
     - 3.0 um (TMnFil.c)
     - only supply wires lie there

The coupling that fill adds falls with distance.
In the platform's extraction rules (``Metal n OVER 0``, a 0.2 um wire), a neighbour on one side adds about 0.027 fF/um at 0.42 um and 0.012 fF/um at 1.0 um, against 0.03 to 0.05 fF/um for the wire alone.
Supply wires keep only the kit's 0.42 um, since their coupling does not delay a signal.
Every distance carries 5 nm more in the script, since the arrays of the metal fill are snapped to the manufacturing grid.

Activ and GatPoly follow the kit's grid (the kit's ActGatP fill script): a 3.4 um Activ square every 5 um, every second column raised by 2.5 um, and a 5.0 um GatPoly bar across each square that ends 0.8 um beyond it.
The bar is 1.7 um high, not the kit's 1.4 um, because the kit's bar left GatPoly at 14.30% on r19's layout, under GFil.g's 15%, and 1.7 um is the most that keeps 0.8 um (GFil.c) between the bars of neighbouring columns.
Metal1 to Metal5 take the kit's 2.42 um square (the kit's metal pattern at its least distance of 0.42 um), then strips 1 um wide and 5 or 2.42 um long in either direction, then the kit's 1 um square, each where the one before left room, with 0.43 um between shapes and each polygon filled from its own origin.
With the kit's two squares alone on its fixed grid, the Metal3 windows over the fit band stayed at 23.4% on r19's layout, under MnFil.h, even at 0.42 um from signal wires, and Metal2 stayed at 22.7% with 5 um squares added.
TopMetal1 and TopMetal2 take the kit's pattern unchanged: 5 x 10 um boxes 3.05 um apart, 3 um from drawn TopMetal and 4.9 um from TRANS.

On r19's layout (run r19 fill) the fill took 6.4 minutes and 5.2 GB on two threads, and sign-off's DRC passed with the kit's density deck, no 800 um window outside its limits, and these global densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Limits
   * - Activ
     - 39.45%
     - 35 to 55%
   * - GatPoly
     - 15.50%
     - at least 15%
   * - Metal1
     - 43.21%
     - 35 to 60%
   * - Metal2
     - 36.49%
     - 35 to 60%
   * - Metal3
     - 52.47%
     - 35 to 60%
   * - Metal4
     - 53.08%
     - 35 to 60%
   * - Metal5
     - 54.50%
     - 35 to 60%
   * - TopMetal1
     - 46.83%
     - 25 to 70%
   * - TopMetal2
     - 40.34%
     - 25 to 70%

The extraction does not read the GDS fill, so ``make fill-coupling`` bounds what fill adds to the nets of the setup paths within 0.5 ns of failing (r25s: 19.8% of the 50 longest nets' capacitance together, 49.6% on one of them).
It takes each fill shape as grounded, which can only give more capacitance than floating fill, and counts, along each edge of a net's wire, the fill within 2.52 um on the same layer (the rules' largest spacing) at the rules' per-side coupling for the nearest fill's distance band, and the fill on the layers above and below, over the wire and 1 um to each side, at the full rise that a plane there gives in the rules.
On r19's layout the 50 nets with the most wire on those paths gained at most 617 fF on their 5,145 fF (12.0%), and at most 29.6% on one net (``net5427``, 24.8 of 84.0 fF, mostly on Metal2 and Metal3); the nets of the worst path gained at most 19.7%.
This is an upper limit, and no timing run has yet read the fill.
