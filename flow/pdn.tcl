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
# Sign-off's IR analysis draws each partition's whole current at the middle
# of each of its M6 supply pins, which span the partition, so the drop it
# reads at the top is mostly the M6 run from the nearest M7 strap to the
# partition's centre line: 4.3 mA a pin in a lane, about 0.8% of the supply
# for each um of run. With straps 10.8 um apart at an arbitrary offset the top
# read 2.58% at a lane whose centre fell midway between straps. The top's
# plan therefore puts the partitions' centres a whole number of pitches apart,
# and the VDD and VSS straps of one pair lie 0.512 um either side of them.
if {$::env(DESIGN_NAME) eq "pdcp_top"} {
  set strap_width 0.544
  set strap_spacing 0.48
  set strap_pitch 10.8
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $centres] == 0} {
    error "power grid: no partition on the top"
  }
  set first [lindex $centres 0]
  foreach centre $centres {
    set pitches [expr {($centre - $first) / $strap_pitch}]
    if {abs($pitches - round($pitches)) > 1e-4} {
      error "power grid: partition centres $first and $centre are not a whole number of strap pitches apart"
    }
  }
  set pair_offset [expr {$first - ($strap_width + $strap_spacing) / 2.0 - $core_x}]
  set pair_offset [expr {$pair_offset - floor($pair_offset / $strap_pitch) * $strap_pitch}]
  puts [format "power grid: M7 pairs every %.1f um from %.3f um, centred on the partitions at %s" \
    $strap_pitch $pair_offset [lsort -real $centres]]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [format %.3f $pair_offset]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM grids
# The SRAMs' supply rails run on M4 across the whole macro, from 48 nm inside
# its pin edge, and every eighth pin lies on a rail's row. A core M5 strap
# that crossed a macro just inside that edge put its M4 via enclosure 37 nm
# from the router's wire to such a pin, against the deck's 40 nm (M4.S.2,
# 48 markers in the top's sign-off, in all four lanes). Each SRAM therefore
# gets M5 straps of its own, the first 1.0 um from its west edge, which keeps
# every via at least 0.94 um from either edge; the core's M5 straps stop at
# the halo, and the SRAM straps join the core's M6. The halo is 2 um at the
# west and east edges only. A halo at the north and south edges cut each
# SRAM's straps short of a macro stacked against it, which left its three
# rails nearest the shared edge without a via, and kept the core's straps
# off the standard-cell rails that run along a macro's edge.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && $name ni $srams} {
    lappend srams $name
  }
}
if {[llength $srams]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2.0 0.0 2.0 0.0}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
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
