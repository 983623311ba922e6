# Slack and clock reports of a layout stage

file mkdir $::env(PDCP_REPORTS)

proc report_stage {stage reports} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $reports/${stage}_hold.rpt
  set skew $reports/${stage}_skew.rpt
  set latency $reports/${stage}_latency.rpt
  file delete $skew $latency
  foreach corner $::env(CORNERS) {
    puts "$stage $corner: clock skew and latency"
    report_clock_skew -setup -corner $corner -digits 1 >> $skew
    report_clock_skew -hold -corner $corner -digits 1 >> $skew
    report_clock_latency -corner $corner -digits 1 >> $latency
  }
  report_design_area
}
