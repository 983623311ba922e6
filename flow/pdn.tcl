# Power grid of each level

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Static IR is budgeted at 1.5% inside a partition. With the SRAMs at their
# planned power and the cells at the default activity, the grid fed over its
# M6 pins drops 0.28% (VDD) and 0.26% (VSS) in a lane at 42 mW, and 0.73% and
# 0.72% in delivery at 47 mW, at the slow corner. The worst points are cells
# in the densest logic. Most of the drop is in the M1 and M2 rails between
# the M5 straps: at a 5.4 um pitch delivery read 1.66%, and halving the M6
# pitch instead gained only 0.06 points. The straps take about 10% of M5
# and 10% of M6.
set top_pins [expr {$::env(DESIGN_NAME) eq "pdcp_top" ? "M7" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $top_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top adds M7 over the whole die. pdngen's stock via arrays between M6
# and M7 break the kit's V6 spacing, so the cuts get a wider pitch.
if {$::env(DESIGN_NAME) eq "pdcp_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM grids
# The SRAMs' supply rails run on M4 across the whole macro, and the M5 straps
# that pass over them take the vias.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && $name ni $srams} {
    lappend srams $name
  }
}
if {[llength $srams]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Partition grids
# A partition's M6 straps are its supply pins, which the top's M7 straps cross.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in {pdcp_lane pdcp_delivery} && $name ni $partitions} {
    lappend partitions $name
  }
}
if {[llength $partitions]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}
