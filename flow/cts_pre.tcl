# Clock tree set-up

# Price clock wires on M5, where the tree runs, rather than at the
# platform's average, which is near M2's resistance
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net before the tree is built.
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers; cts_repair.tcl hangs them on the register tree.
# Where CTS_SRAM_SINKS is 1, the SRAM clock pins stay on the net, and the
# builder balances them with the registers. In the lane, twelve SRAM buffers
# hung on one net of the built tree had clocked the 920 registers below it
# 30 ps after the rest.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set srams_on_tree [expr {[info exists ::env(CTS_SRAM_SINKS)] && $::env(CTS_SRAM_SINKS) == 1}]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && !($srams_on_tree && [string match fake* [$master getName]])} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] macro clock pins taken off [$clock_net getName]"

# Size the clock gates up to CTS_CLOCK_GATE_CELL where it is set. The gated
# branches set the depth of the whole tree, since the builder balances the
# rest against them. In the lane, ICGx3 gates shortened the gate and its
# branch by 11 ps, and the registers came 18 ps earlier.
if {[info exists ::env(CTS_CLOCK_GATE_CELL)] && $::env(CTS_CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "cts: no cell $::env(CTS_CLOCK_GATE_CELL) for the clock gates"
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "cts: $gates clock gates sized up to [$gate_master getName]"
}
