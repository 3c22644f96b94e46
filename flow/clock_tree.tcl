# The tree is routed from M4 up, so it is built with M5's resistance rather
# than the platform's blend, which is about 2.7 times higher.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers that feed them. Their clock pins are taken off clk
# here and hung on the register tree in the post-tree step.
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts "[[$iterm getInst] getName] taken off clk"
    $iterm disconnect
  }
}
