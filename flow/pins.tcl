source $::env(FLOW_DIR)/geometry.tcl

set die [$::block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# M4 tracks run at 48 nm from 12 nm, M5 the same way across
set track_pitch 0.048
set track_offset 0.012

proc spread {names layer x top bottom pitch offset} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($top - $bottom) / ($count - 1) : 0}]
  set step [expr {max($pitch, [snap $step $pitch])}]
  set y [snap [expr {($top + $bottom + ($count - 1) * $step) / 2}] $pitch $offset]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# sample pins on the east edge, in the frozen order
set sample_pins {}
set order [open $::env(FLOW_DIR)/sample_pins.txt]
foreach line [split [read $order] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend sample_pins [string trim $line]
  }
}
close $order
spread $sample_pins M4 $die_right [expr {$::core_top - 4.0}] [expr {$::core_bottom + 4.0}] $track_pitch $track_offset

# AXI, clocks, resets and scan on the west edge below the macro columns
set west_pins {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* aclk aresetn rst_n scan_en scan_in* scan_out*} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [lsearch -exact $west_pins [$bterm getName]] < 0} {
      lappend names [$bterm getName]
    }
  }
  lappend west_pins {*}[lsort -dictionary -decreasing $names]
}
spread $west_pins M4 0 $::west_pins_top $::west_pins_bottom $track_pitch $track_offset

# clk on the north edge
place_pin -pin_name clk -layer M5 -location [list [snap $::clock_x $track_pitch $track_offset] $die_top] -force_to_die_boundary

set unplaced {}
foreach bterm [$::block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
