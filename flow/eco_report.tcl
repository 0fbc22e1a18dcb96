# what stands behind an ECO round's figures: the ten worst setup endpoints at the slow corner, the ten
# worst hold endpoints at either corner, the worst hold path in full, and every slew, capacitance and
# fanout violator (the output pads' own pins, which the stage does not count, included), written to
# one report per round and to the log. r30's and r31's first round read hold -0.140 ns and 10 such
# misses that their logs did not locate
proc eco_round_report {round} {
  set file $::env(REPORTS_DIR)/5_4_eco_round$round.rpt
  set text "eco round $round: endpoints behind its figures, on its own routes extracted as sign-off scales them\n"
  foreach {title command} {
    "setup, slow corner, ten worst endpoints"
    {report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end}
    "hold, both corners, ten worst endpoints"
    {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end}
    "hold, the worst path"
    {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout}}
    "slew, capacitance and fanout violators"
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    utl::redirectStringBegin
    eval $command
    append text "-- $title\n" [utl::redirectStringEnd] "\n"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts $text
}
