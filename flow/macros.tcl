source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "macro [$inst getName] at $x $y $orientation"
}

proc expect_macros {instances count what} {
  if {[llength $instances] != $count} {
    error "expected $count $what macros, found [llength $instances]"
  }
}

set tables [macros_of fakeram_256x128]
set contexts [macros_of fakeram7_64x256]
set histories [macros_of fakeram7_256x32]
expect_macros $tables 2 "spur table"
expect_macros $contexts 2 "context"
expect_macros $histories $::env(SPURS) "bin history"

# western column, mirrored so that its pins face the channel
put_macro [lindex $tables 0] $::column_west $::table_bottom MY
put_macro [lindex $contexts 0] $::column_west $::context_bottom MY

# eastern column, pins on its west edge facing the channel
put_macro [lindex $tables 1] $::column_east $::table_bottom R0
put_macro [lindex $contexts 1] $::column_east $::context_bottom R0

# bin history column, pins facing the tracker lanes on the west
set y $::history_bottom
foreach inst $histories {
  put_macro $inst $::history_left $y R0
  set y [expr {$y + $::history_height + $::macro_gap}]
}

require_legal_macros
