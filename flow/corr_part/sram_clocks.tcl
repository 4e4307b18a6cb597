# The SRAM clock pins are taken off clk while the tree is built and hung on a leaf of the register
# tree afterwards (cts.tcl). Left on clk, the tree builder gives them a macro tree of their own,
# which clocks them apart from the registers that feed and capture them.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PART_SRAM)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clocks $pin
  $pin disconnect
}
puts "sram clocks: [llength $::sram_clocks] pins taken off the clock net"
