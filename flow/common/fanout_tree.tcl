# Balanced buffer trees for high-fanout control nets (scan enable, resets). The loads are split by
# location, alternately across the wider side at the median, until each group is small enough for
# one buffer; each group gets a buffer at its centre, and the buffers are split again the same way.
# Every load then sits the same number of stages from the root, and no stage drives a long chain.

proc fanout_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set ix [expr {([$box xMin] + [$box xMax]) / 2}]
            set iy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc fanout_split {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set points {}
    foreach iterm $iterms {
        lassign [fanout_center [list $iterm]] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
    set upper [lmap point [lrange $sorted $half end] { lindex $point 2 }]
    concat [fanout_split $lower $limit] [fanout_split $upper $limit]
}

proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Builds the tree below net_name: leaf buffers drive at most leaf_fanout loads, the others at most
# fanout buffers. Returns the number of buffers inserted.
proc fanout_tree {net_name leaf_cell leaf_fanout cell fanout prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error FLW 980 "fanout_tree: no net $net_name" }
    set inserted 0
    set limit $leaf_fanout
    set buffer $leaf_cell
    set level 0
    while {[llength [fanout_loads $net]] > $fanout} {
        set groups [fanout_split [fanout_loads $net] $limit]
        foreach group $groups {
            lassign [fanout_center $group] x y
            set pins [lmap iterm $group { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
            insert_buffer -net $net_name -load_pins $pins -buffer_cell $buffer \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_${level} -net_name ${prefix}_${level}_net
            incr inserted
        }
        utl::info FLW 981 "$net_name level $level: [llength $groups] buffers of $buffer"
        set limit $fanout
        set buffer $cell
        incr level
    }
    return $inserted
}

# Buffers and inverters that repair placed on the net's fanout, found by a walk through them.
proc fanout_buffers {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [fanout_loads $current] {
                set inst [$iterm getInst]
                if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} continue
                lappend found [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return $found
}
