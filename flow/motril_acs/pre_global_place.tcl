# ANALOG INPUTS
# The IF inputs run straight from their pins to the digitizer's analog pins, so they get no port
# buffer and no repair.
foreach port {adc_vin_p adc_vin_n} {
    [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 1
}

# FENCES AND GUIDES
source $::env(FLOW_SCRIPTS_DIR)/motril_acs/placement_plan.tcl
fence_seed
guide_create
blockage_lift
