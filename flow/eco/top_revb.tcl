# Revision B top layout

set design $::env(DESIGN_NAME)
set out_dir $::env(REVB_TOP_DIR)
set reference_lefs [lmap lef $::env(REVB_TOP_REFERENCE_LEFS) {file normalize $lef}]

# Read the technology and every flavour of standard cell
# The flow's list of extra LEFs also names revision A's partition abstracts,
# so those are skipped and revision B's are read in their place.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[file normalize $lef] ni $reference_lefs} {
    read_lef $lef
  }
}

# Read revision B's partition abstracts, noting the library of each
set revb_libs [dict create]
foreach lef $::env(REVB_TOP_LEFS) {
  set before [[ord::get_db] getLibs]
  read_lef $lef
  foreach lib [[ord::get_db] getLibs] {
    if {$lib ni $before} {
      dict set revb_libs $lib $lef
    }
  }
}
if {[dict size $revb_libs] != [llength $::env(REVB_TOP_LEFS)]} {
  puts "top_revb: FAIL, [llength $::env(REVB_TOP_LEFS)] partition LEFs gave [dict size $revb_libs] libraries"
  exit 1
}

# Read revision A's routed top
read_def $::env(REVB_TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect size and pins of each macro in revision A's abstracts
proc reference_macros {files dbu} {
  set macros [dict create]
  foreach path $files {
    set channel [open $path]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
      set keyword [lindex $words 0]
      if {$macro eq ""} {
        if {$keyword eq "MACRO"} {
          set macro [lindex $words 1]
          dict set macros $macro pins [dict create]
        }
        continue
      }
      if {$pin ne ""} {
        switch -- $keyword {
          DIRECTION { set direction [lindex $words 1] }
          USE { set use [lindex $words 1] }
          LAYER { set layer [lindex $words 1] }
          RECT {
            lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x1 y1 x2 y2
            lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
              [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
          }
          END {
            if {[lindex $words 1] eq $pin} {
              dict set macros $macro pins $pin [dict create direction $direction use $use shapes [lsort $shapes]]
              set pin ""
            }
          }
        }
        continue
      }
      switch -- $keyword {
        SIZE {
          dict set macros $macro size [list [expr {round([lindex $words 1] * $dbu)}] \
            [expr {round([lindex $words 3] * $dbu)}]]
        }
        PIN {
          set pin [lindex $words 1]
          set direction ""
          set use SIGNAL
          set shapes {}
        }
        END {
          if {[lindex $words 1] eq $macro} {
            set macro ""
          }
        }
      }
    }
    close $channel
  }
  return $macros
}

# Describe a master's pins in the reference's terms
proc master_pins {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] \
      shapes [lsort $shapes]]
  }
  return $pins
}

set reference [reference_macros $reference_lefs $dbu]
puts "top_revb: [dict size $reference] macros in revision A's partition abstracts"

# Check every partition instance against revision B's abstracts and revision A's
set failures 0
set checked [dict create]
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr partitions
  set name [$master getName]
  set lib [$master getLib]
  if {![dict exists $revb_libs $lib]} {
    puts "FAIL: [$inst getName] has master $name from library [$lib getName], not from a revision B abstract"
    incr failures
    continue
  }
  puts "top_revb: [$inst getName] is $name from [dict get $revb_libs $lib]"
  if {[dict exists $checked $name]} {
    continue
  }
  dict set checked $name 1
  if {![dict exists $reference $name]} {
    puts "FAIL: $name has no abstract among revision A's"
    incr failures
    continue
  }
  set differing 0
  set size [list [$master getWidth] [$master getHeight]]
  set reference_size [dict get $reference $name size]
  if {$size ne $reference_size} {
    puts "FAIL: $name is $size dbu in revision B and $reference_size in revision A"
    incr differing
  }
  set pins [master_pins $master]
  set reference_pins [dict get $reference $name pins]
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $reference_pins]]] {
    if {![dict exists $pins $pin]} {
      puts "FAIL: $name pin $pin is missing in revision B"
      incr differing
    } elseif {![dict exists $reference_pins $pin]} {
      puts "FAIL: $name pin $pin is new in revision B"
      incr differing
    } else {
      set ours [dict get $pins $pin]
      set theirs [dict get $reference_pins $pin]
      foreach key {direction use shapes} {
        if {[dict get $ours $key] ne [dict get $theirs $key]} {
          puts "FAIL: $name pin $pin $key is [dict get $ours $key] in revision B and [dict get $theirs $key] in revision A"
          incr differing
        }
      }
    }
  }
  if {$differing > 0} {
    incr failures
  } else {
    puts "top_revb: PASS, $name is [format %.3f [expr {[$master getWidth] / double($dbu)}]] by\
      [format %.3f [expr {[$master getHeight] / double($dbu)}]] um with [dict size $pins] pins, as in revision A"
  }
}
if {$partitions == 0} {
  puts "FAIL: the top holds no partition instance"
  incr failures
}
if {$failures > 0} {
  puts "top_revb: FAIL, $failures failures, nothing written"
  exit 1
}

# Write revision B's layout
file mkdir $out_dir
write_def $out_dir/$design.def
write_db $out_dir/$design.odb

# Name the DEF's source in its header
set channel [open $out_dir/$design.def r]
set text [read $channel]
close $channel
set channel [open $out_dir/$design.def w]
puts $channel "# Revision B of $design: the routed top of revision A read with revision B's partition abstracts"
puts -nonewline $channel $text
close $channel

# Summarize the layout written
set die [$block getDieArea]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts [format "top_revb: die %.3f by %.3f um, %d partitions, %d cells, %d ports, %d signal nets of which %d routed" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $partitions $cells \
  [llength [$block getBTerms]] $nets $routed]
puts "top_revb: $out_dir/$design.def and $design.odb written"
puts "top_revb: done"
