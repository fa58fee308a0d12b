set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)

# LIBRARIES
foreach liberty $::env(HANDOFF_LIBERTY_FILES) {
    read_liberty $liberty
}

# NETLIST AND PARASITICS
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Clock ports are left undriven. The mode SDCs give every input a buf_4, whose delay write_timing_model
# would add to every arc (0.3 ns at ss on the partition), and SDC has no command that removes it.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach port [get_ports -quiet [get_full_name $source]] {
            sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
        }
    }
}

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
puts "HANDOFF LIBERTY WRITTEN $design $corner"
