# Layout picture of a database for runs/: PICTURE_ODB, PICTURE_OUT, PICTURE_RES (um per pixel),
# PICTURE_GROUPS (instance name patterns, one highlight colour each), PICTURE_NETS (net name patterns,
# drawn in the colours after the groups') and PICTURE_LAYERS (1 shows wires).
read_db $::env(PICTURE_ODB)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Regions" visible true
    if {$::env(PICTURE_LAYERS)} { gui::set_display_controls "Layers/*" visible true }
    set group 0
    foreach pattern $::env(PICTURE_GROUPS) {
        select -type Inst -name $pattern -highlight $group
        incr group
    }
    if {[info exists ::env(PICTURE_NETS)]} {
        foreach pattern $::env(PICTURE_NETS) {
            select -type Net -name $pattern -highlight $group
            incr group
        }
    }
    gui::fit
    save_image -resolution $::env(PICTURE_RES) $::env(PICTURE_OUT)
} false
