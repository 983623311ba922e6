# Placed database to DEF and netlist

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)

# Write the netlist without tap, filler and decap cells, which have no logic
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_NETLIST)
}
puts "export: [file tail $::env(EXPORT_DEF)] written"
