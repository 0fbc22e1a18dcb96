# the flow repairs every mode at once: test_mode, scan_en and mbist_en stay free, so the root
# muxes pass core_clk as well and the shift paths get their hold repair
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name dig_clk -period 10.0 [get_ports dig_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name out_clk -source [get_ports dig_clk] -divide_by 1 [get_ports out_clk]
set dig_root dig_clk

set constraints $::env(WFP_CONSTRAINTS)
source $constraints/wfp_common.sdc
source $constraints/wfp_ports.sdc
source $constraints/wfp_crossings.sdc

# the dig root carries core_clk too, so the output registers also launch on core_clk towards out_clk,
# whose period shares no edge pattern with it; as in the mbist mode the bound is one core period plus
# the 4.1 ns that the forwarded clock spends in its own pad at 10 pF
set_max_delay 12.4 -from [get_clocks core_clk] -to [get_clocks out_clk]

# the spi inputs and the digitizer bus meet core_clk registers only where their root carries core_clk,
# in test mode, at the 40 ns scan period; that period bounds them here
set_max_delay 40.0 -from [get_ports {spi_cs_n spi_mosi dig_data[*]}] -to [get_clocks core_clk]

# once the tree is built, each root mux gets a generated clock for each input; the two never run
# together, and a tree builder given both on one pin stops (CTS-0114)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach {mux functional setup} {dig_root_mux dig_clk 0.3 spi_root_mux spi_sclk 1.0} {
    set root [get_pins -of_objects [get_cells *.${mux}.u_mux] -filter "direction == output"]
    set name [string map {_mux ""} $mux]
    create_generated_clock -name $name -source [get_ports $functional] -master_clock $functional \
      -combinational $root
    create_generated_clock -name ${name}_test -source [get_ports core_clk] -master_clock core_clk \
      -combinational -add $root
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -setup 0.25 [get_clocks ${name}_test]
    set_clock_uncertainty -hold 0.05 [get_clocks [list $name ${name}_test]]
  }

  # out_clk is forwarded from dig_clk, so it never runs while the dig root carries core_clk
  set_clock_groups -physically_exclusive -group {dig_root out_clk} -group dig_root_test
  set_clock_groups -physically_exclusive -group spi_root -group spi_root_test

  # the crossings again, between the clock families that the roots now carry
  set core_family [get_clocks {core_clk dig_root_test spi_root_test}]
  foreach {family period} {{dig_clk dig_root} 10.0 {spi_sclk spi_root} 40.0} {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $family] -to $core_family
    set_max_delay $period -ignore_clock_latency -from $core_family -to [get_clocks $family]
    set_false_path -hold -from [get_clocks $family] -to $core_family
    set_false_path -hold -from $core_family -to [get_clocks $family]
  }

  # with both corners loaded, out_clk's latency mixes them (the fast pad delay strobes slow data and
  # the reverse); repair would pad these outputs by nanoseconds, so the flow leaves them to the mode
  # SDCs, which are timed one corner at a time
  set_false_path -to [get_ports {out_data[*] out_valid dig_gate}]

  # as before the tree, for the test clocks that the roots now carry
  set_max_delay 40.0 -from [get_ports {spi_cs_n spi_mosi dig_data[*]}] -to $core_family

  # in mbist and shift the tester's inputs are timed against core_clk, which reaches the chain heads
  # on dig_data and the reset pins behind rst_n through the whole tree; only this view asks for
  # their hold and removal delay (r11: -2.482 ns in mbist; r16: -2.605 ns hold and -2.322 ns
  # removal in shift)
  set tester_inputs [get_ports {dig_data[*] spi_cs_n spi_mosi laser_fire rst_n}]
  set_input_delay -clock core_clk -min 0.0 -add_delay $tester_inputs

  # behind the root muxes the flow's timer gives the test clocks the slow corner's trunk latency at
  # the fast corner as well, and padded the digitizer bus by 6 ns for it, which its func setup can
  # not spare (r17: -0.204 ns); the mode SDCs, timed one corner at a time, judge the bus registers'
  # hold, which the func view's delay cells cover (r16); the other inputs have room for the padding
  set_false_path -hold -from [get_ports {dig_data[*]}] -to [get_clocks dig_root_test]
}
