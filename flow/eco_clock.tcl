# clock gates on the routed chip, for the ECO stage (flow/eco.tcl)
#
# The tree stage balances each clock gate's registers against the median of the clock's registers on
# placement estimates (balance_clock_gates in flow/clock_buffers.tcl). On r35's routed chip, on
# sign-off's slow-corner wires without derates, two BIST stages stood outside that balance:
# frame_bank1's registers at 2.379 to 2.396 ns, with no buffer ahead of their gate, and model_bank1's
# at 2.975 to 3.093 ns, whose gate stood 239 um from the one load of its output, a tree buffer (with
# the SDC's derates, that output switched 0.72 ns after the gate's clock pin, where the other gates'
# outputs, whose loads lie within 23 um, switched 0.21 to 0.30 ns after theirs). Every other core_clk sink lay
# within 2.499 to 3.016 ns, and the skew over all sinks read 0.714 ns, over the 0.6 ns target.

# the register clock pins on clock, other than the SRAMs' (the median that the gates are held to)
proc clock_register_arrivals {clock} {
  set target [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $target] >= 0
        && ![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "eco clock: $clock reaches no register"
  }
  return [lsort -real $arrivals]
}

# every clock gate with registers below it, each as {gate sinks}
proc clock_gates_with_sinks {} {
  set gates {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks_below [$gate findITerm GCLK]]
    if {[llength $sinks] > 0} {
      lappend gates [list $gate $sinks]
    }
  }
  return $gates
}

# the clock's register arrivals and each gate's, as they stand (the stage reports them on the wires
# of each round's extraction)
proc report_clock_gate_arrivals {clock label} {
  set arrivals [clock_register_arrivals $clock]
  set count [llength $arrivals]
  puts [format "%s: %d %s registers from %.3f ns to %.3f ns, median %.3f ns, spread %.3f ns (late arrivals with\
    the SDC's derates)" $label $count $clock [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {$count / 2}]] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  foreach entry [clock_gates_with_sinks] {
    lassign $entry gate sinks
    set values [lsort -real [lmap sink $sinks {get_property [iterm_pin $sink] arrival_max_rise}]]
    puts [format "  %-45s %4d registers from %.3f ns to %.3f ns; clock pin %.3f ns, output %.3f ns" \
      [$gate getName] [llength $sinks] [lindex $values 0] [lindex $values end] \
      [get_property [iterm_pin [$gate findITerm CLK]] arrival_max_rise] \
      [get_property [iterm_pin [$gate findITerm GCLK]] arrival_max_rise]]
  }
}

# On the arrivals of the extracted wires as they stand, read with no estimate taken, so that a resized
# cell keeps its nets' extracted wires and its effect is timed exactly:
# - each gate whose registers' mean arrival is more than margin_ns ahead of the median of the clock's
#   registers has the tree buffer that its output drives resized down through sizes, one step at a
#   time, until the mean is within margin_ns or the last size stands;
# - each gate whose output drives one tree buffer more than far_um away gets that buffer beside it, at
#   the gate's output pin, for the detailed placement to legalise, so that the gate (sg13g2_slgcp_1,
#   drive 1) drives a short net and the buffer the long one; the round counts it as a moved cell, and
#   its effect is seen on the round's own extraction.
# The means are all taken before any change.
proc balance_routed_clock_gates {clock margin_ns sizes far_um} {
  set arrivals [clock_register_arrivals $clock]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set far [ord::microns_to_dbu $far_um]
  set db [ord::get_db]
  set gates {}
  foreach entry [clock_gates_with_sinks] {
    lassign $entry gate sinks
    lappend gates [list $gate $sinks [mean_arrival $sinks]]
  }
  set resized 0
  set moved 0
  foreach entry $gates {
    lassign $entry gate sinks mean
    set output [$gate findITerm GCLK]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer ""
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    }
    set note ""
    if {$mean < $median - $margin_ns} {
      if {$buffer eq ""} {
        error "eco clock: [$gate getName] is early and drives no single tree buffer"
      }
      set from [[$buffer getMaster] getName]
      foreach size $sizes {
        if {$mean >= $median - $margin_ns} {
          break
        }
        $buffer swapMaster [$db findMaster $size]
        set mean [mean_arrival $sinks]
      }
      incr resized
      append note [format ", %s resized from %s to %s: mean %.3f ns" [$buffer getName] $from \
        [[$buffer getMaster] getName] $mean]
    }
    if {$buffer ne ""} {
      lassign [$output getAvgXY] found gate_x gate_y
      lassign [[lindex $loads 0] getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $gate_x) + abs($load_y - $gate_y)}]
      if {$distance > $far} {
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        incr moved
        append note [format ", %s %.0f um from the output: moved beside it" [$buffer getName] \
          [ord::dbu_to_microns $distance]]
      }
    }
    puts [format "eco clock gate %s: %d registers at %.3f ns mean, median %.3f ns%s" [$gate getName] \
      [llength $sinks] [lindex $entry 2] $median $note]
  }
  puts "eco clock gates: $resized tree buffers resized, $moved moved beside their gates"
}
