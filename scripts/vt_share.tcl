if {![info exists ::env(FINAL_DB)] || ![file exists $::env(FINAL_DB)]} {
  error "no database at [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : {FINAL_DB (unset)}}]"
}
read_db $::env(FINAL_DB)

# The specification allows SLVT in at most 32% of the cells, for the leakage
# budget. Taps, fillers and decaps are counted apart, and the share is judged
# on the cells that carry logic.
set limit 32.0
set counts {all 0 all_slvt 0 logic 0 logic_slvt 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set library [[$master getLib] getName]
  set slvt [string match *_SL_* $library]
  if {$slvt != [string match *_SL [$master getName]]} {
    error "[$master getName] comes from $library"
  }
  if {!$slvt && ![string match *_L_* $library]} {
    error "[$master getName] comes from $library, neither LVT nor SLVT"
  }
  dict incr counts all
  dict incr counts all_slvt $slvt
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    dict incr counts logic
    dict incr counts logic_slvt $slvt
  }
}
dict with counts {
  if {$logic == 0} {
    error "no logic cells in $::env(FINAL_DB)"
  }
  set share [expr {100.0 * $logic_slvt / $logic}]
  set share_all [expr {100.0 * $all_slvt / $all}]
  puts [format "%s slvt_share: %.1f%% of %d logic cells (%d SLVT), at most %.0f%%; %.1f%% of all %d cells with taps, fillers and decaps" \
    [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $logic $logic_slvt $limit $share_all $all]
}
if {$share > $limit} {
  exit 1
}
