read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out $::env(MAPS_DIR)
file mkdir $out

write_def $out/placed.def

# Estimated routing demand (RUDY): each net spreads its half-perimeter
# wire evenly over its pin box, in bins of 2 um, against the M2 to M7
# tracks that a bin holds.
set bin [expr {2.0 * $units}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / $bin))}]
set rows [expr {int(ceil([$die dy] / $bin))}]
set demand [lrepeat [expr {$columns * $rows}] 0.0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set c0 [expr {int($x0 / $bin)}]
  set c1 [expr {min($columns - 1, int($x1 / $bin))}]
  set r0 [expr {int($y0 / $bin)}]
  set r1 [expr {min($rows - 1, int($y1 / $bin))}]
  set share [expr {(double($x1 - $x0) + ($y1 - $y0) + $bin) / $units / (($c1 - $c0 + 1) * ($r1 - $r0 + 1))}]
  for {set r $r0} {$r <= $r1} {incr r} {
    for {set c $c0} {$c <= $c1} {incr c} {
      set index [expr {$r * $columns + $c}]
      lset demand $index [expr {[lindex $demand $index] + $share}]
    }
  }
}

# track supply of one bin on M2 to M7, less the M1 to M4 that macros block
set tech [[ord::get_db] getTech]
set supply 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
  set supply [expr {$supply + 2.0 / [ord::dbu_to_microns [[$tech findLayer $name] getPitch]]}]
}
set lower 0.0
foreach name {M2 M3 M4} {
  set lower [expr {$lower + 2.0 / [ord::dbu_to_microns [[$tech findLayer $name] getPitch]]}]
}

set map [open $out/rudy.csv w]
puts $map "columns,rows,bin_um,supply_tracks"
puts $map "$columns,$rows,2.0,$supply"
for {set r 0} {$r < $rows} {incr r} {
  puts $map [join [lmap c [lrepeat $columns 0] {lindex $demand [expr {$r * $columns + [incr column] - 1}]}] ,]
  unset column
}
close $map

set macros [open $out/macros.csv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros [join [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] ,]
  }
}
close $macros
puts "supply $supply tracks per bin, $lower of them on M2 to M4"
