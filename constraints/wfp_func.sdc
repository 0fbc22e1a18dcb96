# functional mode: the test and BIST pins are held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name dig_clk -period 10.0 [get_ports dig_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name out_clk -source [get_ports dig_clk] -divide_by 1 [get_ports out_clk]
set dig_root dig_clk

source [file join [file dirname [info script]] wfp_common.sdc]
source [file join [file dirname [info script]] wfp_ports.sdc]
source [file join [file dirname [info script]] wfp_crossings.sdc]

# the digitizer bus reaches core_clk registers only at the scan inputs of the chain heads in the core
# domain, which scan_en at 0 leaves unread in this mode; as in the flow's SDC, the 40 ns scan period
# bounds them, since the delay cells that their hold in the shift mode needs take more than the core
# period (r19 after the tree, with sign-off's slow views: 3 such endpoints, -2.928 ns against 8.333 ns)
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {dig_data[*]}] -to [get_clocks core_clk]
