# Scan stitching by location, after global placement and before the placement repair, which then
# buffers the scan enable and the longer chain links.
#
# Eight chains of equal length (the flop count split into eight, the last ones one shorter at most).
# The scan flops are sorted by height and cut into eight horizontal bands of equal count; chain i
# takes band i from the south. Within a band the chain runs west to east in 40 um columns, up one
# column and down the next. Chain i enters on the p2c net of the dig_data[i] input pad and leaves on
# the A pin of u_pad_ring.scan_out_driver_<i>, which the pad ring muxes onto out_data[i] in test mode.
# Every SCE pin joins the scan_en pad's core net (scan_en_in in the RTL). No chain ends on a synchroniser's first stage (*sync_stage1*):
# such a tail is swapped with the nearest flop before it that is not one.

set ::scan_chains 8
set ::scan_column_um 40.0

proc scan_pad_p2c {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set net [[$inst findITerm p2c] getNet]
      if {$net eq "NULL"} {
        error "scan: pad of $port has no p2c net"
      }
      return $net
    }
  }
  error "scan: no pad cell on port $port"
}

proc scan_rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# the net on a flop's Q, created if the output is unused
proc scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $y $x $inst]
    }
  }
  set total [llength $flops]
  if {$total < $::scan_chains} {
    error "scan: only $total scan flops"
  }
  # the net that the scan_en input pad drives; synthesis may name it after any of its loads' ports
  # (filt_bank0.scan_en once the SRAM wrappers took the scan enable)
  set pad [$block findInst u_pad_ring.pad_scan_en]
  if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    error "scan: no net on u_pad_ring.pad_scan_en/p2c"
  }
  set scan_en [[$pad findITerm p2c] getNet]
  set column [ord::microns_to_dbu $::scan_column_um]
  set flops [lsort -integer -index 0 $flops]
  set start 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $::scan_chains}]
    set band {}
    foreach entry [lrange $flops $start [expr {$end - 1}]] {
      lassign $entry y x inst
      set col [expr {$x / $column}]
      set key [expr {$col % 2 == 0 ? $y : -$y}]
      lappend band [list $col $key $inst]
    }
    set start $end
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]
    set order {}
    foreach entry $band {
      lappend order [lindex $entry 2]
    }
    # a tail on a synchroniser's first stage changes places with the nearest plain flop before it
    set last [expr {[llength $order] - 1}]
    if {[string match *sync_stage1* [[lindex $order $last] getName]]} {
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![string match *sync_stage1* [[lindex $order $k] getName]]} {
          set tail [lindex $order $last]
          lset order $last [lindex $order $k]
          lset order $k $tail
          break
        }
      }
    }
    set previous [scan_pad_p2c "dig_data\[$chain\]"]
    foreach inst $order {
      scan_rewire $inst SCD $previous
      scan_rewire $inst SCE $scan_en
      set previous [scan_q_net $inst]
    }
    set driver [$block findInst "u_pad_ring.scan_out_driver_$chain"]
    if {$driver eq "NULL"} {
      error "scan: u_pad_ring.scan_out_driver_$chain is missing"
    }
    scan_rewire $driver A $previous
    puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

# the drivers are kept from buffer removal up to here (flow/scan_keep.tcl), and joined now
unset_dont_touch [get_cells *.scan_out_driver_*]
scan_stitch
