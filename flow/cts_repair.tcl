# Clock tree repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_design $::env(STAGE_IN)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# A tie cell beside each group of loads of a tie net (flow/ties.tcl)
source $::env(FLOW_DIR)/ties.tcl
split_tie_nets $::env(CTS_TIE_RADIUS)

# Read the constraints again with the tree built, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PL_SDC)
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)

# Repair hold with scan_en and test_mode free, so that the scan paths of shift
# mode are repaired together with the functional ones
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_delay $::env(CTS_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Repair setup once more, because legalizing the hold buffers can push a
# repaired path back under its margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)
detailed_placement

# Mirror cells where that shortens their nets, in a fixed order
source $::env(FLOW_DIR)/mirror.tcl
puts "cts: [mirror_cells] cells mirrored"
check_placement -verbose

# Report the tree and the repaired timing
set reports $::env(STAGE_REPORTS)
estimate_parasitics -placement
report_spread "after repair"
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew
report_clock_latency -clock core_clk > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_design_area
write_db $::env(STAGE_OUT)
