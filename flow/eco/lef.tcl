# Abstract LEF of a routed partition

read_db $::env(LEF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "lef: [file tail $::env(LEF_FILE)] written"
