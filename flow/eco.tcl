source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extracted wires at each corner as sign-off scales them
source [file join [file dirname [info script]] extract.tcl]
extract_corners $::env(RESULTS_DIR)/5_4_eco_before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew, capacitance and fanout first, then setup and hold at both corners; far clock sinks get their
# buffers ahead of that, so that the repair sees their arrival
remove_fillers
source [file join [file dirname [info script]] clock_buffers.tcl]
buffer_far_clock_sinks 200 60 sg13g2_buf_4

# the chip routed again has other wires than the repair saw: r19's repair reached -0.196 ns on the
# first routes and -0.893 ns after the second routing, where a nor4_2 drove 0.221 pF in 2.31 ns and
# 1,400 nets carried over 0.1 pF; so the repair holds each driver to 30% of its Liberty capacitance
# limit (0.09 pF at drive 1), which buffers the long nets, and setup to a margin of 0.2 ns
set ::env(CAP_MARGIN) 70
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_design_helper
repair_timing_helper

# only the new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# the router can not take up its own routes again: it reads a diagonal wire at the extended ends
# on the SRAMs' and pads' off-grid pins (DRT-1010), and an incremental pass on r15 with those nets
# cleared started from 752,031 violations; so every signal wire goes and the chip is routed again
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# filler before the router, as in the route stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1] $access_args]
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

# antenna rounds; each takes the filler out, since a diode needs a free site
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
