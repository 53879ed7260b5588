# Clock tree

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
read_sdc $::env(PL_SDC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)

# Estimate clock wires on M5, where the tree is routed. The platform's estimate
# assumes a much more resistive layer and overbuilds the tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the SRAM clock pins off the clock. The tree builder would put the SRAMs on
# a macro tree of their own, clocked well ahead of the registers, so they are
# hung on the register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend srams $iterm
    $iterm disconnect
}
puts "cts: [llength $srams] SRAM clock pins held off the tree"

# Build the trees from the clock ports through the clock gates
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets

# Collect the leaf buffers of the core tree: buffers that come from the port
# through buffers only and clock registers directly, each with its output net
# and its location
proc leaf_buffers {port_net} {
    set leaves {}
    set todo [list [list $port_net NULL]]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net driver
        set todo [lrange $todo 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                incr registers
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [list [$out getNet] $iterm]
                    }
                }
            }
        }
        if {$registers > 0 && $driver ne "NULL"} {
            lappend leaves [list $net {*}[[$driver getInst] getLocation]]
        }
    }
    return $leaves
}

# Hang each SRAM on the output net of the nearest leaf buffer, so that it is
# clocked with the registers around it. On the input net of a leaf buffer the
# SRAM would be clocked earlier, which would cover part of its 50 ps input hold
# time, but the longer wire from the higher level broke the clock slew limit.
set leaves [leaf_buffers [$block findNet core_clk]]
puts "cts: [llength $leaves] leaf buffers on the core tree"
foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s clock on %s, nearest leaf buffer %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

# Legalize the tree buffers
detailed_placement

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
# Repair hold with scan_en and test_mode free, so that the scan paths of
# shift mode are repaired together with the functional ones
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the repaired timing
set reports $::env(STAGE_REPORTS)
estimate_parasitics -placement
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
