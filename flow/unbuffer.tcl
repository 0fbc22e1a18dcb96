# repair_timing strings chains of single-fanout rebuffer cells along some paths and then fails on them;
# take out every rebuffer cell that drives or is driven by another, and repair again by sizing alone
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [string match rebuffer* [$neighbour getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains: [llength $chained]"

if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  estimate_parasitics -placement
}

# the scan-out drivers, kept through the setup repair (flow/scan_keep.tcl), are free again
unset_dont_touch [get_cells *.scan_out_driver_*]
