# Bad copy of a routed database

# Stop with a reason
proc fail {text} {
  puts "FAIL: $text"
  puts "revb_bad_db: abandoned"
  exit 1
}

# Check the settings and the input
foreach name {BAD_ODB BAD_EDIT BAD_REGISTER BAD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set edit $::env(BAD_EDIT)
set register $::env(BAD_REGISTER)
set out $::env(BAD_OUT)
if {![file readable $::env(BAD_ODB)]} {
  fail "missing input $::env(BAD_ODB)"
}

# Read the database
read_db $::env(BAD_ODB)
set block [ord::get_db_block]
puts "revb_bad_db: [$block getName] from $::env(BAD_ODB), edit $edit of $register"

# Find exactly one flip-flop of the register, its name without the escapes
# of the bit index and up to the suffix that synthesis appends
set found {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[string first "$register\$" $plain] == 0 && [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  fail "[llength $found] flip-flops of register $register in $::env(BAD_ODB), 1 expected"
}
set flop [lindex $found 0]
puts "revb_bad_db: found [$flop getName] ([[$flop getMaster] getName])"

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Apply the edit
switch $edit {
  drop {
    # Remove the flip-flop
    odb::dbInst_destroy $flop
    puts "revb_bad_db: removed the flip-flop"
  }
  clock_buffer {
    # Feed its clock pin through an added buffer
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
      fail "no master BUFx2_ASAP7_75t_R"
    }
    set clock_pin [pin_of $flop CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
      fail "[$flop getName] has no clock net"
    }
    set buffer [odb::dbInst_create $block $master stray_clock_buffer]
    set branch [odb::dbNet_create $block stray_clock]
    $branch setSigType CLOCK
    # Place the buffer on the flip-flop's own spot, since only the netlist
    # of the clock matters to the check, not a legal placement
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [pin_of $buffer A] connect $leaf
    [pin_of $buffer Y] connect $branch
    $clock_pin connect $branch
    puts "revb_bad_db: [$flop getName] now takes [$leaf getName] through stray_clock_buffer"
  }
  open_pin {
    # Take one pin off its net
    if {![info exists ::env(BAD_PIN)] || $::env(BAD_PIN) eq ""} {
      fail "BAD_PIN is not set"
    }
    set pin [pin_of $flop $::env(BAD_PIN)]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "[$flop getName] pin $::env(BAD_PIN) is on no net already"
    }
    $pin disconnect
    puts "revb_bad_db: took pin $::env(BAD_PIN) off [$net getName]"
  }
  default {
    fail "unknown edit $edit"
  }
}

# Write the database, DEF and netlist
file mkdir [file dirname $out]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
puts "revb_bad_db: wrote $out.odb, .def and .v"
