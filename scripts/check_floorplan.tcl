# Floorplan and scan targets of a placed level

# The level and its placed DEF come from CHECK_LEVEL and CHECK_DEF, the
# synthesized netlist from CHECK_NETLIST or the build, the partitions' LEF at
# the top from the views under CHECK_VIEWS (build by default), and the flow's
# settings from the checkout.

# This check was seen to fail on a copy of the lane's DEF in which the pin
# in_valid was moved to x = 0, the west edge (pin side check), and on revision
# B's routed delivery DEF with the SI pin of beyond_count[4] taken off its
# net, where 368 scan flip-flops were on no chain.

set level $::env(CHECK_LEVEL)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

puts "check_floorplan: $level from $::env(CHECK_DEF)"

# Read the kit, the SRAMs, the partitions' abstracts and the placed DEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build"}]
if {$level eq "pdcp_top"} {
  foreach part {pdcp_lane pdcp_delivery} {
    read_lef $views/$part/views/$part.lef
  }
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Targets of the plan
set halo 2.0
set chain_limit 600
switch $level {
  pdcp_lane {
    set max_layer M6
    set chain_ports {clk all}
    set orientations {
      u_handles.g_bank*0*.u_ram.u_macro MY u_handles.g_bank*1*.u_ram.u_macro R0
      u_handles.g_bank*2*.u_ram.u_macro MY u_handles.g_bank*3*.u_ram.u_macro R0
      g_state*.g_half*0*.u_state.u_macro MY g_state*.g_half*1*.u_state.u_macro R0
      u_bitmap.u_macro MY
    }
    set sides {{^in_} east {^rel_} east {^tmr_} east {^(clk|rst_n|init_done|scan_)} east}
  }
  pdcp_delivery {
    set max_layer M6
    set chain_ports {clk all}
    set orientations {
      u_exception.u_ram.u_macro R0
      u_counters.g_macro*0*.u_counter.u_macro MY u_counters.g_macro*1*.u_counter.u_macro MY
      u_counters.g_macro*2*.u_counter.u_macro MY u_counters.g_macro*3*.u_counter.u_macro R0
      u_counters.g_macro*4*.u_counter.u_macro R0 u_counters.g_macro*5*.u_counter.u_macro R0
      u_counters.g_macro*6*.u_counter.u_macro MY u_counters.g_macro*7*.u_counter.u_macro MY
      u_timers.u_table.u_macro MY
    }
    set sides {{^(rel1_|tmr1_)} west {^(rel3_|tmr3_)} east
      {^(rel0_|tmr0_|rel2_|tmr2_|cfg_|tick|init_done|clk|rst_n|scan_)} north {^(egr0_|egr1_|exc_)} south}
  }
  pdcp_top {
    set max_layer M7
    set chain_ports {clk 7 tb_clk 1}
    set orientations {u_lane0 R0 u_lane1 R0 u_lane2 MY u_lane3 MY u_delivery R0}
    set sides {{^(egr_|ing_|exc_)} south {^(clk|rst_n|tb_clk|tb_rst_n)$} north
      {^scan_(en|mode|in)} west {^scan_out} east}
  }
}

# Starting utilization: synthesized standard cell area over the rows, which
# the flow cuts around each macro and its halo
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/$level/synth/$level.v"}]
set handle [open $netlist]
set text [read $handle]
close $handle
set synth_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "check_floorplan: no LEF for $master of the netlist"
  }
  set synth_area [expr {$synth_area + [um [$found getWidth]] * [um [$found getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $synth_area / $row_area}]
if {$level eq "pdcp_top"} {
  puts [format "INFO: top utilization %.1f%% (%.0f um2 over %.0f um2 of rows), no target" \
    $utilization $synth_area $row_area]
} else {
  verdict [expr {abs($utilization - 46.0) <= 2.0}] [format \
    "starting utilization %.1f%% is 46%% within 2 points (%.0f um2 of cells over %.0f um2 of rows)" \
    $utilization $synth_area $row_area]
}

# Keep-outs: no row and no standard cell within the halo of a macro
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo + 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo - 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo - 0.01}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[um [$rbox xMin]] < $x1 && [um [$rbox xMax]] > $x0 && [um [$rbox yMin]] < $y1 && [um [$rbox yMax]] > $y0} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[um [$cbox xMin]] < $x1 && [um [$cbox xMax]] > $x0 && [um [$cbox yMin]] < $y1 && [um [$cbox yMax]] > $y0} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
if {$level eq "pdcp_top"} {
  verdict [expr {[llength $intruders] == 0}] "no top cell or row over a partition ([llength $intruders] found) [lrange $intruders 0 4]"
} else {
  verdict [expr {[llength $intruders] == 0}] "no cell or row within $halo um of a macro ([llength $intruders] found) [lrange $intruders 0 4]"
}

# Macro orientation as planned
set wrong {}
set matched 0
foreach macro $macros {
  set name [$macro getName]
  set planned ""
  foreach {pattern orient} $orientations {
    if {[string match $pattern $name]} {
      set planned $orient
      break
    }
  }
  if {$planned eq ""} {
    lappend wrong "$name unplanned"
  } elseif {[$macro getOrient] ne $planned} {
    lappend wrong "$name [$macro getOrient] not $planned"
  } else {
    incr matched
  }
}
verdict [expr {[llength $wrong] == 0 && $matched > 0}] "$matched macros in their planned orientation $wrong"

# Top: 3:2 die, channels of at most 12 um between partitions
if {$level eq "pdcp_top"} {
  set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
  verdict [expr {abs($ratio - 1.5) <= 0.015}] [format "die %.1f x %.1f um is 3:2 (%.3f)" [um [$die dx]] [um [$die dy]] $ratio]
  foreach macro $macros {
    dict set boxes [$macro getName] [$macro getBBox]
  }
  set gaps [list \
    u_lane1 u_delivery x [expr {[um [[dict get $boxes u_delivery] xMin]] - [um [[dict get $boxes u_lane1] xMax]]}] \
    u_delivery u_lane3 x [expr {[um [[dict get $boxes u_lane3] xMin]] - [um [[dict get $boxes u_delivery] xMax]]}] \
    u_lane1 u_lane0 y [expr {[um [[dict get $boxes u_lane0] yMin]] - [um [[dict get $boxes u_lane1] yMax]]}] \
    u_lane3 u_lane2 y [expr {[um [[dict get $boxes u_lane2] yMin]] - [um [[dict get $boxes u_lane3] yMax]]}]]
  foreach {first second axis gap} $gaps {
    verdict [expr {$gap > 0.0 && $gap <= 12.0}] [format "channel %s to %s is %.2f um" $first $second $gap]
  }
}

# Pin sides
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [expr {$y - $::die_y0}] south [expr {$::die_y1 - $y}] north \
    [expr {$x - $::die_x0}] west [expr {$::die_x1 - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  list $best $x $y
}
set misplaced {}
set unplanned {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set planned ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set planned $side
      break
    }
  }
  lassign [pin_side $bterm] side x y
  dict set pin_x $name $x
  if {$planned eq ""} {
    lappend unplanned $name
  } elseif {$side ne $planned} {
    lappend misplaced "$name on $side, not $planned"
  }
  incr checked
}
verdict [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] \
  "$checked pins on their planned sides [lrange $misplaced 0 4] [lrange $unplanned 0 4]"

# South-edge order of the streams, west to east
proc stream_order {prefixes} {
  set order {}
  foreach prefix $prefixes {
    lappend order ${prefix}_valid ${prefix}_ready
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend order ${prefix}_data\[$bit\]
    }
  }
  return $order
}
if {$level in {pdcp_top pdcp_delivery}} {
  if {$level eq "pdcp_top"} {
    set expected [stream_order {egr_0 ing_a exc ing_b egr_1}]
  } else {
    set expected [stream_order {egr0 exc egr1}]
  }
  set out_of_order {}
  set previous -1e9
  foreach name $expected {
    if {![dict exists $pin_x $name]} {
      lappend out_of_order "$name missing"
      continue
    }
    set x [dict get $pin_x $name]
    if {$x <= $previous} {
      lappend out_of_order $name
    }
    set previous $x
  }
  verdict [expr {[llength $out_of_order] == 0}] \
    "[llength $expected] south pins in stream order west to east [lrange $out_of_order 0 4]"
}

# Chains: follow each scan-in through SI and QN to its scan-out
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}
# The next flop of a chain takes the net at SI, directly or through the
# buffers and inverter pairs that repair put in
proc next_on_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# The port that the last flop of a chain reaches, directly or through buffers
proc chain_port {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

set on_chain {}
set chain_faults {}
set lengths {}
set scan_inputs [lsort -dictionary [lsearch -all -inline -glob [lmap t [$block getBTerms] {$t getName}] scan_in*]]
foreach port $scan_inputs {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set domain ""
  set last ""
  while {$net ne "NULL"} {
    set next [next_on_chain $net]
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "$port loops at [$next getName]"
      break
    }
    dict set on_chain [$next getName] 1
    set flop_domain [clock_root [$next findITerm CLK]]
    if {$domain eq ""} {
      set domain $flop_domain
    } elseif {$domain ne $flop_domain} {
      lappend chain_faults "$port mixes $domain and $flop_domain"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} continue
  set expected_out [string map {scan_in scan_out} $port]
  if {[chain_port $net] ne $expected_out} {
    lappend chain_faults "$port ends at '[chain_port $net]', not $expected_out"
  }
  if {[string match *stage1* [$last getName]]} {
    lappend chain_faults "$port ends on synchronizer stage [$last getName]"
  }
  dict lappend lengths $domain $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
verdict [expr {$off_chain == 0}] "$scan_flops scan flip-flops, $off_chain of them on no chain"
foreach {domain count} $chain_ports {
  if {$count eq "all"} {
    set count [llength $scan_inputs]
  }
  set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
  verdict [expr {[llength $found] == $count}] "$count chains in domain $domain, found [llength $found]"
  set longest [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : 0}]
  verdict [expr {$longest <= $chain_limit}] "chains of $domain at most $chain_limit long (longest $longest: $found)"
}
verdict [expr {[llength $chain_faults] == 0}] \
  "chains keep one domain, reach their scan-out and end on no synchronizer [lrange $chain_faults 0 4]"

# Routing layers: the flow's setting and the highest layer of any pin or grid shape
set handle [open flow/$level/config.mk]
set config [read $handle]
close $handle
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> configured
verdict [expr {[info exists configured] && $configured eq $max_layer}] \
  "MAX_ROUTING_LAYER is $max_layer ([expr {[info exists configured] ? $configured : {unset}}])"
set top_level 0
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set top_level [expr {max($top_level, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
verdict [expr {$top_level <= $max_level}] "no pin or grid shape above $max_layer (highest M$top_level)"

puts "check_floorplan: $level, $failures failures"
if {$failures} {
  exit 1
}
