# Clock tree set-up

# Price clock wires on M5, where the tree runs, rather than at the
# platform's average, which is near M2's resistance
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net before the tree is built.
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers; cts_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
