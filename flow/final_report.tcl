source $::env(FLOW_DIR)/timing_report.tcl

# The stock report reads the SPEF once without naming a corner. It is read
# again for each corner, as sign-off does, before the figures below.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corner_slacks
report_clock_sinks
report_check_types -max_slew -max_capacitance -max_fanout -violators
