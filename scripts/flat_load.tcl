# Loaded by flat_timing.tcl and clock_insertion.tcl, one corner per session.
# Inputs come from scripts/flat_sta.py through FLAT_* environment variables.

proc flat_setting {name {default ""}} {
    if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} { return $::env(FLAT_$name) }
    if {$default ne ""} { return $default }
    error "flat: FLAT_$name is not set"
}

proc flat_ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

set flat_corner [flat_setting CORNER]
set flat_mode [flat_setting MODE]
set flat_top_netlist [flat_setting TOP_NETLIST none]
set flat_partition_netlist [flat_setting PARTITION_NETLIST]
set flat_top_spef [flat_setting TOP_SPEF none]
set flat_partition_spef [flat_setting PARTITION_SPEF]
set flat_sdc [flat_setting SDC]
set flat_whole [expr {$flat_top_netlist ne "none"}]

# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set project [file normalize [file dirname [info script]]/..]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${flat_corner}.lib
read_liberty $project/macros/acs_digitizer/acs_digitizer_${flat_corner}.lib
# The SRAM has a typical view only, which the SDC derates by 10% at every corner.
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# NETLISTS
read_verilog $flat_partition_netlist
if {$flat_whole} {
    read_verilog $flat_top_netlist
    link_design motril_acs
} else {
    link_design lag_partition
}

# PARASITICS
# Every instance of the partition takes the partition's own SPEF under its instance path.
set flat_partitions {}
if {$flat_whole} {
    set flat_partitions [lsort [lmap cell [get_cells -filter "ref_name == lag_partition" *] { get_full_name $cell }]]
    if {$flat_partitions ne {u_part0 u_part1 u_part2 u_part3}} {
        error "flat: partition instances are {$flat_partitions}, wanted u_part0 to u_part3"
    }
    if {$flat_top_spef ne "none"} { read_spef $flat_top_spef }
    foreach instance $flat_partitions { read_spef -path $instance $flat_partition_spef }
} else {
    read_spef $flat_partition_spef
}

# CONSTRAINTS
# The SDCs read the mode from SIGNOFF_MODE and take port budgets from the built tree.
set ::env(SIGNOFF_MODE) $flat_mode
set ::env(SIGNOFF_CORNER) $flat_corner
set ::clock_tree_built 1
foreach file $flat_sdc { source $file }
set_propagated_clock [all_clocks]
sta::worst_slack -max
sta::worst_slack -min

puts "FLAT LOADED corner $flat_corner mode $flat_mode [expr {$flat_whole ? "top with $flat_partitions" : "partition alone"}]\
      top SPEF [expr {$flat_top_spef eq "none" ? "none" : "read"}]"

# Latency of the active edge at a register clock pin, against the clock's own edge at its source.
# CLK_N and GATE_N pins act on a falling pin transition.
proc flat_pin_latency {pin side} {
    set transition [expr {[regexp {_N$} [get_name $pin]] ? "fall" : "rise"}]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL"} { return "" }
    if {![regexp {\s(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} { return "" }
    set source_edge [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
    list $clock [expr {[$path arrival] * 1e9 - $source_edge}]
}

# Arrival of a pin transition in ns, for pins that are no register clock pins.
proc flat_arrival {pin transition side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL"} { return "" }
    expr {[$path arrival] * 1e9}
}
