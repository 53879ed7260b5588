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
repair_hold_delay $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Hold at the SRAM inputs. An SRAM asks 50 ps of hold and its clock pin sits
# about 30 ps after the registers that feed it, and detailed routing took
# the hold of one write-data pin 12.4 ps or more below this stage's estimate
# in run r12 (u_front.u_corr0.u_macro/wd_in[17], a register and an inverter
# with no hold buffer). Every SRAM input under a larger margin gets a delay
# cell beside its pin, where its setup slack allows, ahead of the hold rounds
# below, which then repair whatever it leaves. The cell is a weak delay cell:
# a BUFx2 there (a trial on r12's global routes) drove the long wire to the
# pin faster than the inverter in front of it had, and took the pin from
# +5 ps to -18.3 ps. Pins and slacks are read out before any edit.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
                || [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} continue
        set pin [get_pins [$inst getName]/[$mterm getName]]
        set hold [get_property $pin slack_min]
        if {$hold < $::env(GRT_SRAM_HOLD_MARGIN) && [get_property $pin slack_max] > $::env(GRT_SRAM_HOLD_SETUP_GUARD)} {
            lappend sram_pins $iterm
        }
    }
}
set hold_master [[ord::get_db] findMaster $::env(GRT_SRAM_HOLD_BUFFER)]
global_route -start_incremental
set count 0
foreach iterm $sram_pins {
    incr count
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master sram_hold_$count]
    set buffered [odb::dbNet_create $block sram_hold_net_$count]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
puts "global_route: $count SRAM inputs under $::env(GRT_SRAM_HOLD_MARGIN) ps of hold took a delay buffer"

# The hold that repair reports is not the hold after legalizing its buffers
# and rerouting (run r11: +5.0 ps reported, -8.1 ps after the reroute, and
# -8.2 ps at sign-off's fast corner). Repair again on the rerouted estimate
# until hold meets its target or the rounds run out.
# A global routing estimate keeps the nets that edits outside a repair have
# marked invalid (detailed placement, the SRAM delay cells), and repair_timing
# then stops on EST-0104 (run r19, round 1). A placement estimate clears
# them, and the global routing estimate then replaces every routed net's
# parasitics.
for {set round 1} {$round <= $::env(GRT_HOLD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "global_route: hold round %d, worst hold %.2f ps (target %s ps)" \
        $round $hold $::env(GRT_HOLD_TARGET)]
    if {$hold >= $::env(GRT_HOLD_TARGET)} {
        break
    }
    report_checks -path_delay min -group_path_count 20 -format end
    repair_hold_delay $::env(GRT_HOLD_MARGIN)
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
