# the fanout stage: the ECO stage's result with its last fanout misses mended
#
# Each ECO round repairs slew, capacitance and fanout first and setup after; the setup repair can
# remove a buffer and hang its loads on the driver ahead of it, so a round can end with a driver over
# Liberty's fanout limit of 8 that only the next round would mend. r36's third and last round ended
# with place28392/X at 9 loads, an antenna diode among them (its second round with place28430/X at
# 10); sign-off's own max_fanout report listed it as violated, while its electrical check passed.
# This stage finds every such driver on the ECO stage's database and gives it a buffer for the loads
# over the limit, taking the loads with the most setup slack, so that the driver keeps at most the
# limit, the buffer counted. Every other cell stays where it is, and the chip is routed again as an
# ECO round routes it: every signal wire drawn again along the kept global routes of the untouched
# nets, then up to three antenna rounds, then an extraction as sign-off scales it, in a process of
# its own, on which the stage reports its figures.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] extract.tcl]

# the drivers over their fanout limit, with their limits, from the timer's own report; the output
# pads' pins face the board and are left out, as in the ECO stage
proc fanout_violators {} {
  utl::redirectStringBegin
  report_check_types -max_fanout -violators
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [lindex $line 0]
    if {[string match "u_pad_ring.pad_*" $pin]} {
      continue
    }
    set limit [lindex $line 1]
    if {![string is integer -strict $limit]} {
      error "fanout stage: unparsed line in the fanout report: $line"
    }
    lappend found [list $pin $limit]
  }
  return $found
}

# the signal, slew and capacitance misses that remain, the output pads' pins aside
proc drv_misses {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line] && ![string match "u_pad_ring.pad_*" [lindex $line 0]]} {
      incr count
    }
  }
  return $count
}

# a load count needs no wires
set violators [fanout_violators]
puts "fanout stage: [llength $violators] drivers over their fanout limit on the ECO stage's database"

if {[llength $violators] > 0} {
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  # the loads' setup slack on placement estimates, to choose the ones that move
  estimate_parasitics -placement

  set added 0
  foreach violator $violators {
    lassign $violator name limit
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    # the loads that may move: an antenna diode counts against the limit but stays on its net
    set count 0
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      incr count
      if {![string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} {
        lappend loads [list [get_property $pin slack_max] $pin]
      }
    }
    # the buffer takes one place on the driver
    set move [expr {$count - $limit + 1}]
    if {$move > [llength $loads]} {
      error "fanout stage: $name has $count loads, and only [llength $loads] of them can move"
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set pins [lmap load [lrange $loads 0 [expr {$move - 1}]] {lindex $load 1}]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer_name eco_fanout_$added
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    }
    $buffer setLocation [expr {$sum_x / $move}] [expr {$sum_y / $move}]
    $buffer setPlacementStatus PLACED
    puts [format "fanout stage: %s drove %d loads (limit %d); %s (sg13g2_buf_2) takes %d of them, with setup\
      slack from %s to %s ns" $name $count $limit [$buffer getName] $move \
      [format %.3f [lindex $loads [expr {$move - 1}] 0]] [format %.3f [lindex $loads 0 0]]]
    incr added
  }

  # only the new cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      error "fanout stage: $name moved or changed"
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_fanout_congestion.rpt

  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "fanout stage: $added buffers; $cleared nets' wires cleared, every global route kept"

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_fanout_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route {*}$route_args
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr antenna_round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_fanout_antennas.log

extract_corners_apart $::env(RESULTS_DIR)/5_5_fanout
set setup 0.0
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
  set setup [expr {min($setup, [$end slack])}]
}
set hold 0.0
foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set hold [expr {min($hold, [$end slack])}]
}
set left [fanout_violators]
puts "fanout stage at the end: worst setup slack [format %.3f [expr {$setup * 1e9}]] ns, worst hold slack\
  [format %.3f [expr {$hold * 1e9}]] ns, [drv_misses] slew, capacitance and fanout misses, [llength $left]\
  drivers over their fanout limit"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_5_fanout_drv.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_5_fanout_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/5_5_fanout.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_fanout.sdc
