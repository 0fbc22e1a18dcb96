# clock buffer procedures for the tree stage (flow/cts_post.tcl) and the ECO stage (flow/eco.tcl)

# one buffer of master ahead of a group of clock loads, each given as {x y iterm}, placed at their
# mean position; insert_buffer appends a number to the names that it is given, so the new buffer is
# found as the driver of its first load. Returns the buffer.
proc buffer_clock_loads {members master name} {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member x y iterm
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
  }
  set first [lindex $members 0 2]
  insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name ${name}_net
  set buffer [[[$first getNet] getFirstOutput] getInst]
  if {![string match ${name}* [$buffer getName]]} {
    error "clock buffers: no buffer $name ahead of [[$first getInst] getName]/[[$first getMTerm] getName]"
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  return $buffer
}

# a tree root that drives more than Liberty's fanout limit of 8 (r16: clkbuf_0_spi_root drove 16)
# gets a buffer of its own cell for each group of at most eight loads, grouped by position, so that
# every load gains the same stage
proc split_root {root} {
  set net [[$root getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= 8} {
    return 0
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  set master [[$root getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    buffer_clock_loads $members $master "[$root getName]_split_$group"
  }
  puts "clock root split: [$root getName] drove $count loads, now $groups buffers of $master"
  return $groups
}

# register clock pins that the tree builder hung on a branch far from its buffer: the tree stage of
# r19 left 30 flops 200 um to 1,334 um from their driver, and the longest of those wires gave a
# clock-pin slew of 607 ps at the typical corner (r16's sign-off: 270 ps at five output-port
# registers, for 150 ps); each group of such flops (at most eight, within group_um of the first) gets
# a buffer beside it, so that its pins see a short wire, and the repair that follows sees the later
# arrival
proc buffer_far_clock_sinks {max_um group_um master} {
  set block [ord::get_db_block]
  set max_distance [ord::microns_to_dbu $max_um]
  set group_distance [ord::microns_to_dbu $group_um]
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $max_distance} {
        lappend far [list $x $y $iterm]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first_x first_y
      set members {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {[llength $members] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $group_distance} {
          lappend members $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      buffer_clock_loads $members $master "clock_sink_$added"
      incr added
      incr moved [llength $members]
    }
  }
  puts "clock sinks: $moved register clock pins over $max_um um from their tree buffer, behind $added new $master buffers"
  return $added
}
