source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# routing layers, their adjustments and the incremental passes' congestion setting, as in the route
# stage
source $::env(PRE_GLOBAL_ROUTE_TCL)

# extracted wires at each corner as sign-off scales them, each extraction in a process of its own so
# that the wires in memory keep the router's patches for the database that the stage writes (r29's
# was written after an extraction in this session, and sign-off's routing check failed on 18,310
# Min_Area markers; flow/extract.tcl)
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] clock_buffers.tcl]
source [file join [file dirname [info script]] eco_drv.tcl]
source [file join [file dirname [info script]] eco_report.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

# spi_mosi against the SPI root's test clock: with both corners loaded, this timer gives the test
# clocks behind the root muxes the slow corner's trunk latency at the fast corner as well (the flow
# SDC's digitizer bus exception has the same cause), and on r29's routed chip with the right
# extraction hold at u_spi.command_address[0]/D read -0.160 ns here; r30's first round repaired hold
# on it and still read -0.160 ns, so every round counted a miss. Sign-off times that pin one corner
# at a time: in shift, where scan_en selects SCD, the D pins take no data, and in func and mbist
# spi_mosi is timed against spi_sclk (r29: no hold or removal miss from spi_mosi in any mode). So the
# ECO neither repairs nor counts that hold check, and sign-off's timing decides it
set_false_path -hold -from [get_ports spi_mosi] -to [get_clocks spi_root_test]
set ::eco_spef $::env(RESULTS_DIR)/5_4_eco_before
extract_corners_apart $::eco_spef

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# one round: repair on the extracted wires that are loaded, then the changed nets routed again
proc eco_round {round} {
  set block [ord::get_db_block]
  # what each net connects and where each instance stands before the repair, to count the nets that
  # the repair touched
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }

  # slew, capacitance and fanout first, then setup and hold at both corners; the global routes are
  # kept, and the global router's incremental mode routes again only the nets that the repair changes
  remove_fillers
  global_route -start_incremental

  # the first round balances the clock gates on the slow corner's extracted wires, read with no
  # estimate so that a resized tree buffer is timed on them exactly (flow/eco_clock.tcl); the repair
  # below reads them again over its estimates
  if {$round == 1} {
    read_spef -corner slow ${::eco_spef}_slow.spef
    report_clock_gate_arrivals core_clk "eco clock before round 1"
    balance_routed_clock_gates core_clk 0.2 {sg13g2_buf_8 sg13g2_buf_4} 50
  }

  # the nets that the repair makes have no extracted wires, and without an estimate they read as
  # wireless: r25's second round drove 344 and 331 fF, over 300, from two sg13g2_buf_1 that its fanout
  # repair had given loads up to 900 um apart. So every net is estimated from its placement first,
  # and the extracted wires are read back over the estimates; the repair estimates the nets that it
  # changes again from their placement
  estimate_parasitics -placement
  read_spef -corner slow ${::eco_spef}_slow.spef
  read_spef -corner fast ${::eco_spef}_fast.spef

  # Liberty's fanout limit of 8 over every clock buffer, for what the tree stage left over it
  # (r25's filt_bank0 BIST stage tree: two buffers at 16)
  split_clock_buffers

  # r19's repair reached -0.196 ns on the first routes and -0.893 ns after the chip was routed again,
  # where a nor4_2 drove 0.221 pF in 2.31 ns and 1,400 nets carried over 0.1 pF; so the repair holds
  # each driver to 30% of its Liberty capacitance limit (0.09 pF at drive 1), which buffers the long
  # nets, and setup to a margin of 0.2 ns
  set ::env(CAP_MARGIN) 70
  set ::env(SETUP_SLACK_MARGIN) 0.2
  # and slew to 80% of its limit: r29's sign-off read 2.628 ns for 2.507 ns where the ECO saw less
  set ::env(SLEW_MARGIN) 20
  repair_design_helper
  # then a buffer beside each driver whose extracted wires still miss (flow/eco_drv.tcl)
  eco_buffer_drv_misses $round
  # the scan-out drivers are kept through the setup repair only: placement's repair_design stopped
  # on a kept driver (RSZ-3006)
  source [file join [file dirname [info script]] scan_keep.tcl]
  # r28's second round stopped inside the setup repair, at its 93rd pass, with GRT-0703 ('no segment
  # was found in the routing that connects to the pin position') from the global router's incremental
  # update of a net; the repair's changes up to there are kept and the round goes on, and any other
  # error still stops the stage
  if {[catch {repair_timing_helper} message]} {
    if {![string match "*GRT-0703*" $message]} {
      error $message
    }
    puts "eco round $round: the setup repair stopped with $message; its changes so far are kept"
    # the stopped repair can leave a buffer that it had disconnected but not yet deleted, with no net
    # on any signal pin (r35: wire36378, an undriven input at sign-off); such a cell is removed
    foreach inst [$block getInsts] {
      set signal_pins 0
      set connected 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        incr signal_pins
        if {[$iterm getNet] ne "NULL"} {
          incr connected
        }
      }
      if {$signal_pins > 0 && $connected == 0} {
        puts "eco round $round: [$inst getName] ([[$inst getMaster] getName]) left unconnected, removed"
        odb::dbInst_destroy $inst
      }
    }
  }
  unset_dont_touch [get_cells *.scan_out_driver_*]

  # only the new, resized and moved cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_$round.rpt

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
      dict set changed $name 1
    }
  }
  # every signal wire goes (ECO_REROUTE = all, the default), while the global routes of the untouched
  # nets stay, so that the detailed router draws those nets along the same guides as before. With
  # ECO_REROUTE = touched only the wires of the nets that the repair touched go (new nets, nets whose
  # pins changed, nets on a new, resized or moved cell, whose wires the global router has already
  # removed), with those of every net on an SRAM or pad pin, since the router stops on reading those
  # back from the database (DRT-1010, 'unsupported non-orthogonal wire', on 59 such nets in r27's first
  # attempt). That mode does not work here: in r27 (2,350 nets cleared) the first pass ended with
  # 766,733 violations (257,265 Metal2 Min Area, 228,127 Metal3 shorts), as r19's database had in run
  # e20 (346,975 at 60%; run record r21): the router misreads the wires that an earlier session drew
  # (the Min Area count points to lost patches; not traced further). Drawing every wire again undoes
  # part of the repair (r21: -0.218 ns at the repair, -0.409 ns on its own routes), hence the rounds
  set touched 0
  set cleared 0
  set macro_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set hit 0
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      set hit 1
    } else {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set hit 1
          break
        }
      }
    }
    incr touched $hit
    if {!$hit} {
      foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {$type eq "BLOCK" || [string match "PAD*" $type]} {
          set hit 1
          incr macro_nets
          break
        }
      }
    }
    if {($hit || $::env(ECO_REROUTE) eq "all") && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco round $round: [dict size $changed] new, resized or moved cells; $touched nets touched and routed\
    globally again (their wires removed by the global router), the other nets' global routes kept;\
    $macro_nets further nets on SRAM and pad pins; $cleared nets' wires cleared (ECO_REROUTE\
    $::env(ECO_REROUTE))"

  # filler before the router, as in the route stage
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1] $access_args]
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set ::eco_route_args $route_args
  detailed_route {*}$route_args

  # antenna rounds; each takes the filler out, since a diode needs a free site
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
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

# a further round repairs on the routes that the last one produced, while the wires extracted again
# as sign-off scales them still miss setup or hold, or a driver's limits; at most three rounds, each
# about 50 minutes on r25 at eight threads
proc eco_misses {} {
  set setup 0.0
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
    set setup [expr {min($setup, [$end slack])}]
  }
  set hold 0.0
  foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set hold [expr {min($hold, [$end slack])}]
  }
  # the output pads' own pins face the 10 pF board load, over their Liberty limits by design
  # (sign-off holds their load to the delay tables' range): they are not counted
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set drv 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line] && ![string match "u_pad_ring.pad_*" [lindex $line 0]]} {
      incr drv
    }
  }
  return [list $setup $hold $drv]
}
for {set round 1} {1} {incr round} {
  eco_round $round
  # the round's database is kept as 5_4_eco_roundN.odb, and its endpoints go to 5_4_eco_roundN.rpt
  set ::eco_spef $::env(RESULTS_DIR)/5_4_eco_round$round
  extract_corners_apart $::eco_spef 1
  lassign [eco_misses] setup hold drv
  puts "eco after round $round: worst setup slack [format %.3f [expr {$setup * 1e9}]] ns, worst hold slack\
    [format %.3f [expr {$hold * 1e9}]] ns, $drv slew, capacitance and fanout misses"
  eco_round_report $round
  report_clock_gate_arrivals core_clk "eco clock after round $round"
  if {($setup >= 0 && $hold >= 0 && $drv == 0) || $round == 3} {
    break
  }
}

# nets whose extracted resistors fall apart: where the router ends one path of a net on the middle of
# another path's segment, the extraction makes no node there and the net comes out in two unjoined
# halves, which sign-off reads as partial parasitics (net27363 of r25 and r26, a Via2 landing mid-way
# on a Metal3 segment; run record r26). The project's own check reads the slow corner's SPEF; each
# net that it lists loses its wires and is routed again, with every other wire kept, and the chip is
# extracted again; at most three passes, and a net still split is left for sign-off to report
proc split_net_repair {} {
  set block [ord::get_db_block]
  set check [file join $::eco_dir .. scripts spef_split_nets.py]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set list $::env(REPORTS_DIR)/5_4_eco_split_$pass.txt
    set status [catch {exec python3 $check ${::eco_spef}_slow.spef --list $list} out]
    puts $out
    if {$status == 0} {
      return
    }
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      error "eco: the split-net check did not run: $out"
    }
    set handle [open $list]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: split net $name is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco split-net pass $pass: [llength $names] nets routed again"
    detailed_route {*}$::eco_route_args
    set ::eco_spef $::env(RESULTS_DIR)/5_4_eco_split$pass
    extract_corners_apart $::eco_spef
  }
  puts "eco: nets still split after three passes, listed in $list"
}
split_net_repair
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
lassign [eco_misses] setup hold drv
puts "eco at the end: worst setup slack [format %.3f [expr {$setup * 1e9}]] ns, worst hold slack\
  [format %.3f [expr {$hold * 1e9}]] ns, $drv slew, capacitance and fanout misses"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_drv.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/5_4_eco_wns.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
