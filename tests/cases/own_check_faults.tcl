# Plants one fault for each of the project's own layout checks: a tracker
# register with twenty more loads, a clone with its SE cut, a flop cut out of
# the middle of chain 2, half the logic cells swapped to SLVT, and the D input
# of the smp_o_valid register cut.
read_db $::env(FAULTS_IN)
set block [ord::get_db_block]

proc first_register {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no register matches $pattern"
}

# fanout
set register [first_register {^u_tracker\.running}]
set output [[$register findITerm QN] getNet]
set gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set index 0} {$index < 20} {incr index} {
  set load [odb::dbInst_create $block $gate fault_load_$index]
  [$load findITerm A] connect $output
  $load setLocation {*}[$register getLocation]
  $load setPlacementStatus PLACED
}

# clone scan enable
[[first_register {_clone\d+$}] findITerm SE] disconnect

# scan chain
set listing [open $::env(CHAINS_FILE)]
set members [lmap line [split [read $listing] "\n"] {expr {[regexp {^2\s+(\S+)$} $line -> name] ? $name : [continue]}}]
close $listing
[[$block findInst [lindex $members [expr {[llength $members] / 2}]]] findITerm SI] disconnect

# threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> cell] && [[$inst getMaster] getType] eq "CORE" && [incr seen] % 2} {
    set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"

# output reset
[[first_register {^u_sample_path\.smp_o_valid}] findITerm D] disconnect

write_db $::env(FAULTS_OUT)
