=====================================================================
r34: sign-off and the own checks again on r33's databases
=====================================================================

r34 is the sign-off that r33 did not finish, on r33's databases, with the project's own checks after it.
r33's sign-off was stopped at 12:02 UTC, after its ``ir`` check, when the machine ended every run; ``drc``, ``lvs`` and the own checks had not reported (run record r33).
In the same clone of r32 (``/work/wt/r32`` on this machine, with r32's build folder, which holds r33's ECO, final and view databases), moved to ``c916f5d``, ``signoff run signoff/wfp_chip.toml -D variant=base --out build/signoff/wfp_chip -j 8 --record`` (signoff 1.6d, eight threads) ran from 14:06 to 15:32 UTC.
It was started by a ``make -n signoff``, which runs the recipe's line because the line calls make; the stage keys of synthesis to the views are the same at ``c916f5d`` as at ``d5330ff``, so no stage ran before it, and the inner make of the own checks ran under ``-n`` and only printed them.
The own checks then ran on their own, with the clone moved to ``a7a1b0a`` (the view check's corners' order and the rebuffer chain count, both new there; no stage key moves), as ``make -k own-checks own-checks-bad`` from 15:41 UTC.
The sign-off configuration and constraints are the same at ``c916f5d`` and ``a7a1b0a``.
r33's ECO database and final netlist are byte for byte r31's (run record r33), so r34 judges release 1.0's layout again; it is a run on a build folder that earlier runs left, not one from an empty build folder, and r31 stays the release run.

Sign-off
========

**SIGNOFF OPEN**, as r31: 27 checks passed, ``routing`` open on its ``top_layer`` item alone, and ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (``lock`` because the clone sits where the locked limits are not; the lock check passes in the main checkout at ``a7a1b0a``, ``signoff run signoff/wfp_chip.toml --only lock``).
``top_layer`` again counts the 49 signal ports, whose TopMetal2 pins lie on their bond pads, as nets above Metal5, with signoff 1.6d on a final database; the pending ``tool:`` row stands, and ``scripts/check_signal_layers.py`` stands in for it (below).
Its other items (``inside``, ``opens``, ``rules``, ``shorts``, ``top_supply_layer``) pass: no open among 108,533 signal nets, no short, no rule violation.

Every figure that r31's record gives from its sign-off is r34's too (``r34_signoff/r34_excerpts.txt``, written from ``report.json`` by ``scripts/signoff_excerpt.py``):

* setup at the slow corner +0.202 ns in ``mbist`` (``u_capture.raw0_a_addr[3]`` to ``raw0_a_addr[2]``), +0.275 ns in ``func`` (``u_spi.request_address[5]`` to ``u_regs.read_data[9]``), +23.974 ns in ``shift``;
* hold +0.030 ns at the fast corner (``u_fit_control.model0_b_addr[4]`` to ``model_bank0`` ``B_ADDR[4]``), +0.132 ns at the slow corner (``u_framer.frame0_a_din[26]`` to ``frame_bank1`` ``A_DIN[26]``), +0.102 ns at the typical corner;
* no slew, capacitance or fanout over its limit at any corner in any mode (the worst fanout 8 of 8);
* DRC: 591 rules with density, no marker, no shape of the database missing from the GDS; LVS: 356,138 instances, 109,565 nets and 53 ports compared, no open, short or port fault;
* IR drop 0.331% on VDD and 0.364% on VSS (limit 1.6%), power 123.8 mW over the peak-load window at the typical corner, clock-pin slew 90.7 ps, utilization 60.57%, 86,765 logic cells and 9,823 registers, die 7,295,401 um2, shot cycles 8,182, no dropped shot.

Sign-off's ``clock_skew_ns`` figure, which it does not check, reads 0.652 ns; the specification's skew is judged by the own clock check over every ``core_clk`` sink (below).
The sign-off took 86 minutes at eight threads, against r31's 46; ``lvs`` was the last check to report, 87 minutes after the start, and ``drc`` reported at 76 minutes (the times in the excerpt count from the start).

Own checks
==========

``make -k own-checks own-checks-bad`` at ``a7a1b0a`` passed every own check and failed every bad input as it must, in 39 minutes (15:41 to 16:20 UTC) (``r34_signoff/r34_own_checks.txt``); the figures are r31's:

* core clock insertion 3.098 ns and skew 0.555 ns over every ``core_clk`` sink, SRAM clock pins included, on sign-off's slow-corner wires (limits 3.5 and 0.6 ns);
* electromigration 36.14% of the DC limit at worst at 1.25 times the peak-load power (a Metal1 rail segment of VDD; limit 70%); static IR drop at 1.25 times 0.413% on VDD and 0.454% on VSS (limit 2%);
* utilization 60.57% (limit 70%); eight scan chains of 1,227 or 1,228 flops, each shifting clean on the final netlist; every scan enable at 0 under the ``func`` and ``mbist`` SDCs;
* the four-state check in ``func`` and ``mbist`` (``mbist_done`` 1, ``mbist_fail`` 0 after 8,600 cycles), as on r33; no signal wire above Metal5 (``scripts/check_signal_layers.py``, which stands in for the pending ``tool:`` row); supply links; no split net among 108,320;
* every hand-off view read back, now with the corners' order of ``a7a1b0a``: all 24 clock-to-output arcs of the interface Liberty fall from slow to typical to fast (``out_data[0]`` 7.563, 4.662 and 3.198 ns at the least load), so none shows the mark of a view written with another corner's delays that the check looks for;
* the fill's coupling on the 50 longest nets of the paths within 0.5 ns of failing bounded at 293.1 fF, at most 26.53% of one net's capacitance (``net35532``).

The rebuffer chain count (``make rebuffer-chains``, new at ``a7a1b0a``; figures, no limit) reads 157 ``rebuffer`` cells in the final netlist (137 ``sg13g2_buf_1``), in 126 chains: 111 of one cell, 11 of two, one of three, two of six and one of seven (from ``rebuffer36730``).
None of sign-off's reported setup paths at the slow corner runs through a ``rebuffer`` cell (30 paths in ``func``, 20 in ``mbist``, 10 in ``shift``, the worst of each mode among them).
Through the head of each of the four longest chains the worst ``func`` setup path at the slow corner, on sign-off's slow-corner SPEF, has +0.50 ns (chain of 7, to ``u_fit_solver.held_h12[31]``), +0.41 ns (6, ``u_fit_solver.right_shift[5]``), +0.83 ns (6, ``u_fit_solver.damped2[31]``) and +0.71 ns (3, ``gen_lane[0].u_fit_lane.gn_6[14]``), where the same session's worst slack is sign-off's +0.275 ns (``r34_signoff/rebuffer_paths.tcl``, output ``r34_signoff/r34_rebuffer_paths.txt``).
So the setup repair's chains, which r29's worst path ran through 14 of, do not limit the released layout; the stage still does not take them out.

Registers held in mbist
=======================

The check that the registers whose setup the ``mbist`` SDC leaves out are held in reset there (``scripts/check_mbist_held.tcl``, written after the own checks above had run, and part of the own checks and CI from the commit of this record) ran on r33's databases in the same build folder:
on the final database and on the placed one it passed under the ``mbist`` SDC: the 16 bus input registers (``u_capture.raw0_a_din*``) and the 18 registers behind ``out_data``, ``out_valid`` and ``dig_gate`` are flip-flops that ``RESET_B`` clears, with that pin at a constant 0 once ``u_clocking``'s ``dig_pipe_release`` register, which the proof holds at 0 in ``mbist``, is held at 0; under the ``shift`` SDC it failed on the placed database, on all 16 input registers and on the 16 registers that reach the ports there, as its bad input must (``r34_signoff/r34_mbist_held.txt``).

Excerpts
========

* ``r34_signoff/r34_excerpts.txt``: each check's status and time, every item of ``routing``, ``slack`` (setup and hold), ``drc``, ``lvs`` (the macros' edges aside), ``ir`` and ``power``, and the main figures, from sign-off's ``report.json`` by ``scripts/signoff_excerpt.py``.
* ``r34_signoff/r34_own_checks.txt``: the own checks' result lines.
* ``r34_signoff/r34_mbist_held.txt``: the lines of the held-register check on the final and placed databases and on its bad input.
* ``r34_signoff/rebuffer_paths.tcl`` and ``r34_signoff/r34_rebuffer_paths.txt``: the worst setup path through each of the four longest rebuffer chains.
* No new layout picture: the final database is r33's, whose ECO database and final netlist are r31's; ``r31_release/r31_eco_routed.png`` shows that layout, and ``r33_eco_rounds/r33_round1_routed_grid_clock.png`` its grid and clock nets after ECO round 1.
