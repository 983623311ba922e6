# Power of a partition for the top's IR drop

# The database comes from POWER_ODB with the constraints of POWER_SDC, at the
# SS corner. The cells take the default activity and the extracted wires, the
# SRAMs their planned power. The result goes to POWER_FILE as one line:
# the partition's name and its power in watts.

# This check was seen to fail on a database path that does not exist.

proc abandon {text} {
  puts "FAIL: $text"
  puts "partition_power: abandoned, 1 failures"
  exit 1
}

proc required {path} {
  if {![file readable $path]} {
    abandon "missing input $path"
  }
  return $path
}

foreach name {POWER_ODB POWER_SDC POWER_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vts [expr {[info exists ::env(POWER_VTS)] ? $::env(POWER_VTS) : "RVT LVT"}]

# Read the kit's SS Liberty, the SRAMs' views and the database
set lib_dir $platform/lib/NLDM
foreach flavour $vts {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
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
read_db [required $::env(POWER_ODB)]
set level [[ord::get_db_block] getName]
puts "partition_power: $level from $::env(POWER_ODB)"

# Extract the routed wires and constrain the clocks
extract_parasitics -for_timing -ext_model_file [required $platform/rcx_patterns.rules]
set ::clock_tree_built 1
read_sdc [required $::env(POWER_SDC)]
set_propagated_clock [all_clocks]

# Take the cells' power from report_power, without the SRAMs' Liberty power
close [file tempfile listing]
report_power -digits 4 > $listing
set handle [open $listing]
set report [read $handle]
close $handle
file delete $listing
puts $report
set number {([0-9.eE+-]+)}
foreach group {Total Macro} {
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> - - - watts]} {
    abandon "no $group row in report_power"
  }
  set group_power($group) $watts
}
set cell_power [expr {$group_power(Total) - $group_power(Macro)}]

# Add each SRAM at its planned power
set planned {fakeram_256x128 2.0e-3 fakeregfile_128x64 1.0e-3 fakeregfile_64x64 0.8e-3}
set sram_power 0.0
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $planned $master]} {
    set sram_power [expr {$sram_power + [dict get $planned $master]}]
    incr srams
  } elseif {[[$inst getMaster] isBlock]} {
    abandon "macro [$inst getName] ($master) has no planned power"
  }
}
set total [expr {$cell_power + $sram_power}]
puts [format "partition_power: %s cells %.2f mW, %d SRAMs %.2f mW, total %.2f mW" \
  $level [expr {1e3 * $cell_power}] $srams [expr {1e3 * $sram_power}] [expr {1e3 * $total}]]

set handle [open $::env(POWER_FILE) w]
puts $handle "$level $total"
close $handle
puts "PASS: $level draws [format %.2f [expr {1e3 * $total}]] mW, written to $::env(POWER_FILE)"
puts "partition_power: $level, 0 failures"
