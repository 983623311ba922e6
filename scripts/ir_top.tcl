# Static IR drop of the top grid

# The top's placed database comes from IR_ODB with the constraints of IR_SDC,
# at the SS corner and its supply voltage. IR_POWER_FILES holds each
# partition's power, SRAMs included, as written by partition_power.tcl, and
# IR_PARTITION_LOGS the partitions' own IR reports, whose worst drop adds to
# the top's on each rail. The pin voltages go to IR_REPORTS.

# This check was seen to fail on a copy of the top's database without the
# M7 straps and their vias over u_lane0, which cut the lane off its supply.

set failures 0
set started [clock seconds]
set top_limit 1.5
set rail_limit 3.0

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
  puts "ir_top: abandoned, [expr {$::failures + 1}] failures"
  exit 1
}

proc required {path} {
  if {![file readable $path]} {
    abandon "missing input $path"
  }
  return $path
}

foreach name {IR_ODB IR_SDC IR_POWER_FILES IR_PARTITION_LOGS IR_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vts [expr {[info exists ::env(IR_VTS)] ? $::env(IR_VTS) : "RVT LVT"}]
file mkdir $::env(IR_REPORTS)

# Read each partition's power
set partition_power {}
foreach path $::env(IR_POWER_FILES) {
  set handle [open [required $path]]
  set line [string trim [read $handle]]
  close $handle
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]] || [lindex $line 1] <= 0.0} {
    abandon "no partition and power in $path: '$line'"
  }
  dict set partition_power {*}$line
}

# Read each partition's own worst drop per rail
set partition_drop {}
foreach path $::env(IR_PARTITION_LOGS) {
  set handle [open [required $path]]
  set text [read $handle]
  close $handle
  foreach net {VDD VSS} {
    if {![regexp "Net\\s+:\\s+$net\\M\[^%\]*Percentage drop\\s+:\\s+(\[0-9.\]+) %" $text -> percent]} {
      abandon "no $net drop in $path"
    }
    dict lappend partition_drop $net $percent
  }
}

# Read the kit's SS Liberty and take its supply voltage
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
set handle [open [required $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib]]
set head [read $handle 20000]
close $handle
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> supply]} {
  abandon "no VDD voltage in the SS Liberty"
}

# Read the top's placement and estimate its wires
read_db [required $::env(IR_ODB)]
set block [ord::get_db_block]
set level [$block getName]
puts "ir_top: $level from $::env(IR_ODB), SS at $supply V"
source [required $platform/setRC.tcl]
read_sdc [required $::env(IR_SDC)]
estimate_parasitics -placement

# Let each partition draw its own power
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $partition_power $master]} {
    abandon "no power given for [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_power $master]
  lappend partitions [$inst getName]
}
verdict [expr {[llength $partitions] > 0}] "[llength $partitions] partitions draw their own power: [lsort $partitions]"
report_power

# Feed each rail over its straps on the top grid layer and read the drop
# from the voltage of every instance pin
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set csv $::env(IR_REPORTS)/ir_$net.csv
  file delete $csv
  if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $csv \
        -error_file $::env(IR_REPORTS)/ir_$net.errors} message]} {
    verdict 0 "$net grid analysed: $message, faults in $::env(IR_REPORTS)/ir_$net.errors"
    continue
  }
  set handle [open [required $csv]]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set worst 0.0
  set worst_at ""
  set worst_partition 0.0
  set worst_partition_at ""
  set count 0
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      abandon "unread line in $csv: $row"
    }
    incr count
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set instance [lindex $fields 0]
    set place [format "%s %s (%s, %s)" $instance [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $place
    }
    if {$instance in $partitions && $drop > $worst_partition} {
      set worst_partition $drop
      set worst_partition_at $place
    }
  }
  if {$count == 0} {
    abandon "no pin voltages in $csv"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set partition_percent [expr {100.0 * $worst_partition / $supply}]
  set inside [tcl::mathfunc::max {*}[dict get $partition_drop $net]]
  verdict [expr {$percent <= $top_limit}] [format \
    "%s drop in the top grid %.2f%% (%.2f mV at %s), at most %.1f%%" \
    $net $percent [expr {1e3 * $worst}] $worst_at $top_limit]
  puts [format "ir_top: %s at the partitions' pins %.2f%% (%.2f mV at %s), %d instances read" \
    $net $partition_percent [expr {1e3 * $worst_partition}] $worst_partition_at $count]
  verdict [expr {$partition_percent + $inside <= $rail_limit}] [format \
    "%s drop down to a partition's cells %.2f%% (top %.2f%% and inside %.2f%%), at most %.1f%%" \
    $net [expr {$partition_percent + $inside}] $partition_percent $inside $rail_limit]
}

puts "ir_top: $level, [expr {[clock seconds] - $started}] s, $failures failures"
if {$failures} {
  exit 1
}
