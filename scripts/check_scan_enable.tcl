# every scan flop's scan enable (SCE) under a mode's case analysis: in func and mbist each must be
# at 0, so that no scan input is sampled; env LIBS, ODB, MODE_SDC and EXPECT (0 or 1)
foreach name {LIBS ODB MODE_SDC EXPECT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SCAN ENABLE FAIL: set $name"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(MODE_SDC) $::env(LIBS)] {
  if {![file readable $file]} {
    puts "SCAN ENABLE FAIL: cannot read $file"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)

set count 0
set wrong {}
foreach pin [get_pins -hierarchical */SCE] {
  incr count
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne $::env(EXPECT)} {
    lappend wrong "[get_full_name $pin]=$value"
  }
}
if {$count == 0} {
  puts "SCAN ENABLE FAIL: no SCE pin in [file tail $::env(ODB)]"
  exit 1
}
if {[llength $wrong] > 0} {
  puts "SCAN ENABLE FAIL: [llength $wrong] of $count SCE pins are not $::env(EXPECT) under [file tail $::env(MODE_SDC)]: [lrange $wrong 0 4]"
  exit 1
}
puts "SCAN ENABLE PASS: all $count SCE pins are $::env(EXPECT) under [file tail $::env(MODE_SDC)]"
