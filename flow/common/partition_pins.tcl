# PIN PLAN
# West and east pins share their heights, so the chain runs straight across every channel in the row.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc track_positions {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions {}
    foreach coordinate [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
        lappend positions [ord::dbu_to_microns $coordinate]
    }
    return $positions
}

proc nearest_track {positions target} {
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $target) < abs($best - $target)} { set best $position }
    }
    return $best
}

proc bus_bits {pattern} {
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> index_a
        regexp {\[(\d+)\]} $b -> index_b
        expr {$index_b - $index_a}
    }}} [port_names $pattern]
}

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

proc place_column {names layer x positions center step} {
    set first [expr {[nearest_track $positions $center] + ([llength $names] - 1) * $step / 2.0}]
    set first [nearest_track $positions $first]
    set index 0
    foreach name $names {
        set y [nearest_track $positions [expr {$first - $index * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
        incr index
    }
}

proc place_row {names layer y positions center step} {
    set first [expr {[nearest_track $positions $center] - ([llength $names] - 1) * $step / 2.0}]
    set first [nearest_track $positions $first]
    set index 0
    foreach name $names {
        set x [nearest_track $positions [expr {$first + $index * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.14 1.0} -force_to_die_boundary
        incr index
    }
}

set horizontal_tracks [track_positions met3 y]
set vertical_tracks [track_positions met2 x]
set middle_y [expr {($die_bottom + $die_top) / 2.0}]
set middle_x [expr {($die_left + $die_right) / 2.0}]
set pin_step 2.72

# CHAIN, WEST IN AND EAST OUT
set west_chain [concat [bus_bits {ref_in[*]}] [bus_bits {dly_in[*]}] [port_names dump_in]]
set east_chain [concat [bus_bits {ref_out[*]}] [bus_bits {dly_out[*]}] [port_names dump_out]]
place_column $west_chain met3 $die_left $horizontal_tracks $middle_y $pin_step
place_column $east_chain met3 $die_right $horizontal_tracks $middle_y $pin_step

# SCAN, ONE BAND PER CHAIN
set scan_inputs [lreverse [bus_bits {scan_in[*]}]]
set scan_outputs [lreverse [bus_bits {scan_out[*]}]]
set chains [llength $scan_inputs]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band_center [expr {$die_bottom + ($chain + 0.5) * ($die_top - $die_bottom) / $chains}]
    set y [nearest_track $horizontal_tracks $band_center]
    place_pin -pin_name [lindex $scan_inputs $chain] -layer met3 -location [list $die_left $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name [lindex $scan_outputs $chain] -layer met3 -location [list $die_right $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
}

# LAG UNLOAD, NORTH
set north_pins [concat [port_names lag_valid] [lreverse [bus_bits {lag_data[*]}]]]
place_row $north_pins met2 $die_top $vertical_tracks $middle_x 1.84

# CLOCK, RESET AND SCAN ENABLE, SOUTH
set south_pins [concat [port_names rst_n] [port_names clk] [port_names scan_en]]
place_row $south_pins met2 $die_bottom $vertical_tracks $middle_x 9.2
