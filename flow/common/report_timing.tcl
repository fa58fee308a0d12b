# TIMING REPORT OF A STAGE
# Reads one database with both corners and the given SDC mode, and writes the worst paths with their
# start and end points and logic depth.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(ACS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
    set ::clock_tree_built 1
    read_sdc $::env(ACS_SDC_FILE)
}
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nWORST SETUP ENDPOINTS"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow

# Path objects last only until the next search, so each list is printed as soon as it is found.
proc print_paths {paths} {
    foreach path $paths {
        set levels 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
        }
        puts [format "%8.3f  levels %2d  %s -> %s" [get_property $path slack] [expr {$levels - 1}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

puts "\nWORST SETUP PATHS"
print_paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
puts "\nWORST REGISTER TO REGISTER PATHS"
print_paths [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] \
    -group_path_count 15 -endpoint_path_count 1 -sort_by_slack]
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 3 \
    -corner slow

# Worst slack and its logic depth for each top-level instance that holds an endpoint.
puts "\nWORST SETUP PATH BY UNIT"
set unit_worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set unit [regsub {\[\d+\]$} [lindex [split [get_full_name [get_property $path endpoint]] /] 0] {}]
    if {[dict exists $unit_worst $unit]} continue
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
    }
    dict set unit_worst $unit [format "%8.3f  levels %2d  %s -> %s" [get_property $path slack] [expr {$levels - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
dict for {unit line} $unit_worst { puts $line }

puts "\nWORST HOLD ENDPOINTS"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
