# Plants one fault of each kind that check_floorplan.tcl must report:
# a spur table turned with its pins away from the channel, two sample pins
# swapped, a west pin moved to the north edge, and a flop cut out of its chain.
read_db $::env(FAULTS_IN)
set block [ord::get_db_block]

# macro orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# sample pin order
proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [list $bpin [lindex [$bpin getBoxes] 0]]
}
lassign [pin_box {smp_i_data[31]}] first_pin first_box
lassign [pin_box {smp_o_data[31]}] second_pin second_box
set first [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin {*}$second
odb::dbBox_create $second_pin {*}$first

# pin side
lassign [pin_box s_axi_bvalid] pin box
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 60000 [expr {[$die yMax] - 192}] 60024 [$die yMax]

# scan chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(FAULTS_OUT)
