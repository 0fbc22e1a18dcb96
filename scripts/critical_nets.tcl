foreach name {ODB SPEF SDC LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CRITICAL NETS FAIL: set $name"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file readable $file]} {
    puts "CRITICAL NETS FAIL: cannot read $file"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# names in the flat layout may hold a slash, so the SPEF's own divider is used while it is read
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# one path to each setup endpoint within CRITICAL_SLACK_NS of failing (0.5 ns unless set): the paths
# that the fill's coupling could make fail. Until r25 every layout had failing paths, and the bound
# took those alone; r25 met setup, so the margin stands in for the sign of the slack
set margin 0.5
if {[info exists ::env(CRITICAL_SLACK_NS)] && $::env(CRITICAL_SLACK_NS) ne ""} {
  set margin $::env(CRITICAL_SLACK_NS)
}
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin]
if {[llength $paths] == 0} {
  puts "CRITICAL NETS FAIL: no setup path within $margin ns of failing"
  exit 1
}

array set worst {}
array set count {}
foreach path $paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![info exists worst($name)] || $slack < $worst($name)} {
      set worst($name) $slack
    }
    incr count($name)
  }
}

set out [open $::env(OUT) w]
puts $out "net\tworst_slack_ns\tpaths"
foreach name [lsort [array names worst]] {
  puts $out [format "%s\t%.3f\t%d" $name $worst($name) $count($name)]
}
close $out
puts "[llength $paths] paths, [array size worst] nets written to $::env(OUT)"
