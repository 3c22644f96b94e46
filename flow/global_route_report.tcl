source $::env(FLOW_DIR)/timing_report.tcl

report_corner_slacks
report_clock_sinks
