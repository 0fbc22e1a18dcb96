# extraction of a routed database as sign-off reads it: the kit's extraction rules are nominal only,
# and sign-off takes the slow corner's capacitance times 1.12 and the fast corner's times 0.88. On
# r19's routed chip the worst path read -0.893 ns with nominal wires at both corners, -1.622 ns in
# sign-off, and -1.62 ns with the slow corner's wires scaled so. The SPEFs go to prefix_slow.spef
# and prefix_fast.spef and are read back, one for each corner.
proc extract_corners {prefix} {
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
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
