source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_final.sdc
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing_report.tcl
set_propagated_clock [all_clocks]

# The flow's scripts bar the platform's weak cells at each stage, but loading a
# database does not. Unbarred, the slew repair took HB1xp67 delay cells as
# repeaters, and one in front of a tree of register copies broke the slew
# limit once routed.
set_dont_use $::env(DONT_USE_CELLS)

# The SPEF reader takes NAME:N on a net that shares its name with a cell for a
# pin of that cell, and the net then loses its parasitics. Any such net is
# renamed before extraction.
set renamed 0
foreach net [$::block getNets] {
  if {[$::block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$renamed nets renamed apart from their cells"

# each signal net's pins, with the master, place and orientation of their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "before the ECO"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# New nets have no parasitics until they are routed and extracted, so the
# repair sees their wires as empty. A round whose extracted result still breaks
# the slew or capacitance limit is followed by one more, which then reads the
# new nets' wires.
set round 1
while 1 {
  set before [net_pins]
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Buffers are kept, so that the ECO only adds and resizes cells. The delay
  # cells are freed for hold repair only.
  repair_design_helper
  unset_dont_use [get_lib_cells {*/HB*}]
  repair_timing_helper -skip_buffer_removal -skip_gate_cloning
  set_dont_use [get_lib_cells {*/HB*}]

  # Cells that the repair left alone are locked while the new and resized ones
  # are legalized. Left free, untouched cells moved by up to 3.1 um, and the
  # detailed route then counted over a million markers against the old wires.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "[llength $locked] cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  puts "$changed nets changed by ECO round $round"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Every signal wire is destroyed, and the block is routed again along the
  # guides, which the incremental global route has updated for changed nets.
  # The router keeps old wires for its first three passes but still loads them
  # into every tile, and it ran out of memory at 25 GB early in the first pass.
  # Held as special nets instead, they left an M2 short against a changed net
  # and stopped the write-back with DRT-0300.
  if {$changed > 0} {
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  require_supplies
  if {![design_is_routed]} {
    error "the ECO left nets unrouted"
  }

  # Extraction drops the router's patches, so the database is written first.
  # Written after it, the block lost its patches and broke the min-area and
  # corner-spacing rules on M2 to M6 by the thousand.
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "after ECO round $round"
  report_corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$misses == 0 || $round == 2} {
    break
  }
  incr round
}

