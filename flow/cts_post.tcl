# after the tree: the flow SDC again with the clock roots' generated clocks, propagated clocks,
# then repair at both corners and legalisation; the flow's own repair after the tree is skipped
set ::clock_tree_built 1
read_sdc $::env(WFP_FLOW_SDC)

# each SRAM clock pin gets a buffer of its own, placed beside the driver of the leaf nearest to it
# and fed from that driver's input net, so that the pin sees one buffer and its own wire where the
# registers see two buffers: it leads them by up to about one buffer's delay, for its read. r21 and
# r22 hung the pin on the leaf's input net itself, which stretched that net over the macro: at r22's
# global route the leaves on the eight such nets came 0.3 to 0.45 ns after the others (a lane
# register at 3.684 ns, against a median of 3.205 ns), the latest sinks of the tree. A driver's
# input net keeps within the fanout limit of 8; where it has no room, the buffer is fed from the
# leaf's input net, still beside its driver.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*core_clock_trunk_6* [$inst getName]]} {
    lappend leaves $inst
  }
}
proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set sram_count 0
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "no register-tree leaf for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set leaf_net [[[lindex $best 1] findITerm A] getNet]
  set driver [[$leaf_net getFirstOutput] getInst]
  set feed [[$driver findITerm A] getNet]
  if {$feed eq "NULL" || [input_loads $feed] >= 8} {
    set feed $leaf_net
  }
  if {[input_loads $feed] >= 8} {
    error "no room under the fanout limit for the clock of [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "clock_sram_$sram_count"]
  set net [odb::dbNet_create $block "clock_sram_${sram_count}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $pin connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] behind clock_sram_$sram_count,\
    fed from [$feed getName] beside [$driver getName]"
  incr sram_count
}

# one delay cell ahead of each forwarded-clock output pad: at the fast corner a data pad's falling
# edge is 0.8 ns quicker than out_clk's rising one, more than the dig tree's insertion leaves (r08,
# -0.06 ns); the flow's two-corner timer can not repair these outputs, so the cell is placed here
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ports [list out_valid dig_gate]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "out_data\[$bit\]"
}
set count 0
foreach port $ports {
  set pad_pin ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad_pin [[$iterm getInst] findITerm c2p]
    }
  }
  if {$pad_pin eq ""} {
    error "no output pad on $port"
  }
  set cell [odb::dbInst_create $block $delay_cell "out_delay_$count"]
  lassign [$pad_pin getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "out_delay_${count}_x"]
  [$cell findITerm A] connect [$pad_pin getNet]
  [$cell findITerm X] connect $delayed
  $pad_pin disconnect
  $pad_pin connect $delayed
  incr count
}
source [file join [file dirname [info script]] clock_buffers.tcl]
# the connections above were made in the database, behind the estimator's back (EST-0104 otherwise)
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match clkbuf_0_* [$inst getName]]} {
    split_root $inst
  }
}

# far registers as leaves of their own, and the gated BIST branch brought down to the registers'
# arrival, ahead of the repair, so that it sees their clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
cluster_far_clock_sinks 200 60
balance_clock_gates core_clk 0.15 sg13g2_buf_4 6

# Liberty's fanout limit of 8 over every clock buffer of the tree: the tree builder left the level-1
# buffers of filt_bank0's BIST stage tree driving 16 loads each (sign-off r25s)
split_clock_buffers

global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the scan-out drivers are kept through the setup repair; flow/unbuffer.tcl frees them
source [file join [file dirname [info script]] scan_keep.tcl]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# the setup repair leaves chains of rebuffer cells here too; after their removal, hold again
source [file join [file dirname [info script]] unbuffer.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
