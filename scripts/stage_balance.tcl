set ::env(CORNERS) slow
source [file join [file dirname [info script]] read_final.tcl]
set failures 0

proc report {verdict name detail} {
  puts "$verdict $name: $detail"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc register_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[\d+\]} $name {} name
  regsub {\$_.*$} $name {} name
  regsub {_clone\d+$} $name {} name
  return $name
}

# stage table
set table_file [expr {[info exists ::env(STAGE_TABLE)] ? $::env(STAGE_TABLE) : "$project_dir/scripts/stages.txt"}]
set table [open $table_file]
set stages {}
set stage ""
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^stage\s+(\S+)\s+(stage|delay|sram|control)$} $line -> stage kind]} {
    if {[dict exists $stages $stage]} {
      error "$table_file names stage $stage twice"
    }
    dict set stages $stage kind $kind
    dict set stages $stage patterns {}
  } elseif {$stage ne "" && [regexp {^\S+$} $line]} {
    dict with stages $stage {
      lappend patterns $line
    }
  } else {
    error "$table_file: cannot read '$line'"
  }
}
close $table

# registers of the synthesizer and tracker, each in exactly one stage
set stage_of {}
set unlisted {}
set doubled {}
set used {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_sample_path|u_tracker)\.} $name] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set register [register_name $name]
  set found {}
  dict for {stage entry} $stages {
    foreach pattern [dict get $entry patterns] {
      if {[string match $pattern $register]} {
        lappend found $stage
        dict set used $stage $pattern 1
      }
    }
  }
  if {[llength $found] == 0} {
    dict set unlisted $register 1
  } elseif {[llength $found] > 1} {
    dict set doubled $register $found
  } else {
    dict set stage_of $name [lindex $found 0]
  }
}
report [expr {[dict size $unlisted] ? "FAIL" : "PASS"}] table_covers \
  "[dict size $unlisted] registers in no stage [lrange [dict keys $unlisted] 0 4]"
report [expr {[dict size $doubled] ? "FAIL" : "PASS"}] table_unique \
  "[dict size $doubled] registers in two stages [lrange [dict keys $doubled] 0 4]"
set stale {}
dict for {stage entry} $stages {
  foreach pattern [dict get $entry patterns] {
    if {![dict exists $used $stage $pattern]} {
      lappend stale "$stage $pattern"
    }
  }
}
report [expr {[llength $stale] ? "FAIL" : "PASS"}] table_current \
  "[llength $stale] table lines match no register [lrange $stale 0 4]"

# Worst path into each register at SS. Both clocks rise at 0, so a path
# launches at 0 and its data delay, clock-to-output included, is the arrival
# less the latest clock arrival at the launching register, which is 0 before
# the tree is built. A path from a port counts from the clock edge.
set latencies {}
proc launch_latency {start} {
  if {[$start is_top_level_port]} {
    return 0
  }
  set inst [$start instance]
  set name [get_full_name $inst]
  if {[dict exists $::latencies $name]} {
    return [dict get $::latencies $name]
  }
  set clock_pin [$inst find_pin CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst find_pin clk]
  }
  if {$clock_pin eq "NULL"} {
    error "$name launches a path but has no clock pin"
  }
  set latest ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock (prop|ideal)\)} [$path tag] -> mode]} {
      set arrival [expr {$mode eq "ideal" ? 0.0 : [$path arrival]}]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrives at [get_full_name $clock_pin]"
  }
  dict set ::latencies $name $latest
  return $latest
}

set period [get_property [get_clocks clk] period]
set least [expr {0.6 * $period}]
set pins {}
foreach pin [get_pins -quiet {u_sample_path.*/D u_tracker.*/D}] {
  if {[dict exists $stage_of [string map {\\ {}} [get_full_name [$pin instance]]]]} {
    lappend pins $pin
  }
}
set registers {}
set timed {}
set worst {}
dict for {name stage} $stage_of {
  dict incr registers $stage
}
foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1 -corner slow] {
  set end [string map {\\ {}} [get_full_name [[get_property $path_end endpoint] instance]]]
  if {[get_name [$path_end target_clk]] ne "clk"} {
    error "$end is captured by [get_name [$path_end target_clk]]"
  }
  set stage [dict get $stage_of $end]
  set start [get_property $path_end startpoint]
  set delay [expr {([$path_end data_arrival_time] - [launch_latency $start]) * 1e12}]
  dict incr timed $stage
  if {![dict exists $worst $stage] || $delay > [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $delay [string map {\\ {}} [get_full_name $start]] $end]
  }
}

dict for {stage entry} $stages {
  set kind [dict get $entry kind]
  set count [expr {[dict exists $registers $stage] ? [dict get $registers $stage] : 0}]
  if {![dict exists $worst $stage]} {
    report FAIL "stage $stage" "no timed path into its $count registers"
    continue
  }
  lassign [dict get $worst $stage] delay start end
  set figure [format "%.1f ps, %d registers, %d untimed, from %s to %s" $delay $count [expr {$count - [dict get $timed $stage]}] $start $end]
  if {$kind ne "stage"} {
    puts "EXEMPT $kind $stage: $figure"
  } elseif {$delay >= $least} {
    report PASS "stage $stage" $figure
  } else {
    report FAIL "stage $stage" "[format "under %.1f ps" $least], $figure"
  }
}

puts [format "stage_balance: %d failures, at least %.1f ps (60%% of %.0f ps) at SS, %s" $failures $least $period $parasitics]
if {$failures} {
  exit 1
}
