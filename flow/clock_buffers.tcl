# clock buffer procedures for the tree stage (flow/cts_post.tcl)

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

# every clock buffer (sg13g2_buf_*) that drives more than Liberty's fanout limit of 8 gets a buffer
# of its own cell for each group of its loads (split_root); the tree stage runs it after the tree,
# and the ECO stage ahead of each repair, on what the earlier stages left. Returns the count of new
# buffers.
proc split_clock_buffers {} {
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr split [split_root $inst]
    }
  }
  puts "clock fanout: $split buffers added under clock buffers that drove more than 8 loads"
  return $split
}

# far register and SRAM clock pins as tree leaves of their own: each group of sinks over max_um from their
# leaf buffer (at most eight, within group_um of the first) leaves that net and gets a buffer of the
# leaf's own cell beside it, driven from the leaf's input net, so that the group keeps the leaf's
# depth in the tree instead of gaining a stage behind it (r19's far-sink buffers behind the leaf put
# a framer flop 0.694 ns after the earliest register). Where the leaf's input net has no room under
# the fanout limit of 8, the group gets its buffer behind the leaf, as before. SRAM clock pins count
# since r29: in r28n the dig tree's level-1 buffer drove raw_bank1's port A and frame_bank0's
# B_BIST_CLK, about 800 um apart, and the latter's slew read 0.670 ns at sign-off (0.595 ns
# allowed). Returns the count of new buffers.
proc cluster_far_clock_sinks {max_um group_um} {
  set block [ord::get_db_block]
  set max_distance [ord::microns_to_dbu $max_um]
  set group_distance [ord::microns_to_dbu $group_um]
  set siblings 0
  set behind 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]
          || !([string match sg13g2_*df* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock])} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $max_distance} {
        lappend far [list $x $y $iterm]
      }
    }
    set parent [[$leaf findITerm A] getNet]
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
      set master [[$leaf getMaster] getName]
      set loads 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads < 8} {
        # the group moves onto the leaf's input net, and the new buffer goes between them
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $parent
        }
        # the connections were made in the database, behind the estimator's back (EST-0104)
        estimate_parasitics -placement
        buffer_clock_loads $members $master "clock_leaf_$siblings"
        incr siblings
      } else {
        buffer_clock_loads $members $master "clock_sink_$behind"
        incr behind
      }
      incr moved [llength $members]
    }
  }
  puts "clock sinks: $moved register and SRAM clock pins over $max_um um from their leaf buffer, behind $siblings new\
    leaves beside the old ones and $behind buffers behind them"
  return [expr {$siblings + $behind}]
}

# the register clock pins below an output iterm, through buffers and inverters
proc clock_sinks_below {output} {
  set sinks {}
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] || [string match sg13g2_*df* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [iterm_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# the registers behind a clock gate sit fewer stages down the tree than the rest: r19's BIST read
# registers behind the capture clock gate were clocked at 2.405 ns, 0.69 ns before the latest
# register. Each gate whose registers' mean arrival is more than margin_ns ahead of the median of
# all registers on the clock gets buffers of master ahead of its clock pin, one at a time, until
# its mean is within margin_ns or max_count buffers stand there. Arrivals are the estimator's at
# the slow corner, taken again after each buffer. Returns the count of buffers.
proc balance_clock_gates {clock margin_ns master max_count} {
  set block [ord::get_db_block]
  set target [get_clocks $clock]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $target] >= 0
        && ![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "balance_clock_gates: $clock reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set added 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks_below [$gate findITerm GCLK]]
    if {[llength $sinks] == 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    for {set count 0} {$count < $max_count} {incr count} {
      set mean [mean_arrival $sinks]
      if {$mean >= $median - $margin_ns} {
        break
      }
      lassign [$clock_pin getAvgXY] found x y
      buffer_clock_loads [list [list $x $y $clock_pin]] $master "clock_gate_delay_$added"
      incr added
      estimate_parasitics -placement
    }
    puts [format "clock gate %s: %d registers at %.3f ns mean, median of %s %.3f ns, %d buffers ahead" \
      [$gate getName] [llength $sinks] [mean_arrival $sinks] $clock $median $count]
  }
  return $added
}
