source $::env(FLOW_SCRIPTS_DIR)/common/tie_padding.tcl

# LAYER ADJUSTMENTS
# Set here rather than for the placer, which would inflate cells by the same factors.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
