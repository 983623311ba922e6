# Stand-alone hand-off SDC of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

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
  puts "handoff_sdc: abandoned, [expr {$::failures + 1}] failures"
  exit 1
}

proc required {path} {
  if {![file readable $path]} {
    abandon "missing input $path"
  }
  return $path
}

proc relative {path} {
  set root $::env(PDCP_ROOT)/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : ""}]
if {$step ni {write check netlist}} {
  abandon "step '$step' is none of write, check and netlist"
}
set needed [dict get {write {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SLACKS HANDOFF_OUT HANDOFF_REVISION HANDOFF_COMMIT}
  check {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SLACKS} netlist HANDOFF_NETLIST} $step]
foreach name [list HANDOFF_SDC CORNERS {*}$needed] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}

# Sign-off loads one corner a session, and at_mean_arrival picks its
# register from that corner's clock tree alone, so take one corner only
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  abandon "CORNERS names [llength $corner] corners, and a hand-off SDC is written and read at one"
}
set sdc [required $::env(HANDOFF_SDC)]
set design $::env(DESIGN_NAME)
set mode [expr {[string match *_shift* [file tail $sdc]] ? "shift" : "func"}]
puts "handoff_sdc: $step, $design in $mode mode at the $corner corner, constraints [relative $sdc]"

# Load the routed level with its extraction, or the hand-off netlist alone,
# as an integrator reads it
if {$step eq "netlist"} {
  read_verilog [required $::env(HANDOFF_NETLIST)]
  link_design $design
} else {
  read_db [required $::env(HANDOFF_ODB)]
  read_spef -corner $corner [required $::env(HANDOFF_SPEF)]
}

# Worst setup and hold, overall and on the paths of each port. A clock's own
# port starts no data path and is left out.
proc slacks {corner} {
  set found {}
  dict set found [list worst - $corner setup] [sta::worst_slack -max -corner $corner]
  dict set found [list worst - $corner hold] [sta::worst_slack -min -corner $corner]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach {option ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $sources} continue
      foreach {side check} {max setup min hold} {
        set ends [find_timing_paths $option $port -path_delay $side -scenes $corner \
          -sort_by_slack -group_path_count 1]
        if {[llength $ends]} {
          dict set found [list port $name $corner $check] [get_property [lindex $ends 0] slack]
        }
      }
    }
  }
  return $found
}

# Refuse an SDC that reaches for another file, such as sign-off's sdc.tcl,
# then read it alone
proc read_alone {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set reaching {}
  foreach pattern {{^\s*source\s} {/opt/signoff} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {clock_tree_built}} {
    lappend reaching {*}[regexp -all -inline -line ".*$pattern.*" $text]
  }
  set reaching [lsort -unique $reaching]
  verdict [expr {![llength $reaching]}] \
    "no source line and no call of sign-off's sdc.tcl in the SDC ([llength $reaching] found) [join [lrange $reaching 0 2] {, }]"

  # Refuse another corner's file, whose reference pin is that corner's
  set title [lindex [split $text \n] 0]
  verdict [string match "*, hand-off of revision ? at the $::corner corner" $title] \
    "the SDC's title names the $::corner corner: $title"

  puts "handoff_sdc: reading [relative $sdc]"
  set ok [expr {![catch {uplevel #0 [list source $sdc]} message]}]
  puts "handoff_sdc: read [relative $sdc]"
  verdict $ok "the SDC reads without error[expr {$ok ? {} : ": $message"}]"
  return $ok
}

if {$step eq "write"} {
  # Record the words that each call of at_mean_arrival returns
  set returned {}
  proc record_words {command code result op} {
    if {$code == 0} {
      dict set ::returned [lindex $command 1] $result
    }
  }
  proc watch_sources {command code result op} {
    if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
      trace add execution ::at_mean_arrival leave record_words
    }
  }
  trace add execution source leave watch_sources

  # Read the project's constraints with the tree built, as the flow does
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  trace remove execution source leave watch_sources
  puts "handoff_sdc: [dict size $returned] clocks with port budgets: [dict keys $returned]"

  # Keep the reference slacks for the check
  set reference [slacks $corner]
  set handle [open $::env(HANDOFF_SLACKS) w]
  dict for {key slack} $reference {
    puts $handle "$key $slack"
  }
  close $handle
  puts [format "handoff_sdc: reference at %s: setup %.2f ps, hold %.2f ps" $corner \
    [dict get $reference [list worst - $corner setup]] [dict get $reference [list worst - $corner hold]]]

  # Spell out each clock's words, with the reference register's offset from
  # the mean clock arrival
  set words {}
  set notes {}
  dict for {clock result} $returned {
    set spelled {}
    set note ""
    foreach {option value} $result {
      if {$option eq "-reference_pin"} {
        set name [get_full_name $value]
        set found [get_pins -quiet $name]
        if {[llength $found] != 1 || [get_full_name $found] ne $name} {
          abandon "reference pin $name of $clock does not find itself by name"
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $value]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
          abandon "no rising arrival of $clock at $name at $corner"
        }
        set offset [expr {round(100 * (($early + $late) / 2.0 - [mean_clock_arrival $clock $corner])) / 100.0}]
        set note "# Budgets of $clock count from the clock pin below, which is off the mean\n"
        append note [format "# clock arrival at the %s corner by %+.2f ps\n" $corner $offset]
        puts [format "handoff_sdc: %s reference pin %+.2f ps off the mean at %s" $clock $offset $corner]
        append spelled " -reference_pin \[get_pins {$name}\]"
      } else {
        append spelled " $option $value"
      }
    }
    dict set words $clock "\[list$spelled\]"
    dict set notes $clock $note
    puts "handoff_sdc: $clock budgets as [dict get $words $clock]"
  }

  # Write the project's SDC with sdc.tcl gone and its words in place
  set handle [open $sdc]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set title [lindex $lines 0]
  if {![string match "# *" $title]} {
    abandon "[relative $sdc] does not begin with a title line"
  }
  set revision $::env(HANDOFF_REVISION)
  set commit $::env(HANDOFF_COMMIT)
  set text "$title, hand-off of revision $revision at the $corner corner\n"
  append text "# Generated by flow/handoff_sdc.tcl in make handoff at commit $commit from\n"
  append text "# [relative $sdc], with the port budgets of the routed run\n"
  append text "# [relative $::env(HANDOFF_ODB)] and its extraction\n"
  append text "# [relative $::env(HANDOFF_SPEF)]\n"
  append text "# Read this file for timing at the $corner corner only. Each corner has a file of\n"
  append text "# its own, because the register nearest the mean clock arrival differs by corner.\n"
  set replaced 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      append text "set_propagated_clock \[all_clocks\]\n"
      continue
    }
    if {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
      if {![dict exists $words $clock]} {
        abandon "at_mean_arrival $clock returned nothing in the session"
      }
      append text [dict get $notes $clock]
      regsub {\[at_mean_arrival\s+\S+\]} $line [string map {\\ \\\\ & \\&} [dict get $words $clock]] line
      incr replaced
    }
    append text "$line\n"
  }
  verdict [expr {$replaced >= [dict size $returned] && [dict size $returned] > 0}] \
    "$replaced calls of at_mean_arrival replaced, for [dict size $returned] clocks"
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
    verdict [expr {[string first $word $text] < 0}] "no $word left in the hand-off SDC"
  }
  if {!$failures} {
    set handle [open $::env(HANDOFF_OUT) w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff_sdc: wrote [relative $::env(HANDOFF_OUT)]"
  }
} elseif {$step eq "netlist"} {
  read_alone $sdc
} else {
  # Read the SDC alone. The flow's own set_propagated_clock is left out, so
  # that an SDC without one times ideal clocks and fails below.
  set ok [read_alone $sdc]

  # Compare with the project's constraints on the same layout
  set reference {}
  set handle [open [required $::env(HANDOFF_SLACKS)]]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      abandon "unreadable reference line: $line"
    }
    dict set reference [lrange $line 0 3] [lindex $line 4]
  }
  close $handle
  if {![dict exists $reference [list worst - $corner setup]]} {
    abandon "no reference slacks at the $corner corner in [relative $::env(HANDOFF_SLACKS)]"
  }
  set found {}
  if {$ok} {
    set found [slacks $corner]
  }
  set tolerance 0.5

  set rows {}
  set misses {}
  foreach check {setup hold} {
    set key [list worst - $corner $check]
    set project [dict get $reference $key]
    if {![dict exists $found $key]} {
      lappend rows [format "  %-8s %-6s %10.2f %10s %10s" $corner $check $project - -]
      lappend misses "$check none"
      continue
    }
    set difference [expr {[dict get $found $key] - $project}]
    lappend rows [format "  %-8s %-6s %10.2f %10.2f %10.2f" $corner $check $project [dict get $found $key] $difference]
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s %+.2f ps" $check $difference]
    }
  }
  puts "handoff_sdc: worst slack of $design in $mode mode, ps"
  puts [format "  %-8s %-6s %10s %10s %10s" corner check project hand-off difference]
  puts [join $rows \n]
  verdict [expr {![llength $misses]}] [format "worst setup and hold within %.1f ps of the project SDC's at %s%s" \
    $tolerance $corner [expr {[llength $misses] ? ", off: [join $misses {, }]" : ""}]]

  # Every port's worst slack, so that a changed budget shows where the
  # worst path of the level runs elsewhere
  set compared 0
  set largest 0.0
  set misses {}
  dict for {key project} $reference {
    if {[lindex $key 0] ne "port"} continue
    incr compared
    if {![dict exists $found $key]} {
      lappend misses "[join [lrange $key 1 3]] none"
      continue
    }
    set difference [expr {[dict get $found $key] - $project}]
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s %+.2f ps" [join [lrange $key 1 3]] $difference]
    }
  }
  dict for {key slack} $found {
    if {[lindex $key 0] eq "port" && ![dict exists $reference $key]} {
      lappend misses "[join [lrange $key 1 3]] new"
    }
  }
  verdict [expr {$compared > 0 && ![llength $misses]}] [format \
    "%d port slacks within %.1f ps of the project SDC's, largest difference %.2f ps, %d off %s" \
    $compared $tolerance $largest [llength $misses] [join [lrange $misses 0 4] {, }]]

  # Shift mode times scan_en as a data input, so its file must give scan_en
  # a budget on both sides. This failed on a copy of the lane's slow shift
  # file with scan_en left out of the data inputs.
  if {$mode eq "shift"} {
    set timed {}
    set untimed 0
    foreach check {setup hold} {
      set key [list port scan_en $corner $check]
      if {[dict exists $found $key]} {
        lappend timed [format "%s %+.2f ps" $check [dict get $found $key]]
      } else {
        lappend timed "$check none"
        incr untimed
      }
    }
    verdict [expr {!$untimed}] "scan_en is timed in shift mode at $corner: [join $timed {, }]"
  }
}

puts "handoff_sdc: $step of $design in $mode mode at $corner done in [expr {[clock seconds] - $started}] s, $failures failures"
if {$failures} {
  exit 1
}
