# Latency balancing after the tree is built. The tree builder balances each net it is given on its
# own: the register tree of a root, and each clock gate's tree behind it. A gate then sits at the
# depth of the registers, and its registers one gate and one tree later, about 2 ns behind at ss
# (run 018).

proc balance_arrival {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { utl::error FLW 990 "balance: no pin $pin_name" }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> found]} continue
        if {$found ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

proc balance_mean {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [balance_arrival $pin $clock]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {$count == 0} { return "" }
    expr {$sum / $count}
}

proc balance_pin_name {iterm} { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }

proc balance_is_buffer {master} { regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} [$master getName] }
proc balance_is_gate {master} { regexp {__s?dlclkp} [$master getName] }
# A group buffer (pre_cts.tcl) heads a group of free-running registers and stands for a gate here.
proc balance_is_group {inst} { string match *_group_* [$inst getName] }

# Walks the tree below net through buffers. Returns {nets flops gates macros}: the free-running
# nets, the register clock pins reached without a gate, and the gate and macro clock pins met.
proc balance_walk {net} {
    set nets {}
    set flops {}
    set gates {}
    set macros {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            lappend nets $current
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    lappend macros $iterm
                } elseif {[balance_is_gate $master] || [balance_is_group $inst]} {
                    lappend gates $iterm
                } elseif {[balance_is_buffer $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend flops $iterm
                }
            }
        }
        set frontier $next
    }
    list $nets $flops $gates $macros
}

# Register clock pins behind a gate, through any further gates.
proc balance_gated_flops {gate} {
    set output [[$gate getInst] findITerm GCLK]
    if {$output eq "NULL"} { set output [[$gate getInst] findITerm X] }
    lassign [balance_walk [$output getNet]] nets flops gates macros
    foreach inner $gates { lappend flops {*}[balance_gated_flops $inner] }
    return $flops
}

# Register clock pins below net that no clock gate stops: those on its tree and behind its group
# buffers.
proc balance_free_flops {net} {
    lassign [balance_walk $net] nets flops gates macros
    foreach gate $gates {
        if {[balance_is_group [$gate getInst]]} { lappend flops {*}[balance_gated_flops $gate] }
    }
    return $flops
}

# Group key of a gate: its instance path without the cell and the generate indices.
proc balance_group_key {iterm} {
    regsub {/u_cell$} [[$iterm getInst] getName] {} key
    regsub -all {\\?\[[0-9]+\\?\]} $key {} key
    return $key
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc balance_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1.0e6}
}

proc balance_location {object} {
    if {![catch {$object getInst} inst]} { set object $inst }
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc balance_insert {pin cell location name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [expr {round([lindex $location 0])}]] [ord::dbu_to_microns [expr {round([lindex $location 1])}]]] \
        -buffer_name $name -net_name ${name}_net
    return [[balance_driver [$iterm getNet]] getInst]
}

# Balances the tree of one clock below root_net. Every group of clock gates and every partition
# clock pin gets a tap buffer at its centre, fed by a trunk of its own from the root: clock buffers
# at most trunk_um apart on the straight path. The trunks leave the register tree's nets as the
# tree builder made them. Then every group, the register tree too, gets delay stages at the root
# until its registers meet the latest group's mean. partition_latency is the partitions' own
# latency at the slow corner, from their view. A clock with few free-running registers moves them
# as a group of their own.
proc balance_clock {root_net clock partition_latency} {
    set block [ord::get_db_block]
    set root [$block findNet $root_net]
    set root_location [balance_location [balance_driver $root]]
    lassign [balance_walk $root] nets flops gates macros
    set trunk_um 600.0

    # GROUPS
    set groups [dict create]
    foreach iterm $gates { dict lappend groups [balance_group_key $iterm] $iterm }
    foreach iterm $macros {
        if {[[[$iterm getInst] getMaster] getName] eq "lag_partition"} {
            dict lappend groups [[$iterm getInst] getName] $iterm
        }
    }
    set free_group [expr {[llength $flops] <= 64}]
    if {$free_group && [llength $flops]} { dict set groups $clock/free $flops }

    # TAPS AND TRUNKS
    set taps [dict create]
    set index 0
    dict for {key pins} $groups {
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [balance_location $iterm] ix iy
            set x [expr {$x + $ix / [llength $pins]}]
            set y [expr {$y + $iy / [llength $pins]}]
        }
        set names [lmap iterm $pins { balance_pin_name $iterm }]
        foreach iterm $pins {
            if {[$iterm getNet] eq "NULL"} { $iterm connect $root }
        }
        if {[llength $pins] == 1 && [balance_is_group [[lindex $pins 0] getInst]]} {
            # A group buffer is its group's tap.
            set input [lindex $pins 0]
        } else {
            insert_buffer -net [[[lindex $pins 0] getNet] getName] -load_pins $names -load_pins_on_diff_nets \
                -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
                -buffer_name ${clock}_tap_$index -net_name ${clock}_tap_${index}_net
            set tap [[balance_driver [[lindex $pins 0] getNet]] getInst]
            set input [$tap findITerm A]
        }
        $input disconnect
        $input connect $root
        set head [balance_pin_name $input]
        lassign $root_location root_x root_y
        set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / 1000.0}]
        set stages [expr {max(1, int(ceil($length / $trunk_um)))}]
        for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
            # The first stage stands a little way out on its own path, not at the mux: 21 groups'
            # trunks and delay stages in one spot overflowed met3 and met4, which alone carry
            # clocks there (run 024, 204 overflows).
            set offset [expr {min(120.0, $length / 2.0)}]
            set along [expr {($offset + ($length - $offset) * $stage / $stages) * 1000.0}]
            # A group south of the SRAM rows is reached down the mux's column gap first, since a
            # stage along a row there would stand on an SRAM; every other group along the row first.
            set dx [expr {abs($x - $root_x)}]
            set dy [expr {abs($y - $root_y)}]
            if {$y < $root_y - 300000} {
                if {$along <= $dy} {
                    set location [list $root_x [expr {$root_y - $along}]]
                } else {
                    set location [list [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $dy)}] $y]
                }
            } elseif {$along <= $dx} {
                set location [list [expr {$root_x + ($x > $root_x ? 1 : -1) * $along}] $root_y]
            } else {
                set location [list $x [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $dx)}]]
            }
            set head [balance_pin_name [[balance_insert $head sky130_fd_sc_hd__clkbuf_16 $location ${clock}_trunk_$index] findITerm A]]
        }
        set sinks {}
        set offset 0.0
        foreach iterm $pins {
            set master [[$iterm getInst] getMaster]
            if {[balance_is_gate $master] || [balance_is_group [$iterm getInst]]} {
                lappend sinks {*}[lmap flop [balance_gated_flops $iterm] { balance_pin_name $flop }]
            } elseif {![$master isBlock]} {
                lappend sinks [balance_pin_name $iterm]
            } else {
                lappend sinks [balance_pin_name $iterm]
                set offset $partition_latency
            }
        }
        dict set taps $key [list $head $sinks $offset]
        utl::info FLW 995 [format "%s: trunk of %d buffers over %.0f um" $key $stages $length]
        incr index
    }

    # The register tree of a larger clock stays as built, with its root buffers as the group's head.
    if {!$free_group} {
        set heads {}
        foreach iterm [$root getITerms] {
            if {![$iterm isInputSignal] || ![balance_is_buffer [[$iterm getInst] getMaster]]} continue
            if {[string match ${clock}_trunk_* [[$iterm getInst] getName]]} continue
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] eq "NULL"} continue
            lassign [balance_walk [$output getNet]] below reached
            if {[llength $reached]} { lappend heads [balance_pin_name $iterm] }
        }
        dict set taps $clock/tree [list $heads [lmap iterm $flops { balance_pin_name $iterm }] 0.0]
    }

    # EMPTIED BUFFERS
    # The tree builder's buffers that drove only gates and partition pins now drive nothing but the
    # dummy loads that it added for balance. One such branch hung 1.4 mm of wire on the clock mux
    # and took it from about 0.35 to 1.22 ns at ss (run 023). Its dummy loads go, and the buffers.
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [lindex [balance_walk $root] 0] {
            set driver [balance_driver $net]
            if {$driver eq "NULL"} continue
            set dummies {}
            set real 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[string match clkload* [[$iterm getInst] getName]]} {
                    lappend dummies [$iterm getInst]
                } else {
                    incr real
                }
            }
            if {$real} continue
            foreach dummy $dummies {
                foreach output [$dummy getITerms] {
                    set dummy_net [$output getNet]
                    if {![$output isOutputSignal] || $dummy_net eq "NULL"} continue
                    $output disconnect
                    if {[llength [$dummy_net getITerms]] == 0 && [llength [$dummy_net getBTerms]] == 0} { odb::dbNet_destroy $dummy_net }
                }
                odb::dbInst_destroy $dummy
                incr removed
            }
            set inst [$driver getInst]
            if {![balance_is_buffer [$inst getMaster]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set changed 1
            break
        }
    }
    utl::info FLW 996 "$clock: removed $removed buffers that drove nothing"

    # DELAY STAGES
    set target ""
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set means [dict create]
        dict for {key tap} $taps {
            lassign $tap heads sinks offset
            dict set means $key [expr {[balance_mean $sinks $clock] + $offset}]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values [dict filter $means script {key value} { expr {![string match u_part* $key]} }]]]
        }
        set trimmed 0
        dict for {key tap} $taps {
            lassign $tap heads sinks offset
            set late [expr {[dict get $means $key] - $target}]
            utl::info FLW 991 [format "%s round %d: %s %+.3f ns from the target %.3f ns" $clock $round $key $late $target]
            if {$late >= -0.15} continue
            set cell [expr {$late < -0.7 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
            set new_heads {}
            foreach head $heads {
                # Beside the head it delays, so that each group's stages stand apart.
                set delay [balance_insert $head $cell [balance_location [[ord::get_db_block] findITerm $head]] ${clock}_delay]
                lappend new_heads [balance_pin_name [$delay findITerm A]]
            }
            dict set taps $key [list $new_heads $sinks $offset]
            incr trimmed
        }
        if {$trimmed == 0} break
    }
    return $target
}

# Delay stages on a mux's scan clock input, so that the two trees meet in the test modes.
proc balance_scan_delay {mux_pin stages {cell sky130_fd_sc_hd__clkdlybuf4s50_2}} {
    set inst [[ord::get_db_block] findInst [file dirname $mux_pin]]
    lassign [balance_location [$inst findITerm [file tail $mux_pin]]] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [[$inst findITerm [file tail $mux_pin]] getNet]
        insert_buffer -net [$net getName] -load_pins [list $mux_pin] -buffer_cell $cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_delay -net_name scan_delay_net
    }
}
