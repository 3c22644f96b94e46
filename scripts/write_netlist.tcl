if {![info exists ::env(FINAL_DB)] || ![file exists $::env(FINAL_DB)]} {
  error "no database at [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : {FINAL_DB (unset)}}]"
}
read_db $::env(FINAL_DB)

# taps, fillers and decaps have no signal pins and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
