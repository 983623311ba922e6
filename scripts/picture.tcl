# Layout picture of a level

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set level $::env(PICTURE_LEVEL)

# Read the kit, the SRAMs and, for the top, the partitions' abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "pdcp_top"} {
  foreach part {pdcp_lane pdcp_delivery} {
    read_lef build/$part/views/$part.lef
  }
}
read_def $::env(PICTURE_DEF)

# Draw the macros, the pins and the cell density, without the power grid
# and the single cells, which would make the file large
set options {}
foreach control {{Nets/Power} {Nets/Ground} {Instances/StdCells/Combinational}
    {Instances/StdCells/Sequential} {Instances/StdCells/Buffers/Inverters/Timing opt.}
    {Instances/StdCells/Buffers/Inverters/Netlist}} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]

# Show only the clock wires of a routed level, over the cell density
if {[info exists ::env(PICTURE_CLOCK_ONLY)] && $::env(PICTURE_CLOCK_ONLY)} {
  lappend options -display_option [list {Nets/Signal} false]
}
save_image -resolution 0.3 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
