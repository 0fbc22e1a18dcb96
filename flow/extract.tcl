# extraction of a routed database as sign-off reads it: the kit's extraction rules are nominal only,
# and sign-off takes the slow corner's capacitance times 1.12 and the fast corner's times 0.88. On
# r19's routed chip the worst path read -0.893 ns with nominal wires at both corners, -1.622 ns in
# sign-off, and -1.62 ns with the slow corner's wires scaled so. The SPEFs go to prefix_slow.spef
# and prefix_fast.spef and are read back, one for each corner.
set ::extract_dir [file dirname [file normalize [info script]]]

proc extract_write {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # adjust_rc scales the extracted values from the extraction, not from the last call (on r19,
  # factors of 1.12 and then 0.786 gave 0.786 of the nominal capacitance)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
  # and back to the nominal scale: the extraction after this one in the same session otherwise comes
  # out 1/0.88 times the nominal values at both corners, as the ECO stage's extractions after its
  # first did (on r29's final database a second extraction in one session read every net's
  # capacitance 13.6% higher at both corners, and the first one's values again after this reset;
  # run record r29)
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

proc extract_corners {prefix} {
  extract_write $prefix
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# the same in a session of its own, for a session that writes its database afterwards:
# extract_parasitics drops from the wires in memory every patch that the router drew (sign-off's
# routing check on r29's ECO result, whose database the stage wrote after its last extraction:
# 15,555 Metal2, 2,063 Metal3 and 692 Metal4 Min_Area markers), so the database goes to a file, another
# process extracts it, and the SPEFs are read back here; with keep set, that database stays, as
# prefix.odb
proc extract_corners_apart {prefix {keep 0}} {
  set odb ${prefix}_extract.odb
  write_db $odb
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  file delete -force ${prefix}_slow.spef ${prefix}_fast.spef
  exec openroad -no_splash -no_init -exit [file join $::extract_dir extract_apart.tcl] >@ stdout 2>@ stderr
  if {$keep} {
    file rename -force $odb ${prefix}.odb
  } else {
    file delete $odb
  }
  foreach corner {slow fast} {
    if {![file exists ${prefix}_${corner}.spef]} {
      error "extract_corners_apart: no ${prefix}_${corner}.spef"
    }
  }
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
