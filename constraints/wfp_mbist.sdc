# memory BIST mode: the dig root runs on core_clk, scan stays off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
set dig_root core_clk

source [file join [file dirname [info script]] wfp_common.sdc]
source [file join [file dirname [info script]] wfp_ports.sdc]

# crossings: request and acknowledge toggles into two-flop synchronizers, with the
# address and data they qualify held; one destination period bounds each
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# the dig pipeline is held in reset in this mode: dig_pipe_rst_n stays 0 from the first reset on
# (proved in formal/mbist_hold.sby), and it resets the bus's input registers in the capture unit,
# the output port's registers and the gate strobe; so the bus is never taken and the output and gate
# pads stay low (the bench's mbist run asserts out_valid and dig_gate low at every core cycle). Their
# setup is not timed here, and their hold is (r19 after the tree, with sign-off's slow views: the bus
# into its input registers -0.665 ns, dig_gate -0.541 ns and out_data -0.450 ns against the core
# period that this mode runs them at)
set_false_path -setup -from [get_ports {dig_data[*]}] -to [get_pins -of_objects [get_cells {u_capture.raw0_a_din*}] -filter "name == D"]
set_false_path -setup -to [get_ports {out_data[*] out_valid dig_gate}]

# scan_en at 0 leaves every scan input unread (each SCE pin is at 0 under this mode's case analysis,
# scripts/check_scan_enable.tcl), so the bus into the chain heads' scan inputs is bounded by the
# 40 ns scan period, as in func, and its hold stays timed for the shift mode's sake
set_max_delay 40.0 -from [get_ports {dig_data[*]}] -to [get_pins -hierarchical */SCD]
