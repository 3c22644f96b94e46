# the loads of a net, through buffers and inverters, each with its polarity;
# the buffer in front of an output port counts as the port's load
proc leaves {net polarity} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $polarity port]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set onward [output_net $inst]
    if {[is_repeater $master] && $onward ne "NULL" && ![llength [$onward getBTerms]]} {
      lappend found {*}[leaves $onward [expr {$polarity ^ [is_inverter $master]}]]
    } else {
      lappend found [list $iterm $polarity pin]
    }
  }
  return $found
}

proc leaf_location {leaf} {
  lassign $leaf object polarity kind
  if {$kind eq "port"} {
    lassign [$object getFirstPinLocation] ok x y
    return [list [microns $x] [microns $y]]
  }
  return [location [$object getInst]]
}

# split loads in halves across the longer side until each group is small enough
proc split_by_place {rows limit} {
  if {[llength $rows] <= $limit} {
    return [list $rows]
  }
  set xs [lmap row $rows {lindex $row 1}]
  set ys [lmap row $rows {lindex $row 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $rows]
  set groups [expr {([llength $rows] + $limit - 1) / $limit}]
  set cut [expr {($groups / 2) * [llength $rows] / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_place [lrange $sorted $cut end] $limit]]
}

proc remove_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set onward [output_net $inst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]] && $onward ne "NULL" && ![llength [$onward getBTerms]]} {
      odb::dbInst_destroy $inst
      remove_tree $onward
      odb::dbNet_destroy $onward
    }
  }
}

proc centre {rows} {
  set count [llength $rows]
  set x [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / $count}]
  return [list [expr {round($x * $::units)}] [expr {round($y * $::units)}]]
}

# Copies of a register share its D net, which the repair after placement would
# otherwise buffer as one chain running past every copy. Where more than six D
# pins share it, they are driven through a tree of buffers instead, each placed
# at the centre of the pins that it drives.
proc drive_by_tree {net pins name} {
  set buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set rows [lmap pin $pins {list $pin {*}[location [$pin getInst]]}]
  foreach pin $pins {
    $pin disconnect
  }

  set level 0
  while {[llength $rows] > 6} {
    set next {}
    set index 0
    foreach group [split_by_place $rows 6] {
      set inst [odb::dbInst_create $::block $buffer "${name}_tree${level}_$index"]
      set output [odb::dbNet_create $::block "${name}_tree${level}_${index}_net"]
      [$inst findITerm Y] connect $output
      foreach row $group {
        [lindex $row 0] connect $output
      }
      lassign [centre $group] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] [microns $x] [microns $y]]
      incr index
    }
    set rows $next
    incr level
  }

  foreach row $rows {
    [lindex $row 0] connect $net
  }
}

# Registers of the listed modules that drive more than the limit, counted
# through buffers and inverters, get one copy for each group of nearby loads.
# A copy shares D, CLK and SE with its original, so it keeps the reset that
# lies in the D logic and joins a chain at stitching. Each group leaves one
# load free for the scan input of the next flop in the chain.
proc clone_registers {modules limit} {
  set limit [expr {$limit - 1}]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set cloned 0
  set copies 0
  set trees 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    set module [lindex [split [$inst getName] .] 0]
    if {$module ni $modules} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [leaves $output 0]
    if {[llength $loads] <= $limit} {
      continue
    }
    # ports stay on the original net, which the timer needs to keep
    set loads [lmap leaf $loads {expr {[lindex $leaf 2] eq "pin" ? $leaf : [continue]}}]
    set rows [lmap leaf $loads {list $leaf {*}[leaf_location $leaf]}]
    set groups [split_by_place $rows $limit]

    remove_tree $output
    foreach leaf $loads {
      set object [lindex $leaf 0]
      if {[$object getNet] ne "NULL"} {
        $object disconnect
      }
    }

    set index 0
    set inputs {}
    foreach group $groups {
      if {$index == 0} {
        set driver $inst
        set net $output
      } else {
        set driver [odb::dbInst_create $::block $master "[$inst getName]_clone$index"]
        foreach term {D CLK SE} {
          [$driver findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        set net [odb::dbNet_create $::block "[$inst getName]_clone${index}_qn"]
        [$driver findITerm QN] connect $net
        $driver setLocation {*}[centre $group]
        $driver setPlacementStatus PLACED
        incr copies
      }
      lappend inputs [$driver findITerm D]
      set inverted {}
      foreach row $group {
        lassign [lindex $row 0] object polarity
        if {$polarity} {
          lappend inverted $row
        } else {
          $object connect $net
        }
      }
      if {[llength $inverted]} {
        set flip [odb::dbInst_create $::block $inverter "[$inst getName]_load${index}_inv"]
        [$flip findITerm A] connect $net
        set flipped [odb::dbNet_create $::block "[$inst getName]_load${index}_n"]
        [$flip findITerm Y] connect $flipped
        $flip setLocation {*}[centre $inverted]
        $flip setPlacementStatus PLACED
        foreach row $inverted {
          [lindex $row 0 0] connect $flipped
        }
      }
      incr index
    }
    incr cloned

    if {[llength $inputs] > 6} {
      drive_by_tree [[$inst findITerm D] getNet] $inputs "[$inst getName]_d"
      incr trees
    }
  }
  utl::info FLW 903 "$cloned registers over $limit loads besides scan, $copies copies added, $trees D trees"
}
