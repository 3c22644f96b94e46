# Worst setup paths of the placed design at the slow corner, one line for
# each endpoint, with the module of each end.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc module_of {pin} {
  set name [get_full_name [$pin instance]]
  return [lindex [split $name .] 0]
}

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
set out [open $::env(PATHS_FILE) w]
puts $out "slack_ps,start_module,end_module,start,end,levels"
foreach path [find_timing_paths -sort_by_slack -group_path_count $count -endpoint_path_count 1 -path_delay max -corner slow] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts $out [join [list [format %.1f [get_property $path slack]] [module_of $start] [module_of $end] \
    [get_full_name $start] [get_full_name $end] $levels] ,]
}
close $out
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
