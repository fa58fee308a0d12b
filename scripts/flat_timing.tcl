source [file dirname [info script]]/flat_load.tcl

set failures {}
set slow [string match ss_* $flat_corner]
set skew_limit 0.1
set catch_limit 0.5
set full_report [flat_setting REPORT 0]

# SETUP AND HOLD
# Setup is judged at the slow corner only, hold at both.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "SETUP wns %.3f tns %.3f" $setup_wns $setup_tns]
puts [format "HOLD wns %.3f tns %.3f" $hold_wns $hold_tns]
if {$slow && $setup_wns < 0} { lappend failures "setup wns [format %.3f $setup_wns]" }
if {$hold_wns < 0} { lappend failures "hold wns [format %.3f $hold_wns]" }
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# CHECK TYPES
# Full reports only: every endpoint counted under its check, and the three worst paths of setup,
# hold, recovery and removal in full. Endpoint pins outlive the search, path ends do not.
if {$full_report} {
    set checks [dict create]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            dict lappend checks [$end check_role] [list [get_property $end slack] [get_property $end endpoint] $side]
        }
    }
    foreach role {setup hold recovery removal} {
        if {![dict exists $checks $role]} { puts "CHECK $role none" }
    }
    dict for {role ends} $checks {
        set worst ""
        set total 0.0
        set violating 0
        foreach end $ends {
            set slack [lindex $end 0]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr violating
            }
        }
        puts [format "CHECK %s %d endpoints, worst %.3f ns, tns %.3f ns, %d violating" $role [llength $ends] \
            $worst $total $violating]
    }
    foreach role {setup hold recovery removal} {
        if {![dict exists $checks $role]} continue
        puts "WORST $role PATHS"
        foreach end [lrange [lsort -real -index 0 [dict get $checks $role]] 0 2] {
            report_checks -path_delay [lindex $end 2] -to [lindex $end 1] -format full_clock_expanded -digits 3
        }
    }
}

if {!$flat_whole} {
    puts "FLAT TIMING PARTIAL: partition alone, so partition clock pins, boundary paths and SRAM catch are not measured"
    if {$failures ne {}} {
        puts "FLAT TIMING FAIL: [join $failures {; }]"
        exit 1
    }
    exit 2
}

# PARTITION CLOCK PINS
# A hierarchical pin has no timing vertex, so the pin is read at the loads of its net inside the partition.
set pin_arrivals {}
foreach instance $flat_partitions {
    set loads [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
    set latest ""
    foreach load $loads {
        set arrival [flat_arrival $load rise max]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
    }
    if {$latest eq ""} {
        lappend failures "$instance/clk has no clock arrival"
        continue
    }
    puts [format "CLOCK PIN %s/clk %.3f ns" $instance $latest]
    lappend pin_arrivals $latest
}
if {[llength $pin_arrivals] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    puts [format "CLOCK PIN SPREAD %.3f ns, limit %.1f at ff" $spread $skew_limit]
    if {!$slow && $spread > $skew_limit} { lappend failures [format "partition clock pins spread %.3f ns" $spread] }
}

# BOUNDARY PATHS
proc boundary_paths {label args} {
    upvar failures failures
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
        if {$ends eq {}} {
            lappend failures "no $side path for $label"
            puts "BOUNDARY $label $side none"
            continue
        }
        set end [lindex $ends 0]
        set slack [expr {[get_property $end slack]}]
        puts [format "BOUNDARY %s %s slack %.3f from %s to %s" $label $side $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$slack < 0 && ($side eq "min" || $::slow)} { lappend failures [format "%s %s slack %.3f" $label $side $slack] }
        if {$::full_report} {
            report_checks -path_delay $side {*}$args -format full_clock_expanded -digits 3
        }
    }
}

set chain_ports {ref dly dump}
if {$flat_mode ne "func"} { lappend chain_ports scan }
for {set part 0} {$part < 3} {incr part} {
    set next [expr {$part + 1}]
    set inputs {}
    foreach port $chain_ports {
        set inputs [concat $inputs [get_pins "u_part$next/${port}_in*"]]
    }
    boundary_paths "chain u_part$part to u_part$next" -through $inputs
}
for {set part 0} {$part < 4} {incr part} {
    if {$flat_mode ne "func"} continue
    boundary_paths "lag_data u_part$part to integrator" -through [get_pins "u_part$part/lag_data*"]
}
# Full reports also take the worst paths through every partition pin.
if {$full_report} {
    foreach instance $flat_partitions {
        set inputs {}
        foreach pin [get_pins -filter "direction == input" $instance/*] {
            if {[get_full_name $pin] ne "$instance/clk"} { lappend inputs $pin }
        }
        boundary_paths "into $instance" -through $inputs
        boundary_paths "out of $instance" -through [get_pins -filter "direction == output" $instance/*]
    }
}

# SRAM READ CATCH
# The SRAM drops its read data about 1 ns after the next rising edge, and no Liberty arc covers it.
# Each register fed by a read port must be clocked at most 0.5 ns after that port's clock pin.
set srams [get_cells -hier -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $srams] != 8} { lappend failures "[llength $srams] SRAMs found, wanted 8" }
set register_clock [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
set worst_catch ""
set catch_count 0
set late_catches 0
if {$flat_mode eq "func"} {
    foreach sram $srams {
        set sram_name [get_full_name $sram]
        foreach port {0 1} {
            set clock_pin [get_pins $sram_name/clk$port]
            set sram_latency [flat_pin_latency $clock_pin max]
            set sram_early [flat_pin_latency $clock_pin min]
            if {$sram_latency eq "" || $sram_early eq ""} {
                lappend failures "$sram_name/clk$port has no clock arrival"
                continue
            }
            set catchers [find_timing_paths -path_delay max -through [get_pins $sram_name/dout$port*] \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set caught 0
            foreach end $catchers {
                set register [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
                if {![dict exists $register_clock $register]} continue
                set late [flat_pin_latency [dict get $register_clock $register] max]
                set early [flat_pin_latency [dict get $register_clock $register] min]
                if {$late eq "" || $early eq ""} continue
                set difference [expr {max([lindex $late 1] - [lindex $sram_latency 1], \
                                           [lindex $early 1] - [lindex $sram_early 1])}]
                incr caught
                if {$worst_catch eq "" || $difference > [lindex $worst_catch 0]} {
                    set worst_catch [list $difference $register $sram_name/clk$port]
                }
                if {$difference > $catch_limit} { incr late_catches }
            }
            puts [format "SRAM CATCH %s/clk%d %d registers" $sram_name $port $caught]
            if {$caught == 0} { lappend failures "no catch register found for $sram_name/dout$port" }
            incr catch_count $caught
        }
    }
    if {$worst_catch ne ""} {
        puts [format "SRAM CATCH WORST %.3f ns, %s against %s, limit %.1f" {*}$worst_catch $catch_limit]
    }
    if {$late_catches > 0} {
        lappend failures [format "%d of %d SRAM catch registers over %.1f ns, worst %.3f at %s" $late_catches \
            $catch_count $catch_limit {*}[lrange $worst_catch 0 1]]
    }
}

# VERDICT
if {[llength $failures] > 20} {
    set failures [concat [lrange $failures 0 19] [list "and [expr {[llength $failures] - 20}] more"]]
}
if {$failures ne {}} {
    puts "FLAT TIMING FAIL: [join $failures {; }]"
    exit 1
}
puts "FLAT TIMING PASS"
