read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "HANDOFF LEF WRITTEN [[ord::get_db_block] getName]"
