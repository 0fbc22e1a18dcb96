# the loads of each driver that r33's first ECO round reported over the fanout limit of 8, counted by
# cell, on that round's kept database; run as
#   ROUND_ODB=<path to 5_4_eco_round1.odb> openroad -no_splash -no_init -exit fanout_loads.tcl
# and its output is r33_fanout_loads.txt
read_db $::env(ROUND_ODB)
set block [ord::get_db_block]
set drivers {place25351 wire34014 wire36021 place25353 place25506 place28443 wire37118 place27126
  place28421 {u_mbist.bist_addr\[5\]$_DFF_PN0_}}
foreach name $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fanout_loads: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set counts [dict create]
    set diodes 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      dict incr counts $master
      incr loads
      if {[string match "sg13g2_antenna*" $master]} {
        incr diodes
      }
    }
    puts "$name [$net getName] ([$net getSigType]): $loads loads, $diodes of them antenna diodes, [expr {$loads - $diodes}] others; $counts"
  }
}
