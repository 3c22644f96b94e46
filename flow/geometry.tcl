set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# snap down to pitch*k + offset
proc snap {value pitch {offset 0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro $name has no LEF"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc macros_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# core outline
set core [$::block getCoreArea]
set ::core_left [microns [$core xMin]]
set ::core_bottom [microns [$core yMin]]
set ::core_right [microns [$core xMax]]
set ::core_top [microns [$core yMax]]

lassign [master_size fakeram_256x128] ::table_width ::table_height
lassign [master_size fakeram7_64x256] ::context_width ::context_height
lassign [master_size fakeram7_256x32] ::history_width ::history_height

# Macro corners sit on the 48 nm grid of M4 and M5, so the macros' M4 pins
# land on routing tracks.
set ::macro_grid 0.048

# Stacked macros stand apart by 20 M4 tracks. The lowest read-data pin of a
# macro lies 48 nm above its bottom edge, so with the macros abutted the wire
# to it breaks the M4 spacing to the lower macro's obstruction. The rows in
# the gap fall inside the macro halo.
set ::macro_gap 0.96

# west part: two columns, each a spur table above a context macro, facing a
# shared channel with the SRAM access logic
set ::channel_width 22.0
set ::column_west [snap [expr {$::core_left + $::macro_grid - 1e-6}] $::macro_grid]
set ::column_east [snap [expr {$::column_west + $::context_width + $::channel_width}] $::macro_grid]
set ::table_bottom [snap [expr {$::core_top - $::table_height}] $::macro_grid]
set ::context_bottom [snap [expr {$::table_bottom - $::macro_gap - $::context_height}] $::macro_grid]
set ::columns_right [expr {$::column_east + $::context_width}]

# centre: the bin history macros in one column, facing the tracker lanes on
# their west, with the channelizer and the sample path east of them
set ::tracker_share 0.3
set ::history_left [snap [expr {$::columns_right + $::tracker_share * ($::core_right - $::columns_right)}] $::macro_grid]
set history_stack [expr {$::env(SPURS) * $::history_height + ($::env(SPURS) - 1) * $::macro_gap}]
set ::history_bottom [snap [expr {($::core_top + $::core_bottom - $history_stack) / 2}] $::macro_grid]

# clk enters on the north edge above the boundary between the channelizer and
# the sample path
set ::clock_x [expr {($::history_left + $::history_width + $::core_right) / 2}]

# west pins fill the edge below the macro columns
set ::west_pins_top [expr {$::context_bottom - 2.0}]
set ::west_pins_bottom [expr {$::core_bottom + 2.0}]
