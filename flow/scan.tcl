# Scan flip-flops and chains

# The flow sources this file after the floorplan, where it swaps the
# flip-flops, and after global placement, where it stitches them by location.
# Each step first looks at the design and skips work that is already done.

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synchronizer stages stay plain flip-flops and off the chains, so that no
# chain ends on a first stage. The reset synchronizers have no scan twin.
set ::off_chain_patterns {*u_sync.stage1* *u_sync.q\$*}

proc off_chain {name} {
  foreach pattern $::off_chain_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap DFFHQN for SDFH of the same drive and flavour
# The database refuses a master with more pins, so the flop is made anew
# under its own name with its nets, and SE joins scan_en.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[off_chain $name]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped > 0} {
  puts "scan: swapped $swapped flip-flops for scan flip-flops"
  global_connect
}

# Give each constant output port a tie cell of its own. Ports on one net are
# joined inside the level's layout, and the top's separate nets to them then
# read as shorted, as four of delivery's zero egress bits did.
set split 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] < 2} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {![string match TIE* [$master getName]]} continue
  set pin [[$driver getMTerm] getName]
  foreach bterm [lrange $bterms 1 end] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set tie [odb::dbInst_create $block $master ${name}tie_cell]
    set tie_net [odb::dbNet_create $block ${name}tie]
    [$tie findITerm $pin] connect $tie_net
    $bterm disconnect
    $bterm connect $tie_net
    incr split
  }
}
if {$split > 0} {
  puts "scan: $split constant output ports given a tie cell of their own"
  global_connect
}

# Clock domain of a register: follow its clock back through buffers,
# inverters and clock gates to a port
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Split a list of {item x y} in two at the median of its wider side until
# each part holds at most limit items
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $wide $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

proc new_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer a scan control as a tree: a BUFx4 for each cluster of at most
# leaf_limit loads, then for each cluster of at most 12 buffers, up to the port. Buffers
# that repair put on the net during placement are taken out first. The
# shift-mode repair after the clock tree (shift_mode.tcl), which times
# scan_en, sizes and buffers its tree to the limits.
proc buffer_scan_control {port through_inverters leaf_limit} {
  set block [ord::get_db_block]
  set root [port_net $port]
  set nets [list [list $root 0]]
  set sinks {}
  set old_buffers {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ($through_inverters && [string match INV* $master])} {
        lappend old_buffers $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } elseif {$inverted} {
        error "scan: [$inst getName] takes $port inverted"
      } else {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "scan: [llength $sinks] $port loads, [llength $old_buffers] buffers from placement removed"

  set level 0
  set limit $leaf_limit
  while {[llength $sinks] > $limit} {
    set parents {}
    set index 0
    foreach cluster [bisect $sinks $limit] {
      set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] [llength $cluster]]
      set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] [llength $cluster]]
      set buffer [new_buffer ${port}_buffer_${level}_$index $x $y]
      set net [odb::dbNet_create $block ${port}_tree_${level}_$index]
      [$buffer findITerm Y] connect $net
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend parents [list [$buffer findITerm A] $x $y]
      incr index
    }
    foreach parent $parents {
      [lindex $parent 0] connect $root
    }
    puts "scan: $port tree level $level has [llength $parents] buffers"
    set sinks $parents
    set limit 12
    incr level
  }
}

# Stitch once the cells are placed and before any chain exists
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
  }
}
set placed [expr {[llength $scan_flops] > 0 && [[lindex $scan_flops 0] isPlaced]}]

if {$placed && !$stitched} {
  # Scan ports of each clock domain: a partition's whole scan_in, the top's
  # bits 0 to 6 for clk and bit 7 for tb_clk
  if {$::env(DESIGN_NAME) eq "pdcp_top"} {
    set domains [dict create clk {0 1 2 3 4 5 6} tb_clk {7}]
  } else {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    set domains [dict create clk [lsort -integer $bits]]
  }

  # Sort the scan flip-flops into their domains
  set members {}
  foreach inst $scan_flops {
    set domain [clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chains"
    }
    lassign [location $inst] x y
    dict lappend members $domain [list $inst $x $y]
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report "chain domain length first last"
  dict for {domain bits} $domains {
    if {![dict exists $members $domain]} continue
    set flops [lsort -real -index 2 [dict get $members $domain]]
    set chains [llength $bits]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

    # Cut the domain into bands of equal count from south to north. A chain
    # runs along its band from the side of its scan-in pin and back, or
    # across toward its scan-out pin.
    foreach bit $bits index [lsearch -all [lrepeat $chains x] x] {
      set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      if {![llength $band]} continue
      lassign [pin_location scan_in\[$bit\]] in_x in_y
      lassign [pin_location scan_out\[$bit\]] out_x out_y
      set lower [lrange $band 0 [expr {[llength $band] / 2 - 1}]]
      set upper [lrange $band [expr {[llength $band] / 2}] end]
      if {abs($in_x - $out_x) < 20.0} {
        set away [expr {$in_x > [lindex [lsort -real -index 1 $band] end 1] / 2.0 ? "-decreasing" : "-increasing"}]
        set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]
        set order [concat [lsort -real $away -index 1 $lower] [lsort -real $back -index 1 $upper]]
      } else {
        set order [lsort -real [expr {$in_x < $out_x ? "-increasing" : "-decreasing"}] -index 1 $band]
      }

      # Wire scan-in, each QN to the next SI, and the last QN to scan-out
      set previous [port_net scan_in\[$bit\]]
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_${bit}_[$inst getId]"]
          $output connect $previous
        }
      }

      # The tied-off scan-out may share its net with other constant ports:
      # give it a net of its own and drop a driver that is left without loads
      set out_port [$block findBTerm scan_out\[$bit\]]
      set old_net [$out_port getNet]
      $out_port disconnect
      set out_net [odb::dbNet_create $block scan_out_net_$bit]
      $out_port connect $out_net
      if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap t [$old_net getITerms] {$t isInputSignal}] 0]
        if {[llength $loads] == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      lassign [location [lindex $order end 0]] last_x last_y
      set buffer [new_buffer scan_out_buffer_$bit $last_x $last_y]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      puts $report "$bit $domain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
      puts "scan: chain $bit ($domain) has [llength $order] flip-flops"
    }
  }
  close $report

  # Buffer scan_en, and scan_mode, which drives the clock gates' test enables
  # and the reset synchronizers' bypass
  buffer_scan_control scan_en 1 24

  # Give scan_mode leaves of at most six loads. Its 25 or so clock gate test
  # enables lie all over a partition, and a lane's leaf of 13 of them read
  # 337 ps of slew at sign-off. Case analysis holds the net constant in both
  # modes, so repair never buffers it.
  buffer_scan_control scan_mode 0 6
  global_connect
}
