# the forwarded-clock outputs and the digitizer inputs with one corner loaded, as sign-off times them;
# env ODB, LIBS (one corner's Liberty files), SIDE (max or min) and MODE_SDC (the func mode's SDC
# unless given); placement parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(MODE_SDC)]} {
  read_sdc $::env(MODE_SDC)
} else {
  read_sdc constraints/wfp_func.sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_checks -path_delay $::env(SIDE) -to [get_ports {out_data[*] out_valid dig_gate}] -group_path_count 3 \
  -digits 3 -format full_clock_expanded
report_checks -path_delay $::env(SIDE) -from [get_ports {dig_data[*]}] -group_path_count 2 -digits 3
