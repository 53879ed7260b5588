# Global routing

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(PL_SDC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}

# Route, and keep the congestion report of the first pass
set reports $::env(STAGE_REPORTS)
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global_route: routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair with the routed parasitics, then reroute what moved
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(PL_CAP_MARGIN) \
    -max_utilization $::env(PL_MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# The hold that repair reports is not the hold after legalizing its buffers
# and rerouting (run r11: +5.0 ps reported, -8.1 ps after the reroute, and
# -8.2 ps at sign-off's fast corner). Repair again on the rerouted estimate
# until hold meets its target or the rounds run out.
for {set round 1} {$round <= $::env(GRT_HOLD_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "global_route: hold round %d, worst hold %.2f ps (target %s ps)" \
        $round $hold $::env(GRT_HOLD_TARGET)]
    if {$hold >= $::env(GRT_HOLD_TARGET)} {
        break
    }
    report_checks -path_delay min -group_path_count 20 -format end
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Report
estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_1_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/5_1_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
report_design_area
write_db $::env(STAGE_OUT)
