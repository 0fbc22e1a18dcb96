# keep standard cells 40 um clear of every SRAM, for pin access and the channels between banks
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# the rows left in the lower strip's channel stay free of logic for the nets that cross the strip;
# a soft blockage keeps the placer out and lets repair buffer those nets there
set block [ord::get_db_block]
set strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(filt|model)_bank1} [$inst getName]]} {
    lappend strip [$inst getBBox]
  }
}
if {[llength $strip] != 2} {
  error "[llength $strip] macros found in the lower strip, not 2"
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $strip]
lassign $boxes west east
set channel [odb::dbBlockage_create $block [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
  [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
$channel setSoft
puts "lower strip channel: soft blockage from x [ord::dbu_to_microns [$west xMax]] to [ord::dbu_to_microns [$east xMin]] um"

# the area east of the raw banks and north of the upper strip is closed to logic, from the top of
# the strip's lower macro and its halo (r23 and r24 put solver multiplier cells in the 18 um of rows
# above filt_bank0 that an edge at the higher macro left open); a strip of 60 um along the core's
# north edge keeps a soft blockage, which keeps global placement out and lets repair buffer there
# (open, it drew r23's and r24's solver multiplier cells 500 um north of their unit)
set core [$block getCoreArea]
set strip_top ""
set raw_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {(filt|model)_bank0} [$inst getName]]} {
    set strip_top [expr {$strip_top eq "" ? [$box yMax] : min($strip_top, [$box yMax])}]
  } elseif {[regexp {raw_bank} [$inst getName]]} {
    set raw_right [expr {max($raw_right, [$box xMax])}]
  }
}
if {$strip_top eq "" || $raw_right == 0} {
  error "north-east blockage: the upper strip or the raw banks not found"
}
set west [expr {$raw_right + [ord::microns_to_dbu $halo_x]}]
set south [expr {$strip_top + [ord::microns_to_dbu $halo_y]}]
set edge [expr {[$core yMax] - [ord::microns_to_dbu 60]}]
odb::dbBlockage_create $block $west $south [$core xMax] $edge
set north [odb::dbBlockage_create $block $west $edge [$core xMax] [$core yMax]]
$north setSoft
puts "north-east blockage from x [ord::dbu_to_microns $west] um, y [ord::dbu_to_microns $south] um;\
  soft above y [ord::dbu_to_microns $edge] um"
