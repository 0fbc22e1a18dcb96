# both corners in one session, so that a forwarded clock (out_clk) mixes them: its output checks
# here are not to be read, and sign-off times them one corner at a time
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner std io sram} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/$std.lib
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$io.lib
  foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $pdk/sg13g2_sram/lib/${macro}_$sram.lib
  }
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold and removal from the tester's inputs, then the worst of each group
set ports [get_ports {dig_data[*] rst_n spi_cs_n spi_mosi laser_fire}]
foreach corner {slow fast} {
  puts "== $::env(MODE_SDC) $corner: worst min checks from the tester's inputs"
  report_checks -path_delay min -from $ports -corner $corner -group_path_count 2 -format end
  puts "== $corner worst hold overall"
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
