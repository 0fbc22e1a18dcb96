# The registers whose setup the mbist SDC leaves out, held in reset in that mode: the bus's input
# registers (u_capture.raw0_a_din*) and every register that reaches out_data, out_valid or dig_gate.
# The proof (formal/mbist_hold.sby) shows that the dig pipeline reset stays 0 in mbist, that is that
# u_clocking's dig_pipe_release register stays 0 there; here that register's output is held at 0,
# the mode SDC's case analysis is applied, and each of those registers must be a flip-flop that its
# reset pin clears, with that pin at a constant 0 in the timer's constant propagation. A port that an
# input port or any other register reaches, or a register whose reset is not 0, fails.
# env LIBS, ODB, MODE_SDC
foreach name {LIBS ODB MODE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MBIST HELD FAIL: set $name"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(MODE_SDC) $::env(LIBS)] {
  if {![file readable $file]} {
    puts "MBIST HELD FAIL: cannot read $file"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)

# flip-flops whose RESET_B, at 0, clears Q
set cleared {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

set release [get_cells {u_clocking.dig_pipe_release*}]
if {[llength $release] != 1} {
  puts "MBIST HELD FAIL: [llength $release] cells named u_clocking.dig_pipe_release*, not one"
  exit 1
}
set release_q [get_pins -of_objects $release -filter "direction == output"]
if {[llength $release_q] != 1} {
  puts "MBIST HELD FAIL: [get_full_name $release] has [llength $release_q] outputs"
  exit 1
}
set_case_analysis 0 $release_q

# one register: cleared by its reset, and its reset at 0
proc held {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[lsearch -exact $::cleared $master] < 0} {
    return "[get_full_name $cell] ($master) is no flip-flop that RESET_B clears"
  }
  set reset [get_pins -of_objects $cell -filter "name == RESET_B"]
  set value [sta::pin_sim_logic_value $reset]
  if {$value ne "0"} {
    return "[get_full_name $cell]/RESET_B is $value"
  }
  return ""
}

set wrong {}
set inputs [get_cells {u_capture.raw0_a_din*}]
if {[llength $inputs] == 0} {
  puts "MBIST HELD FAIL: no register named u_capture.raw0_a_din*"
  exit 1
}
foreach cell $inputs {
  set fault [held $cell]
  if {$fault ne ""} {
    lappend wrong $fault
  }
}
set input_faults [llength $wrong]

set ports [get_ports {out_data[*] out_valid dig_gate}]
if {[llength $ports] != 18} {
  puts "MBIST HELD FAIL: [llength $ports] of the 18 ports out_data, out_valid and dig_gate found"
  exit 1
}
# the cell arcs that the case analysis disables outright (a mux's unselected input, say): lines
# 'INSTANCE FROM TO constant ...' of report_disabled_edges. Other lines (arcs disabled only under a
# condition, net arcs, preset and clear arcs) are not used, which can only leave more to trace
utl::redirectStringBegin
report_disabled_edges
set report [utl::redirectStringEnd]
set disabled [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(\S+) ([^\s/]+) ([^\s/]+) constant } $line -> inst from to]} {
    dict set disabled "$inst $from $to" 1
  }
}
if {[dict size $disabled] == 0} {
  puts "MBIST HELD FAIL: report_disabled_edges gave no cell arc disabled by a constant"
  exit 1
}

# start points of each port, traced back through the netlist: through every combinational cell and
# pad cell to the flip-flops, latches, macros and input ports that reach it; an input at a constant,
# or whose arc to the output the constants disable, is not followed
proc sequential {master} {
  return [expr {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}]
}
proc trace {net} {
  if {[dict exists $::seen [$net getName]]} {
    return
  }
  dict set ::seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ::wrong "an output is reached from the input port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential [$inst getMaster]]} {
      dict set ::sources [$inst getName] 1
      continue
    }
    set output [[$iterm getMTerm] getName]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {[dict exists $::disabled "[$inst getName] $pin $output"]} {
        continue
      }
      if {[sta::pin_sim_logic_value [get_pins "[$inst getName]/$pin"]] in {0 1}} {
        continue
      }
      trace [$input getNet]
    }
  }
}
set block [ord::get_db_block]
set sources [dict create]
set seen [dict create]
foreach port $ports {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend wrong "[get_full_name $port] has no net"
    continue
  }
  trace [$bterm getNet]
}
if {[dict size $sources] == 0} {
  lappend wrong "no register reaches the ports"
}
dict for {name _} $sources {
  set fault [held [get_cells $name]]
  if {$fault ne ""} {
    lappend wrong $fault
  }
}

if {[llength $wrong] > 0} {
  puts "MBIST HELD FAIL: $input_faults faults at the bus input registers and [expr {[llength $wrong] - $input_faults}]\
    behind the ports ([dict size $sources] registers reach them) under [file tail $::env(MODE_SDC)]:\
    [lrange $wrong 0 2] [lrange $wrong $input_faults [expr {$input_faults + 2}]]"
  exit 1
}
puts "MBIST HELD PASS: [llength $inputs] bus input registers and the [dict size $sources] registers behind\
  out_data, out_valid and dig_gate are flip-flops held cleared by a reset at 0 under [file tail $::env(MODE_SDC)],\
  with [get_full_name $release_q] at 0"
