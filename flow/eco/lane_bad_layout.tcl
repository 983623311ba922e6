# Bad copies of the routed lane for ECO a's queries

source $::env(PDCP_ROOT)/flow/eco/eco_procs.tcl
set case $::env(BAD_CASE)
set out $::env(BAD_DIR)
file mkdir $out
eco_open $::env(ECO_SOURCE_ODB)

set count_fields {COUNT bits 0 to 11}
set count_ranges {64-75}
set head_fields {handle bits 0 to 4 and 16 to 31}
set head_ranges {0-4 16-31}

# Move every second load of a list to another net
proc move_half {loads target} {
  set moved 0
  set index 0
  foreach iterm $loads {
    if {$index % 2} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    incr index
  }
  return $moved
}

# Add a cell beside another, with a new net on its output
proc add_cell {master_name name beside} {
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::eco_block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set ::eco_new $name $inst
  return $inst
}

# Copy a cell onto the same input nets
proc copy_cell {inst name} {
  set copy [add_cell [[$inst getMaster] getName] $name $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  return $copy
}

# Write what the query must do with the copy: pass and print a line, or
# stop with a message
proc expect {outcome text} {
  set handle [open $::out/expect.txt w]
  puts $handle $outcome
  puts $handle $text
  close $handle
}

switch $case {
  renamed {
    # Rename the select of the bearer, handle bits 5 to 15 and COUNT bits 18 to 31
    set fields {bearer, handle bits 5 to 15, COUNT bits 18 to 31}
    set select [lindex [eco_find_select u_pipe.ev_data {110-118 5-15 82-95} $fields] 0]
    set old_name [$select getName]
    $select rename eco_bad_renamed
    puts "bad: select $old_name of $fields renamed eco_bad_renamed"
    expect pass "eco: select eco_bad_renamed of $fields reaches 34 bits"
  }
  buffered {
    # Put half the loads of a select behind a buffer
    lassign [eco_find_select u_pipe.ev_data $count_ranges $count_fields] select loads
    set buffer [add_cell BUFx2_ASAP7_75t_R eco_bad_buffer [eco_driver_inst $select]]
    set moved [move_half $loads [eco_pin_net $buffer Y]]
    [eco_pin $buffer A] connect $select
    puts "bad: select [$select getName] of $count_fields, $moved of its loads moved behind eco_bad_buffer"
    expect pass "eco: select [$select getName] of $count_fields reaches 12 bits"
  }
  cloned {
    # Split a select over two copies of its driver. The select of COUNT bits
    # 12 to 17 is taken, since that of bits 0 to 11 comes from a buffer,
    # whose copies the query accepts. Each field gate of bits 77 to 81 takes
    # the select twice, so the old driver still reaches every bit.
    set fields {COUNT bits 12 to 17}
    lassign [eco_find_select u_pipe.ev_data {76-81} $fields] select loads
    set driver [eco_driver_inst $select]
    set copy [copy_cell $driver eco_bad_copy]
    set moved [move_half $loads [eco_pin_net $copy Y]]
    puts "bad: select [$select getName] of $fields, $moved of its loads moved to eco_bad_copy, a copy of [$driver getName]"
    expect fail "eco: FAIL, the select of $fields of u_pipe.ev_data (bits 76-81) is split"
  }
  cloned_ahead {
    # Split a select whose driver has an input of its own, so that this
    # input alone still reaches the group
    lassign [eco_find_select u_pipe.ev_data $head_ranges $head_fields u_pipe.s6] select loads
    set driver [eco_driver_inst $select]
    set copy [copy_cell $driver eco_bad_copy]
    set moved [move_half $loads [eco_pin_net $copy Y]]
    puts "bad: select [$select getName] of $head_fields, $moved of its loads moved to eco_bad_copy, a copy of [$driver getName]"
    expect fail "eco: FAIL, the select of $head_fields of u_pipe.ev_data (bits 0-4, 16-31) is split"
  }
  doubled {
    # Give the COUNT bits 0 to 11 a second net that reaches exactly them, on
    # an input of each field gate other than the select's, where the field
    # gates are the loads of the select and of its buffers
    set select [lindex [eco_find_select u_pipe.ev_data $count_ranges $count_fields] 0]
    set driver [eco_driver_inst $select]
    set rival [add_cell BUFx2_ASAP7_75t_R eco_bad_rival $driver]
    [eco_pin $rival A] connect [lindex [eco_inputs $driver] 0]
    set rival_net [eco_pin_net $rival Y]
    set family [lmap net [eco_buffered_family $select 0] {$net getName}]
    set moved 0
    foreach member [eco_buffered_family $select 0] {
      foreach iterm [eco_loads $member] {
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] ni $family} {
            $pin disconnect
            $pin connect $rival_net
            incr moved
            break
          }
        }
      }
    }
    puts "bad: eco_bad_rival_net takes one other input of the $moved field gates on select [$select getName] of $count_fields"
    expect fail "eco: FAIL, 2 nets select $count_fields of u_pipe.ev_data"
  }
  handle_split {
    # Split the engine's handle term over two copies of its driver
    set release_ev_valid [eco_register u_release.ev_valid]
    set what "the engine's term for a handle word and output room"
    set term [eco_find_meeting [eco_pin_net $release_ev_valid D] {u_release.hw_valid u_output.*} $what]
    set driver [eco_driver_inst $term]
    set copy [copy_cell $driver eco_bad_copy]
    set moved [move_half [eco_loads $term] [eco_pin_net $copy Y]]
    puts "bad: handle term [$term getName], $moved of its loads moved to eco_bad_copy, a copy of [$driver getName]"
    expect fail "eco: FAIL, $what is split"
  }
  inverted {
    # Put half the loads of the select of COUNT bits 12 to 17 behind an
    # inverter, so that it reaches its bits in both polarities
    set fields {COUNT bits 12 to 17}
    lassign [eco_find_select u_pipe.ev_data {76-81} $fields] select loads
    set inverter [add_cell INVx2_ASAP7_75t_R eco_bad_inverter [eco_driver_inst $select]]
    set moved [move_half $loads [eco_pin_net $inverter Y]]
    [eco_pin $inverter A] connect $select
    puts "bad: select [$select getName] of $fields, $moved of its loads moved behind eco_bad_inverter"
    expect fail "eco: FAIL, the select of $fields [$select getName] reaches its flip-flops both inverted and not"
  }
  no_handle_lost {
    # Give the gate that ANDs NOT hw_ok and NOT hd_ok its hw_ok on the pin
    # of hd_ok, so that no net beside the handle term is that term
    set release_ev_valid [eco_register u_release.ev_valid]
    set term [eco_find_meeting [eco_pin_net $release_ev_valid D] {u_release.hw_valid u_output.*} \
      "the engine's term for a handle word and output room"]
    set driver [eco_driver_inst $term]
    set families {}
    foreach register {u_release.hw_valid u_release.hd_pend} {
      foreach input [eco_inputs $driver] {
        if {[eco_comes_from_all $input [list $register] 6]} {
          lappend families [lmap net [eco_buffered_family $input] {$net getName}]
        }
      }
    }
    lassign $families hw_family hd_family
    set changed {}
    foreach name $hw_family {
      foreach iterm [eco_loads [eco_net $name]] {
        set gate [$iterm getInst]
        if {$gate eq $driver} continue
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] in $hd_family} {
            $pin disconnect
            $pin connect [eco_net $name]
            lappend changed [$gate getName]
          }
        }
      }
    }
    puts "bad: hw_ok takes the pin of hd_ok at [join $changed {, }]"
    expect fail "eco: FAIL, no net beside [$driver getName] ANDs NOT hw_ok and NOT hd_ok"
  }
  reset_lost {
    # Give the AND2 of the reset and the valid bit ahead of the park term the
    # valid bit on both pins, so that the park term loses its reset
    set park_term [eco_pin_net [eco_register u_pipe.park_valid] D]
    set cone [lmap net [eco_fanin_nets [list $park_term] 4] {$net getName}]
    set changed {}
    foreach name $cone {
      set gate [eco_driver_inst [eco_net $name]]
      if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]]} continue
      set resets {}
      set others {}
      foreach pin [$gate getITerms] {
        if {![$pin isInputSignal]} continue
        if {[eco_comes_from_all [$pin getNet] {u_reset_sync.*} 3]} {
          lappend resets $pin
        } else {
          lappend others [$pin getNet]
        }
      }
      if {[llength $resets] == 1 && [llength $others] == 1} {
        set pin [lindex $resets 0]
        $pin disconnect
        $pin connect [lindex $others 0]
        lappend changed [$gate getName]
      }
    }
    puts "bad: the reset pin of [join $changed {, }] takes the other input"
    expect fail "eco: FAIL, 0 true literals of the park term [$park_term getName] come from the reset synchronizer, not one"
  }
  default {
    eco_fail "no bad case $case"
  }
}

# Legalize the added cells, so that the copy also takes the whole ECO
eco_legalize
write_db $out/pdcp_lane.odb
puts "bad: $out/pdcp_lane.odb written"
