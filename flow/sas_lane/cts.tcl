# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, which clocked them apart from their registers. Their
# clock pins leave the clock net here and join the nearest leaf of the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"
