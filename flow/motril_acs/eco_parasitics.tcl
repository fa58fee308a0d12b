# Parasitics of the ECO steps: the kit's extraction rules of each corner and its resistance of each
# cut, as sign-off extracts. The flow's own rules missed a 5.6 ns slew at ss on two long nets of the
# correction unit (run 022). Extract after the database is written: extraction leaves
# non-orthogonal wires that stop a later detailed route in the same session (DRT-1010, run 022).
proc eco_write_spef {stem corners} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        set rule [dict get {slow max typical nom fast min} $corner]
        extract_parasitics -ext_model_file $rules.$rule.calibre
        write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
}
