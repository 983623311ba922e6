# Clock arrival, skew and insertion delay of a level

# The database comes from CLOCK_ODB with its constraints in CLOCK_SDC, the
# corner from CLOCK_CORNER (SS or FF) and the parasitics from CLOCK_SPEF, or
# from extraction when CLOCK_SPEF is "extract", or from the placement when it
# is "placement". CLOCK_LIBS adds the partitions' timing views of the corner
# at the top. CLOCK_REFERENCE names an earlier netlist of the level, such as
# the one an ECO started from, and CLOCK_ADDED the number of registers that
# the level adds to it: each new register must hang on a clock net whose
# driver the reference already holds. That comparison was seen to fail on a
# copy of revision B's delivery database without beyond_seen (8 new registers
# of 9), and on one where beyond_seen took its clock through an added buffer.

# This check was seen to fail on the lane's routed database with the sign-off
# parasitics of an earlier layout of the lane (3,244 loaded drivers without
# parasitics).

set failures 0
set started [clock seconds]

proc verdict {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc abandon {text} {
  puts "FAIL: $text"
  puts "clock_tree: abandoned, [expr {$::failures + 1}] failures"
  exit 1
}

proc required {path} {
  if {![file readable $path]} {
    abandon "missing input $path"
  }
  return $path
}

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  abandon "corner $corner is none of SS, TT and FF"
}
set odb [required $::env(CLOCK_ODB)]
set sdc [required $::env(CLOCK_SDC)]
set parasitics $::env(CLOCK_SPEF)
if {$parasitics ni {extract placement}} {
  required $parasitics
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vts [expr {[info exists ::env(CLOCK_VTS)] ? $::env(CLOCK_VTS) : "RVT LVT"}]
set extra_libs [expr {[info exists ::env(CLOCK_LIBS)] ? $::env(CLOCK_LIBS) : ""}]
set reference [expr {[info exists ::env(CLOCK_REFERENCE)] ? $::env(CLOCK_REFERENCE) : ""}]
if {$reference ne ""} {
  required $reference
  if {![info exists ::env(CLOCK_ADDED)] || ![string is integer -strict $::env(CLOCK_ADDED)]} {
    abandon "CLOCK_REFERENCE is given without a count of added registers in CLOCK_ADDED"
  }
}
puts "clock_tree: $odb at $corner, parasitics $parasitics"

# Read the kit's Liberty of this corner, the SRAMs' and the partitions' views
set lib_dir $platform/lib/NLDM
foreach flavour $vts {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    set found [glob -nocomplain $stem.lib $stem.lib.gz]
    if {[llength $found] != 1} {
      abandon "no Liberty file $stem.lib(.gz)"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty [required $lib_dir/$macro.lib]
}
foreach lib $extra_libs {
  read_liberty [required $lib]
}

# Read the routed database and its parasitics
read_db $odb
set block [ord::get_db_block]
set level [$block getName]
switch $parasitics {
  extract {
    extract_parasitics -for_timing -ext_model_file [required $platform/rcx_patterns.rules]
  }
  placement {
    source [required $platform/setRC.tcl]
    estimate_parasitics -placement
  }
  default {
    read_spef $parasitics
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A driver without parasitics counts only where it has a load on another cell
if {$parasitics ne "placement"} {
  close [file tempfile listing]
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set annotation [read $handle]
  close $handle
  file delete $listing
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated bare partial]} {
    abandon "cannot read report_parasitic_annotation"
  }
  set bare_loaded 0
  foreach line [split $bare \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    set owner ""
    if {[llength $driver]} {
      set owner [get_full_name [get_cells -of_objects $driver]]
    } else {
      set driver [get_ports -quiet $name]
    }
    foreach load [get_fanout -from $driver -pin_levels 1 -flat] {
      set cell [get_cells -quiet -of_objects $load]
      if {[llength $cell] && [get_full_name $cell] ne $owner} {
        incr bare_loaded
        break
      }
    }
  }
  verdict [expr {$bare_loaded == 0 && $partial == 0}] \
    "every loaded driver has parasitics ($unannotated without, $bare_loaded of them loaded, $partial in part)"
}

# Sort the clock sinks: registers, SRAM macros and partitions. Clock gates
# and clock buffers pass the clock on and are no sinks.
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    dict set partition_masters [$master getName] 1
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    dict lappend sinks sram $pin
  } elseif {[dict exists $partition_masters $master]} {
    continue
  } elseif {![regexp {^(ICG|BUF|INV|CKINV)} $master]} {
    dict lappend sinks register $pin
  }
}
foreach cell [get_cells -quiet *] {
  if {![dict exists $partition_masters [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      dict lappend sinks partition $pin
    }
  }
}

# Every sink needs a clock
dict for {kind pins} $sinks {
  set unclocked {}
  foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  verdict [expr {[llength $unclocked] == 0}] \
    "every one of [llength $pins] $kind clock pins has a clock ([llength $unclocked] without) [lrange $unclocked 0 4]"
}

# Compare the registers with the reference netlist's and find the clock
# driver of each new one
proc plain {name} {
  string map {\\ {}} $name
}
if {$reference ne ""} {
  set handle [open $reference]
  set text [read $handle]
  close $handle
  set before {}
  set cells_before {}
  foreach {match master name} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(} $text] {
    set name [plain $name]
    dict set cells_before $name 1
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      dict set before $name 1
    }
  }
  unset text
  set now {}
  if {[dict exists $sinks register]} {
    foreach pin [dict get $sinks register] {
      dict set now [plain [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }
  set added {}
  foreach name [dict keys $now] {
    if {![dict exists $before $name]} {
      lappend added $name
    }
  }
  set added [lsort $added]
  set gone {}
  foreach name [dict keys $before] {
    if {![dict exists $now $name]} {
      lappend gone $name
    }
  }
  verdict [expr {[llength $added] == $::env(CLOCK_ADDED) && [llength $gone] == 0}] \
    "[llength $added] registers that [file tail $reference] lacks, $::env(CLOCK_ADDED) expected, [llength $gone] of its registers gone [lrange $gone 0 4]"
  set strays {}
  set leaves {}
  foreach name $added {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    set clock_net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    set driver ""
    if {$clock_net ne "NULL"} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [plain [[$iterm getInst] getName]]
        }
      }
    }
    if {$driver eq "" || ![dict exists $cells_before $driver]} {
      lappend strays "$name ([expr {$driver eq {} ? {no driver} : $driver}])"
      continue
    }
    dict lappend leaves [plain [$clock_net getName]] $name
    dict set leaf_driver [plain [$clock_net getName]] $driver
  }
  dict for {net names} $leaves {
    set sink_count 0
    foreach iterm [[$block findNet [string map {[ \\[ ] \\]} $net]] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sink_count
      }
    }
    puts "clock_tree: $level leaf $net from [dict get $leaf_driver $net] takes [llength $names] new registers, $sink_count sinks in all"
  }
  verdict [expr {[llength $strays] == 0}] \
    "every one of [llength $added] new registers hangs on a clock net whose driver [file tail $reference] holds ([dict size $leaves] nets) [lrange $strays 0 4]"
}

# Latency of a sink: midway between its early and late rising arrival, as
# the sign-off command takes it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Arrival per clock and kind of sink, skew within 10% of the period
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {0.1 * $period}]
  set judged {}
  foreach kind {register sram partition} {
    if {![dict exists $sinks $kind]} continue
    set times {}
    set unreached {}
    set clocked 0
    foreach pin [dict get $sinks $kind] {
      if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
      incr clocked
      set time [latency $pin]
      if {$time eq "" || $time <= 0.0} {
        lappend unreached [get_full_name $pin]
        continue
      }
      lappend times $time
      if {$kind ne "partition"} {
        lappend judged $time
      }
    }
    if {!$clocked} continue
    verdict [expr {[llength $unreached] == 0}] \
      "$name at $corner: every one of $clocked $kind clock pins reached by the propagated clock [lrange $unreached 0 4]"
    if {[llength $times]} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock_tree: %s %s at %s, %d %s clock pins: min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $level $name $corner [llength $times] $kind $low $mean $high [expr {$high - $low}]]
    }
  }
  if {![llength $judged]} {
    verdict 0 "$name at $corner: no register or SRAM clock pin found"
    continue
  }
  set low [tcl::mathfunc::min {*}$judged]
  set high [tcl::mathfunc::max {*}$judged]
  verdict [expr {$high - $low < $limit}] [format \
    "%s at %s: skew over registers and SRAMs %.1f ps below 10%% of the period (%.1f ps), insertion delay %.1f ps" \
    $name $corner [expr {$high - $low}] $limit $high]
}

puts "clock_tree: $level at $corner, [expr {[clock seconds] - $started}] s, $failures failures"
if {$failures} {
  exit 1
}
