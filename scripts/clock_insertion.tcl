source [file dirname [info script]]/flat_load.tcl

set limit 6.0
set failures {}

# TREE ROOT
# The correlator tree starts at the digitizer's clk_out. A partition alone starts at its clk port,
# where its clock is defined with no source latency.
if {$flat_whole} {
    set clock clk_corr
    set root u_digitizer/clk_out
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set root_rise [flat_arrival [get_pins $root] rise max]
    set root_fall [flat_arrival [get_pins $root] fall max]
    if {$root_rise eq "" || $root_fall eq ""} {
        puts "CLOCK INSERTION FAIL: no clock arrival at $root"
        exit 1
    }
    set root_latency [expr {max($root_rise, $root_fall - $half_period)}]
} else {
    set clock [get_name [lindex [all_clocks] 0]]
    set root clk
    set root_latency 0.0
}
puts [format "ROOT %s at %.3f ns" $root $root_latency]

# SINKS
set sinks {}
foreach pin [all_registers -clock_pins -clock $clock] {
    # Macro clock pins (digitizer, SRAMs) are no flops of the tree.
    if {![string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latency [flat_pin_latency $pin max]
    if {$latency eq ""} {
        lappend failures "no arrival at [get_full_name $pin]"
        continue
    }
    lappend sinks [list [expr {[lindex $latency 1] - $root_latency}] [get_full_name $pin]]
}
if {$sinks eq {}} {
    puts "CLOCK INSERTION FAIL: no register clocked by $clock"
    exit 1
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set longest [lindex $sinks 0 0]
set shortest [lindex $sinks end 0]
puts [format "INSERTION %d sinks, max %.3f ns, min %.3f ns, limit %.1f" [llength $sinks] $longest $shortest $limit]
puts "LONGEST"
foreach sink [lrange $sinks 0 9] {
    puts [format "  %.3f %s" {*}$sink]
}
puts "SHORTEST"
foreach sink [lrange $sinks end-4 end] {
    puts [format "  %.3f %s" {*}$sink]
}
if {$flat_whole} {
    foreach instance $flat_partitions {
        set inside [lsearch -all -inline -glob -index 1 $sinks "$instance/*"]
        if {$inside eq {}} {
            lappend failures "no sink inside $instance"
            continue
        }
        puts [format "  %s max %.3f min %.3f" $instance [lindex $inside 0 0] [lindex $inside end 0]]
    }
}
if {$longest > $limit} {
    lappend failures [format "insertion %.3f ns at %s" $longest [lindex $sinks 0 1]]
}

# VERDICT
if {$failures ne {}} {
    puts "CLOCK INSERTION FAIL: [join [lrange $failures 0 19] {; }]"
    exit 1
}
if {!$flat_whole} {
    puts "CLOCK INSERTION PARTIAL: partition alone, from its clk port"
    exit 2
}
puts "CLOCK INSERTION PASS"
