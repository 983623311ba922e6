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

# Find the handle word and the engine's release term as ECO a's queries do
set handle_what "the handle word"
set release_what "the engine's release term of a handle word and output room"
proc handle_word {} {
  set release_ev_valid [eco_register u_release.ev_valid]
  return [eco_find_meeting [eco_pin_net $release_ev_valid D] {u_release.hw_valid u_release.hd_pend} \
    $::handle_what 6 9]
}
proc release_term {} {
  set release_ev_valid [eco_register u_release.ev_valid]
  return [eco_find_meeting [eco_pin_net $release_ev_valid D] \
    {u_release.hw_valid u_release.hd_pend u_output.* u_pipe.s4*} $::release_what 10 9]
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
    # whose copies the query accepts. Its driver's inputs also lead away
    # from the group, so no net ahead of the two copies reaches exactly the
    # group, and the query stops there; the split itself is found in the
    # case cloned_ahead.
    set fields {COUNT bits 12 to 17}
    lassign [eco_find_select u_pipe.ev_data {76-81} $fields] select loads
    set driver [eco_driver_inst $select]
    set copy [copy_cell $driver eco_bad_copy]
    set moved [move_half $loads [eco_pin_net $copy Y]]
    puts "bad: select [$select getName] of $fields, $moved of its loads moved to eco_bad_copy, a copy of [$driver getName]"
    expect fail "eco: FAIL, no net selects $fields of u_pipe.ev_data (bits 76-81)"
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
    # Split the engine's release term over two copies of its driver. A term
    # with one load keeps it, and the copy then stands beside its driver on
    # the same inputs, which the query must also refuse.
    set term [release_term]
    set driver [eco_driver_inst $term]
    set copy [copy_cell $driver eco_bad_copy]
    set moved [move_half [eco_loads $term] [eco_pin_net $copy Y]]
    puts "bad: release term [$term getName], $moved of its loads moved to eco_bad_copy, a copy of [$driver getName]"
    expect fail "eco: FAIL, $release_what is split"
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
  handle_word_lost {
    # Give the gate of the handle word the input from hw_valid on the pins
    # that come from hd_pend, so that no net ahead of the engine's event
    # joins both
    set word [handle_word]
    set gate [eco_driver_inst $word]
    set hw_net NULL
    set hd_pins {}
    foreach pin [$gate getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      if {[eco_comes_from_all [$pin getNet] u_release.hw_valid 6]} {
        set hw_net [$pin getNet]
      } elseif {[eco_comes_from_all [$pin getNet] u_release.hd_pend 6]} {
        lappend hd_pins $pin
      }
    }
    if {$hw_net eq "NULL" || ![llength $hd_pins]} {
      eco_fail "the gate of the handle word [$word getName] takes no hw_ok and hd_ok on pins of their own"
    }
    foreach pin $hd_pins {
      $pin disconnect
      $pin connect $hw_net
    }
    puts "bad: [llength $hd_pins] pins of [$gate getName], the gate of the handle word [$word getName], take hw_ok"
    expect fail "is $handle_what, where u_release.hw_valid and u_release.hd_pend meet"
  }
  handle_word_shared {
    # Give the handle word a load that reads output room alone, beside the
    # gates of the walked bit
    set word [handle_word]
    set term [release_term]
    set room NULL
    foreach sense {1 0} {
      foreach literal [eco_and_literals $term 0 {} $sense] {
        set net [lindex $literal 0]
        if {[eco_comes_from_all $net {u_output.*} 6] && ![eco_comes_from_all $net u_release.hw_valid 9]} {
          set room $net
        }
      }
    }
    if {$room eq "NULL"} {
      eco_fail "no literal of the release term [$term getName] reads output room alone"
    }
    set gate [add_cell AND2x2_ASAP7_75t_R eco_bad_shared [eco_driver_inst $word]]
    [eco_pin $gate A] connect $word
    [eco_pin $gate B] connect $room
    puts "bad: the handle word [$word getName] and output room [$room getName] feed eco_bad_shared"
    expect fail "eco: FAIL, the handle word [$word getName] also feeds eco_bad_shared, which reads no bit of the walked word"
  }
  branch_merged {
    # Merge the park branch and the hold override into one AND2 that takes
    # both of their pins at the park term's gate, at the AND gate behind it
    # that the park's next-cycle copy shares, or at a NOR of one load behind
    # that gate
    set park_term [eco_pin_net [eco_register u_pipe.park_valid] D]
    set gates [list [eco_driver_inst $park_term]]
    set branch_pin NULL
    set hold_pin NULL
    for {set index 0} {$index < [llength $gates] && $branch_pin eq "NULL"} {incr index} {
      set gate [lindex $gates $index]
      set hold_pin NULL
      foreach pin [$gate getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set sources [eco_source_registers $net 4]
        if {$index == 0 && [eco_comes_from_all $net {u_reset_sync.*} 10]} continue
        if {[eco_comes_from_all $net u_pipe.t_valid 12]} {
          set hold_pin $pin
          set driver [eco_driver_inst $net]
          if {$driver ne "NULL" && ![eco_is_flop $driver]
              && ([regexp {^AND\d} [[$driver getMaster] getName]]
                  || ([regexp {^NOR\d} [[$driver getMaster] getName]] && [llength [eco_loads $net]] == 1))} {
            lappend gates $driver
          }
        } elseif {[llength $sources] == 1 && [lindex $sources 0] eq {u_pipe.s6[109]}} {
          continue
        } else {
          set branch_pin $pin
        }
      }
      if {$hold_pin eq "NULL"} {
        set branch_pin NULL
      }
    }
    if {$branch_pin eq "NULL" || $hold_pin eq "NULL"} {
      eco_fail "the gate of the park term [$park_term getName] takes no branch and hold override on pins of their own"
    }
    set merged [add_cell AND2x2_ASAP7_75t_R eco_bad_merged $gate]
    [eco_pin $merged A] connect [$branch_pin getNet]
    [eco_pin $merged B] connect [$hold_pin getNet]
    foreach pin [list $branch_pin $hold_pin] {
      $pin disconnect
      $pin connect [eco_pin_net $merged Y]
    }
    puts "bad: the park branch and the hold override of [$gate getName] merged in eco_bad_merged"
    expect fail "eco: FAIL, no true literal of the park term [$park_term getName] is free of the reset and of u_pipe.t_valid"
  }
  select_leak {
    # Give the select of COUNT bits 12 to 17 a load beside its group that
    # reaches bit 82 of the event
    set fields {COUNT bits 12 to 17}
    set select [lindex [eco_find_select u_pipe.ev_data {76-81} $fields] 0]
    set flop [eco_register {u_pipe.ev_data[82]}]
    set gate [add_cell AND2x2_ASAP7_75t_R eco_bad_leak $flop]
    [eco_pin $gate A] connect $select
    [eco_pin $gate B] connect [eco_pin_net $flop D]
    set pin [eco_pin $flop D]
    $pin disconnect
    $pin connect [eco_pin_net $gate Y]
    puts "bad: select [$select getName] of $fields reaches u_pipe.ev_data\[82\] through eco_bad_leak"
    expect fail "eco: FAIL, no net selects $fields of u_pipe.ev_data"
  }
  reset_lost {
    # Give the AND2 of the reset and the valid bit ahead of the park term the
    # valid bit on both pins, so that the park term loses its reset. The
    # reset can reach that AND2 through a chain of buffers and inverters, so
    # a pin counts as the reset's within ten levels, as in ECO a's query.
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
        if {[eco_comes_from_all [$pin getNet] {u_reset_sync.*} 10]} {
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
    if {![llength $changed]} {
      eco_fail "no AND2 within four levels ahead of the park term [$park_term getName] takes the reset on one pin"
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
