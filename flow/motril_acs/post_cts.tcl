# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest register that catches its read data, so the SRAM and
# its catch registers share one arrival. Only a leaf that no clock gate feeds will do, since the SRAM
# must see every edge.
proc free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return 1 }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} { return 0 }
        if {![regexp {__clkbuf|__buf|__clkinv|__inv} $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 1
}

set block [ord::get_db_block]
foreach saved $::sram_clock_pins {
    lassign $saved inst_name pin net_name
    set inst [$block findInst $inst_name]
    set catchers [get_cells -of_objects [all_fanout -flat -endpoints_only \
        -from [get_pins "$inst_name/dout*"]]]
    set sram_box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach cell $catchers {
        set catcher [$block findInst [get_full_name $cell]]
        if {$catcher eq "NULL" || [$catcher findITerm CLK] eq "NULL"} continue
        set leaf [[$catcher findITerm CLK] getNet]
        if {$leaf eq "NULL" || ![free_running $leaf]} continue
        lassign [$catcher getLocation] x y
        set distance [expr {abs($x - ([$sram_box xMin] + [$sram_box xMax]) / 2) + abs($y - ([$sram_box yMin] + [$sram_box yMax]) / 2)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 962 "No catch register found for $inst_name." }
    [$inst findITerm $pin] connect $best
    utl::info FLW 963 [format "%s/%s on %s, %.0f um away" $inst_name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement
repair_clock_nets

source $::env(FLOW_SCRIPTS_DIR)/common/post_cts.tcl
