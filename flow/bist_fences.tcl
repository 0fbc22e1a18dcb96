# The BIST stage of each raw bank (WFP_BIST_FENCES) in a fence along the bank's pin edge, just outside
# its halo.
#
# The stage's request and read registers are meant to sit beside their macro (the plan's memory
# BIST). Placed freely, raw_bank1's read registers stood 520 to 560 um south of its pins in r27, with
# filt_bank0 between them: after the ECO's second and third rounds the worst setup path was still the
# read of raw_bank1 into raw_bank1.u_bist.read_data[7] (-0.088 and -0.190 ns left after repair). A fence
# holds each stage's registers and clock gate in a strip as wide as the macro, whose depth gives
# them half its rows; the compare gates between the read and flag registers have generic names and
# stay free. The fence is exclusive: other cells keep out of it, and repair and clock buffers, which
# join no group, are legalised outside it.
#
# Only the raw banks are fenced: with a fence at each of the eight banks (r28's first run), global
# route read 624 congested edges after five rounds, all over the two SRAM strips, against 24 without
# fences, routed 8.43 against 6.58 m of wire and kept an overflow of 4, although the nets that cross
# each strip barely changed in number; the stages of the strip banks had not limited timing. The
# raw banks' fences lie in the capture zone, clear of both strips.
#
# Each fence also holds the capture unit's register of its bank's read word (WFP_FENCE_READ_REGS,
# bank=register), which takes the macro's output with no gate between: in r28 the fence's five rows
# pushed u_capture.raw1_dout_reg away from the pins, three buffers and 1.0 ns of wire (setup -0.008 ns
# on the routed chip, the ECO's worst endpoint in both of its rounds), where the macro's clock to
# output takes 6.76 ns of the 8.33 ns period at the slow corner.
#
# The fences are drawn after global placement, which failed on them as regions (GPL-0304 in r28's
# first try: the placer counted fixed area of the whole core against each fence and diverged). Each
# member then moves into its fence, to the x of the macro pin that it connects to, or else to its
# own x within the fence's span, and the detailed placement legalises both the members and the
# cells that the fences push out.
set block [ord::get_db_block]
set halo_y [ord::microns_to_dbu [lindex $::env(WFP_MACRO_HALO) 1]]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_y [lindex [$first_row getOrigin] 1]
set core [$block getCoreArea]
set fences 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  # raw_bank1.u_macro: the stage is raw_bank1.u_bist
  set name [$macro getName]
  set bank [string range $name 0 [expr {[string last . $name] - 1}]]
  if {$bank ni $::env(WFP_BIST_FENCES)} {
    continue
  }
  set reads {}
  foreach pair $::env(WFP_FENCE_READ_REGS) {
    lassign [split $pair =] read_bank register
    if {$read_bank eq $bank} {
      lappend reads "$register\["
    }
  }
  set members {}
  set read_count 0
  set area 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    # odb keeps the brackets of a bus register's name escaped
    set plain [string map {\\ {}} $inst_name]
    set read 0
    foreach prefix $reads {
      if {[string first $prefix $plain] == 0} {
        set read 1
      }
    }
    incr read_count $read
    if {$read || [string match "${bank}.u_bist.*" $inst_name]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    error "bist fence: no cell of ${bank}.u_bist"
  }
  if {[llength $reads] > 0 && $read_count == 0} {
    error "bist fence: no read register of $bank ($reads)"
  }
  set box [$macro getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set rows [expr {max(4, int(ceil(2.0 * $area / $width / $row_height)))}]
  set depth [expr {$rows * $row_height}]
  # R0 faces its pins south and MX north
  # on whole rows: the edge nearer the macro lies on the first row boundary outside its halo
  set orient [$macro getOrient]
  if {$orient eq "R0"} {
    set edge [expr {[$box yMin] - $halo_y - $row_y}]
    set top [expr {$row_y + int(floor(double($edge) / $row_height)) * $row_height}]
    set bottom [expr {$top - $depth}]
  } elseif {$orient eq "MX"} {
    set edge [expr {[$box yMax] + $halo_y - $row_y}]
    set bottom [expr {$row_y + int(ceil(double($edge) / $row_height)) * $row_height}]
    set top [expr {$bottom + $depth}]
  } else {
    error "bist fence: $name stands $orient, neither R0 nor MX"
  }
  if {$bottom < [$core yMin] || $top > [$core yMax]} {
    error "bist fence: the fence of $bank leaves the core"
  }
  set region [odb::dbRegion_create $block "bist_fence_$bank"]
  $region setRegionType EXCLUSIVE
  # and on whole sites
  set site_width [[$first_row getSite] getWidth]
  set row_x [lindex [$first_row getOrigin] 0]
  set left [expr {$row_x + int(ceil(double([$box xMin] - $row_x) / $site_width)) * $site_width}]
  set right [expr {$row_x + int(floor(double([$box xMax] - $row_x) / $site_width)) * $site_width}]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "bist_group_$bank"]
  set middle [expr {($bottom + $top) / 2}]
  foreach inst $members {
    $group addInst $inst
    set xs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
          }
        }
      }
    }
    set master [$inst getMaster]
    if {[llength $xs] > 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    } else {
      set x [lindex [$inst getLocation] 0]
    }
    set x [expr {max($left, min($right - [$master getWidth], $x))}]
    $inst setLocation $x [expr {$middle - [$master getHeight] / 2}]
  }
  incr fences
  puts "bist fence $bank: [llength $members] cells ($read_count read registers), [format %.0f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]] um2, $rows rows from\
    y [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns $top] um, x [ord::dbu_to_microns $left] to\
    [ord::dbu_to_microns $right] um"
}
if {$fences != [llength $::env(WFP_BIST_FENCES)]} {
  error "bist fence: $fences fences, not [llength $::env(WFP_BIST_FENCES)] ($::env(WFP_BIST_FENCES))"
}
