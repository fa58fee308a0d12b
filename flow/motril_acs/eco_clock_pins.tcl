# Clock pins of the ECO: procedures shared by the structure step (eco_structure.tcl) and the repair
# step (eco.tcl). Needs clock_balance.tcl and fanout_tree.tcl.

# Arrival of the latest rising clock edge of clock at pin_name in one corner (slow or fast) only:
# balance_arrival takes the latest over the loaded corners. Without required, a pin that the clock
# does not reach gives an empty string.
proc eco_corner_arrival {pin_name clock corner {required 1}} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 1020 "eco: no pin $pin_name" }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> found_corner found]} continue
        if {$found ne $clock || $found_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq "" && $required} { utl::error FLW 1021 "eco: no $clock arrival at $pin_name in corner $corner" }
    return $latest
}

# Buffers that keep the clock's polarity: an inverter ends a walk, so that a register behind one
# never moves to a leaf of the other polarity.
proc eco_is_buffer {master} { regexp {__(clkbuf|buf|clkdlybuf|dlygate)} [$master getName] }

# The clock source above a clock net: the first driver, walking up through buffers, that is not a
# buffer (a clock gate, a clock mux, an inverter, a port or the digitizer). Group, trunk, tap and delay
# buffers are buffers here, so that every free-running register of a clock has the clock mux as its
# source.
proc eco_clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [balance_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![eco_is_buffer [$inst getMaster]]} { return [balance_pin_name $driver] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Leaf nets below a clock source: nets that a buffer drives, with at least one register clock pin
# and no macro on them. Returns a list of {net location-of-driver}.
proc eco_leaf_nets {source_pin} {
    set block [ord::get_db_block]
    set output [$block findITerm $source_pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
    lassign [balance_walk_all [$output getNet]] nets
    set leaves {}
    foreach net $nets {
        set driver [balance_driver $net]
        if {$driver eq "NULL" || ![eco_is_buffer [[$driver getInst] getMaster]]} continue
        set registers 0
        set blocks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { incr blocks; continue }
            if {[balance_is_buffer $master] || [balance_is_gate $master]} continue
            if {[$master getName] eq "sky130_fd_sc_hd__diode_2"} continue
            incr registers
        }
        if {$registers && !$blocks} { lappend leaves [list $net [balance_location $driver]] }
    }
    return $leaves
}

# Like balance_walk, but through group buffers too: every net below net that non-inverting buffers
# reach.
proc balance_walk_all {net} {
    set nets {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            lappend nets $current
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || ![eco_is_buffer [$inst getMaster]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    list $nets
}

# Groups of at most limit pins within extent_um (half perimeter), split in halves by place.
proc eco_split_near {iterms limit extent_um} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [fanout_center [list $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {[llength $iterms] <= $limit && ($extent <= $extent_um || [llength $iterms] == 1)} { return [list $iterms] }
    set groups {}
    foreach half [fanout_split $iterms [expr {max(1, [llength $iterms] / 2)}]] {
        lappend groups {*}[eco_split_near $half $limit $extent_um]
    }
    return $groups
}

# Gives each register clock pin in iterms a leaf of its own clock source:
# 1. the nearest leaf net below the same source whose driver stands within near_um of the pin;
# 2. else, on a net that drives buffers, the output net of the nearest such buffer;
# 3. else a clock buffer (clkbuf_8) of its own by the pins, at most 12 pins within 150 um to each,
#    fed from the nearest leaf of the source (or the pins' own net where the source has none).
# Returns {to_leaf to_buffer_output buffers}.
proc eco_clock_pins {iterms near_um} {
    set block [ord::get_db_block]
    set leaves_of [dict create]
    set to_leaf 0
    set to_output 0
    set buffers 0
    set rest [dict create]
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [eco_clock_source $net]
        if {$source eq ""} { dict lappend rest [list $net ""] $iterm; continue }
        if {![dict exists $leaves_of $source]} { dict set leaves_of $source [eco_leaf_nets $source] }
        set location [balance_location $iterm]
        set best ""
        set best_distance 0.0
        foreach leaf [dict get $leaves_of $source] {
            lassign $leaf leaf_net leaf_location
            set distance [balance_distance $leaf_location $location]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance * 1000.0 <= $near_um} {
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
            }
            incr to_leaf
            continue
        }
        # A trunk net: the nearest buffer that it drives.
        set outputs {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || ![eco_is_buffer [[$load getInst] getMaster]]} continue
            set output [[$load getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend outputs [list [$output getNet] [balance_location $load]] }
        }
        if {[llength $outputs]} {
            set target [lindex [lsort -real -index 1 [lmap output $outputs { list [lindex $output 0] [balance_distance [lindex $output 1] $location] }]] 0 0]
            $iterm disconnect
            $iterm connect $target
            incr to_output
            continue
        }
        # The nearest leaf of the source feeds the buffer; without one, the pin's own net.
        set feed $net
        if {$best ne ""} { set feed $best }
        dict lappend rest [list $feed $source] $iterm
    }
    dict for {key pins} $rest {
        lassign $key feed source
        foreach group [eco_split_near $pins 12 150.0] {
            foreach iterm $group {
                if {[$iterm getNet] ne $feed} {
                    $iterm disconnect
                    $iterm connect $feed
                }
            }
            lassign [fanout_center $group] x y
            insert_buffer -net [$feed getName] -load_pins [lmap iterm $group { balance_pin_name $iterm }] \
                -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_pin_buffer -net_name clock_pin_net
            incr buffers
        }
    }
    list $to_leaf $to_output $buffers
}

# Register clock pins (not macros) whose slew at the loaded corners exceeds limit_ns.
proc eco_slow_clock_pins {limit_ns} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set vertex [lindex [$pin vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) < $limit_ns * 1e-9} continue
        lappend slow [sta::sta_to_db_pin $pin]
    }
    return $slow
}
