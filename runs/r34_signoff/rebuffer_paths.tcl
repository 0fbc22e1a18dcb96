# The worst setup path through the head of each of the four longest rebuffer chains of the final
# netlist, in func at the slow corner on sign-off's slow-corner SPEF, with the session's worst slack
# beside it for comparison. Run in the build's checkout:
#   LIBS="<slow Liberty of every cell>" openroad -threads 4 -exit runs/r34_signoff/rebuffer_paths.tcl
read_db build/flow/results/ihp-sg13g2/wfp_chip/base/6_final.odb
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc constraints/wfp_func.sdc
read_spef build/signoff/wfp_chip/parasitics/slow_1p08V_125C.spef
set_propagated_clock [all_clocks]
puts "WORST [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns in this session"
foreach head {rebuffer36730 rebuffer36696 rebuffer36765 rebuffer36791} {
  puts "THROUGH $head"
  report_checks -path_delay max -through [get_pins $head/X] -format end
}
