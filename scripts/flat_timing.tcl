# Flat timing across the hierarchy

# The level comes from FLAT_DESIGN, its constraints from FLAT_SDC, whose name
# ends in _shift.sdc for shift mode, and the corner from FLAT_CORNER (SS or
# FF). FLAT_LEVELS lists the sign-off output folders of the level and of each
# partition, each with layout/final.v and parasitics/CORNER.spef. An entry
# NETLIST,SPEF gives a level's netlist and parasitics instead, read at every
# corner, as for an ECO's layout. A partition's parasitics are read for every
# instance of it. Without partitions, the level's ports stand for the boundary.

# This check was seen to fail on a copy of the lane's constraints with the
# clock period cut from 1176 to 1100 ps (setup at SS, -21.7 ps), and on a
# level folder without its FF parasitics. The clock arrival by partition was
# seen to fail where a partition's registers were looked up by a wrong pattern.
# A netlist and SPEF pair was seen to fail on revision B's delivery netlist
# with revision A's SPEF, where 78 loaded drivers of the ECO had no parasitics.
# The SE check was seen to fail on the lane with shift constraints that held
# scan_en at 1, where none of its 9,229 SE pins was timed.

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
  puts "flat_timing: abandoned, [expr {$::failures + 1}] failures"
  exit 1
}

proc required {path} {
  if {![file readable $path]} {
    abandon "missing input $path"
  }
  return $path
}

foreach name {FLAT_DESIGN FLAT_CORNER FLAT_LEVELS FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} {
  abandon "corner $corner is none of SS, TT and FF"
}
set sdc [required $::env(FLAT_SDC)]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vts [expr {[info exists ::env(FLAT_VTS)] ? $::env(FLAT_VTS) : "RVT LVT"}]
set mode [expr {[string match *_shift* [file tail $sdc]] ? "shift" : "func"}]
puts "flat_timing: $design at $corner in $mode mode, constraints $sdc"

# Read the kit's Liberty of this corner and the SRAMs' typical views
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}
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

# Read each level's final netlist
set level_of {}
set spef_of {}
foreach folder $::env(FLAT_LEVELS) {
  if {[regexp {^([^,]+),([^,]+)$} $folder -> netlist spef]} {
    required $netlist
  } else {
    set netlist [required $folder/layout/final.v]
    set spef $folder/parasitics/$corner.spef
  }
  required $spef
  set handle [open $netlist]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\s*module\s+(\w+)} $head -> module]} {
    abandon "no module in the head of $netlist"
  }
  if {[dict exists $level_of $module]} {
    abandon "$module is given twice, in [dict get $level_of $module] and $folder"
  }
  dict set level_of $module $folder
  dict set spef_of $module $spef
  puts "flat_timing: $module from $netlist"
  if {[string match *,* $folder]} {
    puts "flat_timing: $module parasitics from $spef at every corner"
  }
  read_verilog $netlist
}
if {![dict exists $level_of $design]} {
  abandon "no folder of FLAT_LEVELS holds $design"
}
link_design $design

# Find the partitions' instances, which must link to netlists
set partitions {}
dict for {module folder} $level_of {
  if {$module eq $design} continue
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  verdict [expr {[llength $instances] > 0}] "$module has [llength $instances] instances in $design"
  foreach instance $instances {
    set name [get_full_name $instance]
    if {![get_property $instance is_hierarchical]} {
      abandon "$name is linked as a leaf cell, not as the netlist of $module"
    }
    dict set partitions $name [dict get $spef_of $module]
  }
}
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
verdict [expr {[llength $missing] == 0 && $leaves > 0}] \
  "$leaves leaf cells, [llength $missing] with pins and without Liberty [lrange $missing 0 4]"

# Read the parasitics of the level and of each partition's instance
set top_spef [dict get $spef_of $design]
read_spef $top_spef
dict for {instance spef} $partitions {
  read_spef -path $instance $spef
}
close [file tempfile listing]
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set annotation [read $handle]
close $handle
file delete $listing
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $annotation -> unannotated bare partial parts]} {
  abandon "cannot read report_parasitic_annotation"
}

# A driver without parasitics counts only where it has a load on another
# cell: unloaded inputs, tie cells and a full adder's carry into its own sum
# have no wire.
set bare_loaded {}
foreach line [split $bare \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    abandon "unannotated driver $name not found"
  }
  set owner [expr {[llength [get_pins -quiet $name]] ? [get_full_name [get_cells -of_objects $driver]] : ""}]
  foreach load [get_fanout -from $driver -pin_levels 1 -flat] {
    set cell [get_cells -quiet -of_objects $load]
    if {[llength $cell] && [get_full_name $cell] ne $owner} {
      lappend bare_loaded $name
      break
    }
  }
}
set part_drivers [lmap line [split $parts \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set name
}]
verdict [expr {[llength $bare_loaded] == 0}] \
  "every loaded driver has parasitics ($unannotated without, [llength $bare_loaded] of them loaded) [lrange $bare_loaded 0 4]"
verdict [expr {$partial == 0}] \
  "no net is partly annotated, as where two nets of one name meet in the netlist ($partial found) [lrange $part_drivers 0 4]"

# Constrain the level with its clock tree built
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $sdc

# Derate the SRAMs inside the partitions by 10%, as the partitions' own
# constraints do, because the top's constraints name no SRAM
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the level's parasitics again. Nets that the constraints' arrival
# queries reduced keep that model, which a later port load would not reach.
read_spef $top_spef

# Boundary: the partitions' pins, or the level's own ports without partitions
if {[dict size $partitions]} {
  set boundary [get_pins -of_objects [get_cells [dict keys $partitions]]]
  set crossing "paths across a partition boundary"
} else {
  set boundary [concat [all_inputs] [all_outputs]]
  set crossing "paths through the ports"
}
puts "flat_timing: [dict size $partitions] partition instances, [llength $boundary] boundary pins"

# Worst setup and hold, overall and across the boundary
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]
}

foreach {side check} {max setup min hold} {
  foreach {label through} [list "all paths" {} $crossing [list -through $boundary]] {
    set found [worst $side {*}$through]
    if {$found eq ""} {
      verdict 0 "$check at $corner, $label: no path found"
      continue
    }
    lassign $found slack start end
    verdict [expr {$slack >= 0}] [format "%s at %s, %s: worst slack %+.1f ps, %s to %s" \
      $check $corner $label $slack [get_full_name $start] [get_full_name $end]]
    puts "flat_timing: worst $check path at $corner, $label"
    report_checks -path_delay $side -from $start {*}$through -to $end \
      -format full_clock_expanded -digits 1
  }
}

# Scan enable pins
# Shift mode times scan_en, so every SE pin of a scan flip-flop, in the level
# and in each partition, must have a setup and a hold check that is met.
# The functional constraints hold scan_en at 0 and time none of them.
if {$mode eq "shift"} {
  set scan_cells [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
  set enables [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
  puts "flat_timing: [llength $enables] SE pins of scan flip-flops"
  foreach {side check} {max setup min hold} {
    set paths {}
    if {[llength $enables]} {
      set paths [find_timing_paths -to $enables -path_delay $side -sort_by_slack \
        -group_path_count [llength $enables] -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      verdict 0 "$check at $corner, SE pins: none of [llength $enables] timed"
      continue
    }
    set first [lindex $paths 0]
    set slack [get_property $first slack]
    verdict [expr {[llength $paths] == [llength $enables] && $slack >= 0}] [format \
      "%s at %s, SE pins: %d of %d timed, worst slack %+.1f ps, %s to %s" $check $corner [llength $paths] \
      [llength $enables] $slack [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]

    # Show the worst SE slack of the level and of each partition instance.
    # The paths come sorted, so the first of each owner is its worst.
    set counts {}
    set worst_of {}
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set owner $design
      foreach instance [dict keys $partitions] {
        if {[string first $instance/ $name] == 0} {
          set owner $instance
          break
        }
      }
      dict incr counts $owner
      if {![dict exists $worst_of $owner]} {
        dict set worst_of $owner [get_property $path slack]
      }
    }
    foreach owner [lsort [dict keys $worst_of]] {
      puts [format "flat_timing: %s at %s on the SE pins of %s: %d pins, worst slack %+.1f ps" $check $corner \
        $owner [dict get $counts $owner] [dict get $worst_of $owner]]
    }
    puts "flat_timing: worst $check path to an SE pin at $corner"
    report_checks -path_delay $side -from [get_property $first startpoint] -to [get_property $first endpoint] \
      -format full_clock_expanded -digits 1
  }
}

# Measure the arrival of clk at the registers of each partition and of the
# level itself, midway between early and late, to show the offset that
# paths across a boundary see. Clock gates pass the clock on and are left out.
proc arrival_summary {label pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    verdict 0 "clock arrival of $label: no clocked register pin"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "flat_timing: clock arrival at %s, %d register clock pins: min %.1f mean %.1f max %.1f ps" \
    $label [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  return $mean
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell liberty_cell]
    if {$master in {"" NULL} || ![get_property $master is_sequential]} continue
    if {[regexp {^ICG} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {[dict size $partitions]} {
  set own_cells [get_cells *]
  set own_mean [arrival_summary "$design's own registers" [register_clock_pins $own_cells]]
  foreach instance [lsort [dict keys $partitions]] {
    set mean [arrival_summary $instance [register_clock_pins [get_cells $instance/*]]]
    if {$own_mean ne "" && $mean ne ""} {
      puts [format "flat_timing: %s clocked %.1f ps ahead of %s's own registers on the mean" \
        $instance [expr {$own_mean - $mean}] $design]
    }
  }
}

puts "flat_timing: $design at $corner, [expr {[clock seconds] - $started}] s, $failures failures"
if {$failures} {
  exit 1
}
