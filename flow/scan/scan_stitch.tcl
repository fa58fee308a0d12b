# SCAN STITCHING
# Chains are stitched by location after global placement. The scan flip-flops of each clock domain are
# split into bands from south to north, one band a chain, and each chain runs in columns from its
# scan_in pin on the west edge to its scan_out pin on the east edge, up one column and down the next.
# Falling-edge flip-flops lead their chain, so each rising edge reads them before they change, and a
# chain that starts on one gets a lockup latch at its head.

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 911 "Scan port $port not found." }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${port}_net"]
        $bterm connect $net
    }
    return $net
}

# Edge and source of a flip-flop's clock, traced back through buffers, inverters and clock gates.
# The source is the first other cell or the port where the trace stops.
proc scan_clock {inst} {
    set falling 0
    set iterm [$inst findITerm CLK_N]
    if {$iterm ne "NULL"} {
        set falling 1
    } else {
        set iterm [$inst findITerm CLK]
    }
    set source ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set source [$net getName]
        foreach bterm [$net getBTerms] { set source [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} break
        set source [[$driver getInst] getName]
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set falling [expr {!$falling}]
            set iterm [[$driver getInst] findITerm A]
        } elseif {[regexp {__(clk)?buf|__clkdlybuf|__dlygate} $master]} {
            set iterm [[$driver getInst] findITerm A]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set iterm [[$driver getInst] findITerm CLK]
        } else {
            break
        }
    }
    list $falling $source
}

# The lockup latch is open while the clock is low, so it holds during the high phase.
proc scan_root_clock {inst} {
    set iterm [$inst findITerm CLK_N]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
    foreach candidate [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$candidate isOutputSignal]} { return [[[$candidate getInst] findITerm A] getNet] }
    }
    utl::error FLW 914 "No clock source found for [$inst getName]."
}

# Removes a net that drives nothing any more, with the tie or buffer cells that fed only it.
proc scan_drop_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set upstream "NULL"
        if {$driver ne ""} {
            foreach pin [$driver getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} { return }
                if {[$pin isInputSignal]} { set upstream [$pin getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders one band: columns from west to east, alternately upward and downward.
proc scan_order {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set column [expr {int($x / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 20.0]
set no_end_patterns [expr {[info exists ::env(SCAN_NO_CHAIN_END)] ? $::env(SCAN_NO_CHAIN_END) : {}}]
set chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set domains [expr {[info exists ::env(SCAN_DOMAINS)] ? $::env(SCAN_DOMAINS) : [list * $::env(SCAN_CHAINS)]}]

# SCAN FLIP-FLOPS BY DOMAIN AND HEIGHT
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [scan_clock $inst] falling source
    set domain ""
    foreach {pattern count} $domains {
        if {[string match $pattern $source]} { set domain $pattern; break }
    }
    if {$domain eq ""} { utl::error FLW 915 "[$inst getName] is clocked from $source, which no scan domain names." }
    lassign [scan_center $inst] x y
    dict lappend scan_flops $domain [list $y $x [$inst getName] $inst $falling]
}

# STITCH EACH CHAIN
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {pattern count} $domains {
    set members [expr {[dict exists $scan_flops $pattern] ? [dict get $scan_flops $pattern] : {}}]
    set members [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]]
    set total [llength $members]
    if {$total < $count} { utl::error FLW 912 "Only $total scan flip-flops for $count chains in $pattern." }

    for {set band 0} {$band < $count} {incr band} {
        set falling {}
        set rising {}
        foreach item [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            if {[lindex $item 4]} { lappend falling [lindex $item 3] } else { lappend rising [lindex $item 3] }
        }
        set order [concat [scan_order $falling $column_width] [scan_order $rising $column_width]]

        # The chain must not end on a synchronizer's first stage: such a flop moves one place up.
        set tail [lindex $order end]
        foreach no_end $no_end_patterns {
            if {[string match $no_end [$tail getName]] && [llength $order] > 1} {
                set order [lreplace $order end-1 end $tail [lindex $order end-1]]
                break
            }
        }

        set previous [scan_port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
        if {[llength $falling]} {
            set head [lindex $order 0]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] \
                "scan_lockup_$chain"]
            lassign [scan_center $head] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [scan_root_clock $head]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            puts $report "chain $chain lockup [$latch getName]"
        }

        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [scan_net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
            puts $report "chain $chain [expr {[lsearch -exact $falling $inst] >= 0 ? "fall" : "rise"}] [$inst getName]"
        }

        # scan_out is tied low in the RTL: the tie goes, and the chain's last flop drives the port
        # through a buffer of its own, as every switching port has one.
        set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        if {$out_bterm eq "NULL"} { utl::error FLW 916 "Scan port $::env(SCAN_OUT_PORT)\[$chain\] not found." }
        set tie_net [$out_bterm getNet]
        $out_bterm disconnect
        scan_drop_dead $tie_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] \
            "scan_out_buffer_$chain"]
        lassign [scan_center [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm X] connect $port_net
        $out_bterm connect $port_net
        utl::info FLW 913 "Scan chain $chain: [llength $order] flip-flops in $pattern, [llength $falling] on the falling edge."
        incr chain
    }
}
close $report
