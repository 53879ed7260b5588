# Congestion map at global routing

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PL_SIGNAL_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)

# Route again only when the database holds no routes
if {![grt::have_routes]} {
    global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion
}

# Show cells, macros and the congestion heat map only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
