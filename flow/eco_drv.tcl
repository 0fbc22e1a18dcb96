# Drivers whose extracted wires still miss the slew or capacitance limit after repair_design.
# repair_design estimates each net that it looks at again from its placement (a Steiner tree over
# the pins), so it sees no miss where the routed wire is longer than that tree: on r29's routed chip
# the compare gate _338735_ (sg13g2_nor4_2) drives raw_bank0.u_bist.bist_flags[6] 540 um away over
# 0.199 pF of routed wire, 2.60 ns of slew for 2.51 ns on the extracted wires, and repair_design with a
# 20% slew margin left it alone (the same database and extraction, before the ECO, where this
# procedure's buffer brought it to 0.09 ns; run record r30); r29's sign-off failed on it (2.628 ns).
# Each such driver gets an sg13g2_buf_8 beside it that takes
# over its whole net. The output pads' own pins face the 10 pF board load by design and are left out,
# as are nets driven by an SRAM or a pad, which a buffer at the driver would not help.
proc eco_buffer_drv_misses {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    if {[string match "u_pad_ring.pad_*" $name]} {
      continue
    }
    set slash [string last / $name]
    # the report prints the names plain, the database keeps their brackets escaped
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: a slew or capacitance miss at $name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "eco round $round: a slew or capacitance miss on net $name, which no cell drives; left"
      continue
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK" || [string match "PAD*" $type]} {
      puts "eco round $round: a slew or capacitance miss on net $name, driven by [$inst getName] ($type); left"
      continue
    }
    lassign [$inst getLocation] x y
    set at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer_args [list -buffer_cell sg13g2_buf_8 -net $name -location $at -buffer_name eco_drv_${round}_$count \
      -net_name eco_drv_net_${round}_$count]
    if {[catch {insert_buffer {*}$buffer_args} message]} {
      puts "eco round $round: no buffer on net $name: $message"
      continue
    }
    puts "eco round $round: net $name ([$inst getName], [[$inst getMaster] getName]) now drives a\
      buffer named from eco_drv_${round}_$count (sg13g2_buf_8) at $at, which drives its loads"
    incr count
  }
  puts "eco round $round: $count drivers buffered for slew or capacitance on their extracted wires"
}
