set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] read_final.tcl]
set failures 0

# The limits file gives no bar for utilization, skew or insertion delay, so
# these figures are reported. A bar added there must be read here first.
set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "$project_dir/signoff/spc.limits.toml"}]
set limits [open $limits_file]
set bars [regexp -all -inline -line {^\s*\w*(?:skew|insertion|latency|utili[sz]ation)\w*\s*=.*$} [read $limits]]
close $limits
if {[llength $bars]} {
  puts "FAIL limits: $limits_file sets [join $bars {; }], which this script does not judge"
  incr failures
}

# Clock pin slew is measured by no own script, because no constraint limits
# it on clock paths. A limit added there needs one.
set slew_limits {}
foreach file [glob $project_dir/constraints/*.sdc] {
  set sdc [open $file]
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} [read $sdc]]} {
    lappend slew_limits [file tail $file]
  }
  close $sdc
}
if {[llength $slew_limits]} {
  puts "FAIL clock_slew: [join $slew_limits {, }] limit the slew on clock paths, which no own check measures"
  incr failures
} else {
  puts "SKIP clock_slew: no set_max_transition -clock_path in constraints/*.sdc, so clock pin slew is not measured here"
}

# utilization: cells and taps with the macros, over the core, without fillers and decaps
set used 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill [expr {$fill + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "REPORT utilization: %.1f%% of the core (cells, taps and macros), %.1f%% more in fillers and decaps" \
  [expr {100 * $used / $core_area}] [expr {100 * $fill / $core_area}]]

if {!$::clock_tree_built} {
  puts "FAIL clock_tree: the database has no clock tree, so skew and insertion delay cannot be measured"
  puts "clock_figures: 1 failure"
  exit 1
}

# Clock sinks are the registers' clock pins and the SRAMs' clk pins; clock
# gates pass the clock on and are no sinks.
set sinks {}
foreach pin [get_pins -quiet */CLK] {
  if {[regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set macro_sinks 0
foreach pin [get_pins -quiet */clk] {
  if {[regexp {^fakeram} [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
    incr macro_sinks
  }
}

# late arrival of the rising clock edge at each sink, for each clock and corner
sta::worst_slack -max
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ .*\(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set latency [expr {[$path arrival] * 1e12}]
    set key [list $clock $corner]
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [list $latency $pin $latency $pin 0]
    }
    lassign [dict get $arrivals $key] least least_pin most most_pin count
    if {$latency < $least} {
      set least $latency
      set least_pin $pin
    }
    if {$latency > $most} {
      set most $latency
      set most_pin $pin
    }
    dict set arrivals $key [list $least $least_pin $most $most_pin [incr count]]
    set found 1
  }
  $paths finish
  if {!$found} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "FAIL clock_sinks: $unclocked of [llength $sinks] sinks have no propagated clock arrival"
  incr failures
}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  lassign [dict get $arrivals $key] least least_pin most most_pin count
  puts [format "REPORT clock %s %s: %d sinks, insertion %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
    $clock $corner $count $least $most [expr {$most - $least}] [get_full_name $least_pin] [get_full_name $most_pin]]
}
if {[dict size $arrivals] == 0} {
  puts "FAIL clock_sinks: no clock arrival at any of [llength $sinks] sinks"
  incr failures
}

puts "clock_figures: $failures failures, [llength $sinks] sinks of which $macro_sinks SRAM clock pins, late arrivals, $parasitics"
if {$failures} {
  exit 1
}
