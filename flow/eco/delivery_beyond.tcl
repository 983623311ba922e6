# ECO b: beyond-window count and flag in delivery

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PDCP_ROOT)/flow/eco/eco_procs.tcl
set out $::env(ECO_DIR)
file mkdir $out
eco_open $::env(ECO_SOURCE_ODB)

# Find the registers of the merge, the configuration port and its queue
set last_first [eco_register {u_exception.last[0]}]
set last_third [eco_register {u_exception.last[2]}]
set read_turn [eco_register u_exception.read_turn]
set out_valid [eco_register u_config.out_valid]
set busy [eco_register u_config.busy]
set count_low [eco_register {u_config.u_fifo.count[0]}]
set count_high [eco_register {u_config.u_fifo.count[1]}]
set ram [eco_inst {u_exception.u_ram.u_macro} fakeram_256x128]
proc bits {prefix numbers} {
  set result [dict create]
  foreach number $numbers {
    dict set result $number [eco_register "$prefix\[$number\]"]
  }
  return $result
}
set response [bits u_config.out_data {0 1 2 3 4 5 6 7 8 9 96 97 98 99 100 101 102 103 104 105 106 107 120 121 122 123 124 125 126 127}]
set head [bits {u_config.u_fifo.entry[0]} {8 96 97 98 99 100 101 102 103 104 105 106 107 120 121 122 123 124 125 126 127}]
proc qn {registers number} {
  return [eco_pin_net [dict get $registers $number] QN]
}

# Check that the new flip-flops join the chain between last[0] and last[2]
set chain_from [eco_pin_net $last_first QN]
if {[[eco_pin $last_third SI] getNet] ne $chain_from} {
  eco_fail "u_exception.last[0] and last[2] are not neighbours on a scan chain"
}
set scan_enable [eco_pin_net $last_third SE]
set leaf_low [eco_pin_net $last_third CLK]
set leaf_high [eco_pin_net $last_first CLK]
puts "eco: chain from [$chain_from getName], scan enable [$scan_enable getName],\
  leaves [$leaf_low getName] and [$leaf_high getName]"

# Take the synchronous reset as the partition's reset synchronizer gives it
set reset_n [eco_net {u_reset_sync.rst_n_out}]
if {![eco_comes_from $reset_n u_reset_sync.* 2]} {
  eco_fail "u_reset_sync.rst_n_out does not come from the reset synchronizer"
}

# Find the merge's loads on a bit of the port register. The merge reads the
# bit from its QN, through buffers and inverters, and the register's own hold
# mux reads the same nets. Each load comes with 1 where it reads the bit in
# true polarity.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc merge_loads {register} {
  set d_net [eco_pin_net $register D]
  set found {}
  set frontier [list [eco_pin_net $register QN] 0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net inverted]
    foreach iterm [eco_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out [output_of $inst]
      if {$out eq "NULL"} {
        eco_fail "[$inst getName] on the QN of [$register getName] drives nothing"
      }
      if {[string match INV* $master] || [string match BUF* $master]} {
        lappend frontier $out [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
        continue
      }
      # Keep the hold mux, whose output is the register's D or feeds it
      set feedback [expr {$out eq $d_net}]
      foreach load [eco_loads $out] {
        if {[[$load getInst] getName] eq [$register getName] || [output_of [$load getInst]] eq $d_net} {
          set feedback 1
        }
      }
      if {!$feedback} {
        lappend found $iterm $inverted
      }
    }
  }
  return $found
}

# Find config_take, the merge's grant of the configuration word, as the
# root of the buffers and inverters that select the word in the merge's
# gates of bits 0 to 9. Synthesis merged it into the merge's logic, and one
# of the ten gates takes a copy of its own, so the root that most of the
# gates share is taken, and at least eight must share it.
proc root_of {net} {
  while 1 {
    set driver [[eco_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {![string match INV* $master] && ![string match BUF* $master]} {
      return $net
    }
    set net [eco_pin_net $driver A]
  }
}
set votes [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set roots {}
  foreach {iterm inverted} [merge_loads [dict get $response $bit]] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend roots [[root_of [$pin getNet]] getName]
      }
    }
  }
  foreach name [lsort -unique $roots] {
    dict incr votes $name
  }
}
set best {}
set most 0
dict for {name count} $votes {
  if {$count > $most} {
    set best $name
    set most $count
  }
}
if {$most < 8} {
  eco_fail "no select is shared by eight of the merge gates of bits 0 to 9"
}
set config_take [eco_net $best]
puts "eco: config_take [$config_take getName] from [[[eco_driver $config_take] getInst] getName],\
  in $most of the ten merge gates"

# Find the queue's pop term, head valid and not busy, as the inverter of the
# AND-OR of both count bits and the busy flag
set busy_true NULL
foreach iterm [eco_loads [eco_pin_net $busy QN]] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set busy_true [eco_pin_net [$iterm getInst] Y]
  }
}
set pop_term NULL
foreach iterm [eco_loads [eco_pin_net $count_low QN]] {
  set inst [$iterm getInst]
  set inputs [lmap pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    [$pin getNet] getName
  }]
  if {[lsort $inputs] ne [lsort [list [[eco_pin_net $count_low QN] getName] \
      [[eco_pin_net $count_high QN] getName] [$busy_true getName]]]} continue
  set empty_or_busy [eco_pin_net $inst Y]
  set inverters [eco_loads $empty_or_busy]
  if {[llength $inverters] == 1 && [string match INV* [[[[lindex $inverters 0] getInst] getMaster] getName]]} {
    set pop_term [eco_pin_net [[lindex $inverters 0] getInst] Y]
  }
}
if {$pop_term eq "NULL"} {
  eco_fail "no pop term of the configuration queue"
}
set pop_driver [[eco_driver $pop_term] getInst]
puts "eco: pop term [$pop_term getName] from [$pop_driver getName]"

eco_start_route

# Add a cell that drives a new net of its own name
proc gate {name master near pins} {
  set net [eco_new_net $name]
  dict set pins Y $net
  eco_cell $name $master $near $pins
  return $net
}

# Form out_free of the port, NOT out_valid OR config_take
set out_free [gate eco_revb_out_free OR2x2_ASAP7_75t_R [list $out_valid $pop_driver] \
  [dict create A [eco_pin_net $out_valid QN] B $config_take]]

# Decode the BEYOND_WINDOW response, header 8'h43 and register 0, on the
# port's output register, whose flip-flops give QN
set anchors_header [lmap number {120 121 122 123 124 125 126 127} {dict get $response $number}]
set anchors_register [lmap number {96 97 98 99 100 101 102 103 104 105 106 107} {dict get $response $number}]
set header_zero [gate eco_revb_response_zero AND5x1_ASAP7_75t_R $anchors_header \
  [dict create A [qn $response 127] B [qn $response 125] C [qn $response 124] D [qn $response 123] E [qn $response 122]]]
set header_one [gate eco_revb_response_one NOR3x1_ASAP7_75t_R $anchors_header \
  [dict create A [qn $response 126] B [qn $response 121] C [qn $response 120]]]
set register_zero {}
foreach quarter {0 1 2} {
  set first [expr {96 + 4 * $quarter}]
  lappend register_zero [gate eco_revb_response_register_$quarter AND4x1_ASAP7_75t_R \
    [lrange $anchors_register [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] \
    [dict create A [qn $response $first] B [qn $response [expr {$first + 1}]] \
      C [qn $response [expr {$first + 2}]] D [qn $response [expr {$first + 3}]]]]
}
set response_near [concat $anchors_header [list $last_first $last_third]]
set hit [gate eco_revb_response AND5x1_ASAP7_75t_R $response_near \
  [dict create A $header_zero B $header_one C [lindex $register_zero 0] D [lindex $register_zero 1] \
    E [lindex $register_zero 2]]]
# Drive the ten fill gates of the response from a strong inverter, since an
# INVx1 left 480 ps of slew at their inputs
set hit_n [gate eco_revb_response_n INVx4_ASAP7_75t_R $response_near [dict create A $hit]]

# Clear the count when the response is taken into the merge
set count_near [list $last_first $last_third $read_turn]
set read_n [gate eco_revb_read_n NAND2x1_ASAP7_75t_R $count_near \
  [dict create A $hit B $config_take]]
set keep [gate eco_revb_keep AND2x2_ASAP7_75t_R $count_near [dict create A $reset_n B $read_n]]

# Decode a beyond_window word, header 8'h31, on the merged RAM write data
set wd {}
foreach number {120 121 122 123 124 125 126 127} {
  dict set wd $number [eco_pin_net $ram "wd_in\[$number\]"]
}
set word_near [list $last_first $last_third $read_turn]
set word_zero_high [gate eco_revb_word_zero_high NOR3x1_ASAP7_75t_R $word_near \
  [dict create A [dict get $wd 127] B [dict get $wd 126] C [dict get $wd 123]]]
set word_zero_low [gate eco_revb_word_zero_low NOR2x1_ASAP7_75t_R $word_near \
  [dict create A [dict get $wd 122] B [dict get $wd 121]]]
set word_one [gate eco_revb_word_one AND3x1_ASAP7_75t_R $word_near \
  [dict create A [dict get $wd 125] B [dict get $wd 124] C [dict get $wd 120]]]
set word [gate eco_revb_word AND3x1_ASAP7_75t_R $word_near \
  [dict create A $word_zero_high B $word_zero_low C $word_one]]

# Add the count and the flag, each on its named clock leaf and into the
# scan chain between last[0] and last[2], count 0 to 7 and then the flag
set previous $chain_from
set flops {}
foreach bit {0 1 2 3 4 5 6 7 8} {
  if {$bit < 8} {
    set name "u_exception.beyond_count\\\[$bit\\\]\$_SDFFE_PP0P_"
  } else {
    set name "u_exception.beyond_seen\$_SDFFE_PP0P_"
  }
  set leaf [expr {$bit < 5 ? $leaf_low : $leaf_high}]
  set qn_net [eco_new_net "eco_revb_beyond_q_$bit"]
  set data [eco_new_net "eco_revb_beyond_d_$bit"]
  set flop [eco_cell $name SDFHx1_ASAP7_75t_R [list $last_first $last_third $read_turn] \
    [dict create CLK $leaf SE $scan_enable SI $previous D $data QN $qn_net]]
  lappend flops $flop
  set previous $qn_net
}
eco_reconnect [eco_pin $last_third SI] $previous
foreach leaf [list $leaf_low $leaf_high] {
  puts "eco: [$leaf getName] from [[[eco_driver $leaf] getInst] getName] has [llength [eco_loads $leaf]] sinks"
}

# Increment below 255, each bit toggling under the carry of the bits below.
# ones_n is high unless every bit below is one, read from the QN pins.
set count_q [lmap flop [lrange $flops 0 7] {eco_pin_net $flop QN}]
set ones_n [dict create 1 [lindex $count_q 0]]
for {set bit 2} {$bit <= 8} {incr bit} {
  dict set ones_n $bit [gate eco_revb_count_ones_$bit OR2x2_ASAP7_75t_R $count_near \
    [dict create A [dict get $ones_n [expr {$bit - 1}]] B [lindex $count_q [expr {$bit - 1}]]]]
}
set step_n [gate eco_revb_count_step_n NAND2x1_ASAP7_75t_R $count_near \
  [dict create A $word B [dict get $ones_n 8]]]
set carry [dict create 0 [gate eco_revb_count_carry_0 INVx1_ASAP7_75t_R $count_near [dict create A $step_n]]]
for {set bit 1} {$bit < 8} {incr bit} {
  dict set carry $bit [gate eco_revb_count_carry_$bit NOR2x1_ASAP7_75t_R $count_near \
    [dict create A $step_n B [dict get $ones_n $bit]]]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set next [gate eco_revb_count_next_$bit XNOR2x1_ASAP7_75t_R $count_near \
    [dict create A [lindex $count_q $bit] B [dict get $carry $bit]]]
  set d_net [eco_pin_net [lindex $flops $bit] D]
  set cell [eco_cell eco_revb_count_load_$bit AND2x2_ASAP7_75t_R $count_near \
    [dict create A $next B $keep Y $d_net]]
}

# Set the flag on a word, and clear it on the write taken from the queue.
# The write is a configuration write, header 8'h13, of register 0 with data
# bit 8 set, decoded on the queue's head entry.
set head_near [list $pop_driver]
set write_zero [gate eco_revb_write_zero AND5x1_ASAP7_75t_R $head_near \
  [dict create A [qn $head 127] B [qn $head 126] C [qn $head 125] D [qn $head 123] E [qn $head 122]]]
set write_one_high [gate eco_revb_write_one_high NOR2x1_ASAP7_75t_R $head_near \
  [dict create A [qn $head 124] B [qn $head 121]]]
set write_one_low [gate eco_revb_write_one_low NOR2x1_ASAP7_75t_R $head_near \
  [dict create A [qn $head 120] B [qn $head 8]]]
set write_register {}
foreach quarter {0 1 2} {
  set first [expr {96 + 4 * $quarter}]
  lappend write_register [gate eco_revb_write_register_$quarter AND4x1_ASAP7_75t_R \
    [list [dict get $head $first] [dict get $head [expr {$first + 3}]]] \
    [dict create A [qn $head $first] B [qn $head [expr {$first + 1}]] \
      C [qn $head [expr {$first + 2}]] D [qn $head [expr {$first + 3}]]]]
}
set write_register_zero [gate eco_revb_write_register AND3x1_ASAP7_75t_R $head_near \
  [dict create A [lindex $write_register 0] B [lindex $write_register 1] C [lindex $write_register 2]]]
set write [gate eco_revb_write AND4x1_ASAP7_75t_R $head_near \
  [dict create A $write_zero B $write_one_high C $write_one_low D $write_register_zero]]
set write_n [gate eco_revb_write_n INVx1_ASAP7_75t_R $head_near [dict create A $write]]

# Let the clearing write leave the queue only with the output register free
set pop_loads [eco_loads $pop_term]
set pop_gated [gate eco_revb_pop OA21x2_ASAP7_75t_R $head_near \
  [dict create A1 $write_n A2 $out_free B $pop_term]]
foreach iterm $pop_loads {
  eco_reconnect $iterm $pop_gated
}
set clear [gate eco_revb_clear AND3x1_ASAP7_75t_R $head_near \
  [dict create A $pop_term B $write C $out_free]]
set seen_flop [lindex $flops 8]
set seen_keep [gate eco_revb_seen_keep NOR2x1_ASAP7_75t_R $count_near \
  [dict create A [eco_pin_net $seen_flop QN] B $clear]]
eco_cell eco_revb_seen_load OA21x2_ASAP7_75t_R $count_near \
  [dict create A1 $word A2 $seen_keep B $reset_n Y [eco_pin_net $seen_flop D]]

# Fill the count, the flag and the revision bit into the response as it
# enters the merge. Only the merge's loads move to the filled bit, in the
# polarity that each reads, so the port register keeps its hold.
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set register [dict get $response $bit]
  set register_net [eco_pin_net $register QN]
  set loads [merge_loads $register]
  if {![llength $loads]} {
    eco_fail "no load of the merge on u_config.out_data\[$bit\]"
  }
  set filled [dict create]
  foreach {iterm inverted} $loads {
    if {![dict exists $filled $inverted]} {
      set near [list $register [$iterm getInst]]
      set name eco_revb_insert_${bit}_[expr {$inverted ? "true" : "inverted"}]
      if {$bit < 9} {
        set pins [dict create A1 $hit_n A2 [eco_pin_net [lindex $flops $bit] QN] B $register_net]
        set master [expr {$inverted ? "OAI21x1_ASAP7_75t_R" : "OA21x2_ASAP7_75t_R"}]
      } else {
        set pins [dict create A $hit_n B $register_net]
        set master [expr {$inverted ? "NAND2x1_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}]
      }
      dict set filled $inverted [gate $name $master $near $pins]
    }
    eco_reconnect $iterm [dict get $filled $inverted]
  }
}
puts "eco: [dict size $::eco_new] cells added by the edit"

# Record the new order of the whole chain, from its scan-in port to its
# scan-out port, following each link through any buffer or inverter
proc link_source {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]]
    }
    if {[eco_is_flop $driver]} {
      return [list flop $driver]
    }
    set net [eco_pin_net $driver A]
  }
}
set order {}
set flop [lindex $flops 0]
while 1 {
  set order [linsert $order 0 [eco_plain_name [$flop getName]]]
  lassign [link_source [eco_pin_net $flop SI]] kind source
  if {$kind eq "port"} {
    set chain_in $source
    break
  }
  set flop $source
}
proc link_sink {net} {
  foreach iterm [eco_loads $net] {
    if {[eco_is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [link_sink [eco_pin_net $inst Y]]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return [list none {}]
}
set flop [lindex $flops 0]
while 1 {
  lassign [link_sink [eco_pin_net $flop QN]] kind sink
  if {$kind eq "port"} {
    set chain_out $sink
    break
  }
  if {$kind eq "none"} {
    eco_fail "the chain through [$flop getName] ends on no port"
  }
  lappend order [eco_plain_name [$sink getName]]
  set flop $sink
}
set handle [open $out/scan_order.txt w]
puts $handle "# $chain_in to $chain_out, [llength $order] flip-flops"
puts $handle [join $order \n]
close $handle
puts "eco: chain from $chain_in to $chain_out now holds [llength $order] flip-flops,\
  order in $out/scan_order.txt"

# Legalize, count and route
eco_legalize
eco_count 150 500
eco_route $out/route_drc.rpt

# Time the functional mode on the extracted wires and repair what the edit
# broke. Shift mode is timed in a session of its own afterwards, since the
# two modes' constraints don't mix in one session.
set func_sdc $::env(PDCP_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
eco_extract $out/repair.spef
eco_repair $func_sdc $out/repair.spef $out/repair_drc.rpt $::env(ECO_HOLD_MARGIN)

# Count again, write and judge the result
eco_count 150 500
eco_write $out $::env(DESIGN_NAME)
eco_time $func_sdc $out/$::env(DESIGN_NAME).spef
eco_report func
eco_check_layout $out
puts "eco: done"
