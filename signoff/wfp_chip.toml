include = "signoff/wfp_chip.limits.toml"
design = "design.json"
patience = 4

# the kit's extra DRC rules ran single-threaded for over two hours on the 7.3 mm2 die (r11); a
# release of this size leaves them out too
[decks]
extra_rules = false

# the flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/wfp_chip/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wfp_chip/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wfp_chip/$variant/6_final.gds"

# power and IR drop over the workload's peak-load window (twenty tracked shots at 10 kHz, six components
# each), whose edges the testbench prints, so reset, configuration, search and the tail are left out
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/wfp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wfp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the pad views, which the kit's defaults leave out
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# every output pad drives the 10 pF board load, above its Liberty capacitance limit
# (2.6 pF slow) but inside its tables (30 pF); instance names are flat, as in the RTL
[[timing.macro_pin]]
name = ["u_pad_ring.pad_out_data_*/pad", "u_pad_ring.pad_out_clk/pad", "u_pad_ring.pad_out_valid/pad",
        "u_pad_ring.pad_dig_gate/pad", "u_pad_ring.pad_mbist_done/pad", "u_pad_ring.pad_mbist_fail/pad",
        "u_pad_ring.pad_spi_miso/pad", "u_pad_ring.pad_irq/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty capacitance limit but within its delay tables"

# scan is stitched after placement: chain links on SCD, the enable on SCE, and the chain ends on the
# scan-out buffers, which the pad ring already muxes onto out_data[7:0] in test mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode at 0"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["laser_fire"]
reason = "an outside pin: the laser's fire pulse, into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.raw_emptied", "u_capture.raw_filled", "u_framer.frame_full_toggle", "u_gate_tracker.next_toggle",
        "u_out_port.frame_done_toggle", "u_regs.ack_toggle", "u_regs.cfg_toggle", "u_regs.dig_soft_reset",
        "u_spi.request_toggle"]
reason = "bank, request and acknowledge toggles and the dig soft-reset level, each one register into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the pad reset asserts asynchronously and is released through each domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every reset straight from the pad, so that shift cannot clear a chain; the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_spi.shift"]
reason = "read data is held from the request until the acknowledge toggle, which the spi side synchronises before it loads the shifter"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_track", "u_regs.cfg_gate_delay", "u_regs.cfg_enable", "u_regs.cfg_dig_latency"]
reason = "configuration is held while its toggle crosses, and the dig side loads it on the synchronised toggle, and once in the first cycle of valid synchroniser output after its reset"

[[crossing]]
scheme = "qualified"
from = ["u_gate_tracker.next_placed", "u_gate_tracker.next_fire_id", "u_gate_tracker.next_delay"]
reason = "the next gate is held from its toggle until the dig side has loaded it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_capture.meta_placed", "u_capture.meta_late", "u_capture.meta_fire_id", "u_capture.meta_drop_count",
        "u_capture.meta_delay", "u_capture.meta_skip_count"]
reason = "a bank's metadata is written before its filled toggle and held until the core side has read it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_address", "u_spi.request_data", "u_spi.request_write"]
reason = "the request is held from its toggle until the acknowledge, and the core side reads it on the synchronised toggle"

[[crossing]]
scheme = "other"
from = ["frame_bank0.u_macro.B_DOUT", "frame_bank1.u_macro.B_DOUT"]
to = ["frame_bank0.u_bist.read_data", "frame_bank1.u_bist.read_data"]
modes = ["func"]
reason = "the BIST read registers beside each frame bank are clocked through a gate that only the BIST sequencer opens, and the sequencer stays idle while mbist_en is low; in mbist mode the frame banks' read port runs on core_clk"

[[crossing]]
scheme = "other"
from = ["dig_data"]
to = ["u_capture.raw0_a_din"]
modes = ["mbist"]
reason = "in mbist mode the bus's input registers stay in reset, since dig_pipe_rst_n is held at 0 from the first reset on (formal/mbist_hold.sby), so they take nothing from the bus; the mode's SDC leaves out their setup and keeps their hold"

[[crossing]]
scheme = "static"
from = ["raw_bank0.u_bist.macro_write", "raw_bank0.u_bist.macro_addr", "raw_bank0.u_bist.macro_din",
        "raw_bank1.u_bist.macro_write", "raw_bank1.u_bist.macro_addr", "raw_bank1.u_bist.macro_din",
        "frame_bank0.u_bist.macro_read", "frame_bank0.u_bist.macro_addr",
        "frame_bank1.u_bist.macro_read", "frame_bank1.u_bist.macro_addr"]
modes = ["func"]
reason = "the BIST register stage beside each bank holds its reset and its clock gate stays closed in functional mode; in mbist mode the bank clocks are core_clk. The stage's macro_bist_en drives only the macros' BIST_EN pins, which Liberty times against the BIST clock pins on core_clk, so it starts no crossing (sign-off r25s)"

[[coverage.exclude]]
module = "wfp_fit_control"
text = ["select[2] ? filt_previous", "select[2] ? model_previous"]
reason = "select bit 2 is tied to 0 unless FIT_LANES is above 2, because only three lanes take samples from two words in one step"

[[coverage.exclude]]
module = "wfp_framer"
text = ["end else if (res_ground_found) begin"]
reason = "a ground never comes without a canopy top, because every component starts from a seed above the threshold, which is itself a crossing"

[[coverage.exclude]]
module = "wfp_mbist"
text = ["if (differs(pattern[2*m], expect3_even"]
reason = "a BIST mismatch needs a faulty macro, and no pin can corrupt a macro while the BIST runs with the dig side held in reset"

[[coverage.exclude]]
module = "wfp_fit_solver"
text = ["if (amount > 8'd31) begin"]
reason = "a step's right shift is at most 24, because every H_ii is at most 64 x 128^2, so each column exponent is at most 6"
