# Timing ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(PL_SDC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)

set reports $::env(STAGE_REPORTS)

# Find clock gates that the tree builder left without a clock
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gates {}
set open_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        if {[[$inst findITerm CLK] getNet] eq "NULL"} {
            lappend open_gates $inst
        }
    }
}

# Time the routed database on extracted wires, in a session of its own
set timing_file [file rootname $::env(STAGE_OUT)]_timing.txt
set spef_file [file rootname $::env(STAGE_OUT)]_routed.spef
set ::env(ECO_TIMING_OUT) $timing_file
set ::env(ECO_SPEF_OUT) $spef_file
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/eco_timing.tcl >@ stdout 2>@ stderr
set timing [read [open $timing_file]]
set setup_slack [dict get $timing setup]
set hold_slack [dict get $timing hold]
set slew_share [dict get $timing slew]
puts [format "eco: setup %.2f ps, hold %.2f ps, slew slack %.1f%% of the limit, %d clock gates without a clock" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] [expr {$slew_share * 100}] [llength $open_gates]]

# Trim the core clock's skew at the typical corner by slowing the flavour of
# the leaf drivers whose registers arrive earliest, in a session of its own
# (flow/eco_clock.tcl), and read back the swaps that it keeps
set clock_swaps {}
if {$::env(ECO_REPAIR) ne "off"} {
    set ::env(ECO_CLOCK_OUT) [file rootname $::env(STAGE_OUT)]_clock_swaps.txt
    exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/eco_clock.tcl >@ stdout 2>@ stderr
    foreach line [split [string trim [read [open $::env(ECO_CLOCK_OUT)]]] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "eco: unreadable line in $::env(ECO_CLOCK_OUT): $line"
        }
        lappend clock_swaps $line
    }
}
set repair [expr {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN) * 1e-12
    || $slew_share < $::env(ECO_SLEW_MARGIN) / 100.0 || [llength $open_gates] > 0
    || [llength $clock_swaps] > 0}]

set mode $::env(ECO_REPAIR)
if {$mode ni {off flavour full}} {
    error "eco: ECO_REPAIR is $mode, not off, flavour or full"
}
if {!$repair || $mode eq "off"} {
    if {$repair} {
        puts "eco: repair is off (ECO_REPAIR off), so the misses above stand"
    } else {
        puts "eco: nothing to repair, so the routing stands as it was"
    }
    # Give the copy its own date, or make takes it for older than its inputs
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file mtime $::env(STAGE_OUT) [clock seconds]
    exit
}

# Write the database, and time it on extracted wires read back from SPEF
proc finish_eco {} {
    global platform reports
    # Write the database before extraction, which drops the router's patches
    write_db $::env(STAGE_OUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file rootname $::env(STAGE_OUT)]_final.spef
    read_spef [file rootname $::env(STAGE_OUT)]_final.spef
    puts "eco: after the ECO"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_3_paths.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_3_hold.rpt
}

# Keep the extracted wires for the repair. Without the source set, the
# resizer would estimate every net again from the global routes, which miss
# the routed clock skew.
read_spef $spef_file
est::set_parasitics_src detailed_routing
puts "eco: before the repair, extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Swap flavours first, which keeps every wire: setup misses take faster cells
# where hold allows, and hold misses slower cells where setup allows
source $::env(FLOW_DIR)/eco_flavour.tcl
read_hold_flavour {slow SS fast FF}

# The clock trim's swaps come first, since they move the clock arrivals that
# the timing swaps below work from
foreach swap $clock_swaps {
    lassign $swap name from to
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "eco: the clock trim's cell $name is not in the design"
    }
    replace_cell $cell $to
}
if {[llength $clock_swaps]} {
    sta::delays_invalid
    puts "eco: [llength $clock_swaps] clock tree cells to a slower flavour for skew"
    report_worst_slack -max
    report_worst_slack -min
}
set setup_swaps [flavour_repair max $::env(ECO_SETUP_MARGIN) $::env(ECO_FLAVOUR_HOLD_GUARD) $::env(ECO_FLAVOUR_ROUNDS)]
set hold_swaps [flavour_repair min $::env(ECO_HOLD_MARGIN) $::env(ECO_FLAVOUR_SETUP_GUARD) $::env(ECO_FLAVOUR_ROUNDS)]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_share [sta::max_slew_check_slack_limit]
puts [format "eco: %d cells to a faster flavour for setup, %d to a slower one for hold; setup %.2f ps, hold %.2f ps, slew slack %.1f%% of the limit" \
    $setup_swaps $hold_swaps [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] [expr {$slew_share * 100}]]
set repair [expr {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN) * 1e-12
    || $slew_share < $::env(ECO_SLEW_MARGIN) / 100.0 || [llength $open_gates] > 0}]
if {!$repair || $mode eq "flavour"} {
    if {$repair} {
        puts "eco: repair is flavour swaps only (ECO_REPAIR flavour), so the misses above stand"
    }
    puts "eco: the routing stands as it was"
    finish_eco
    exit
}

# Upsize the driver of every net whose slew comes within the margin of the
# limit. repair_design cannot serve here, because it rebuilds each net from
# global routes, which a routed database no longer holds (r10: RSZ-0074, and a
# crash when called before incremental routing).
proc upsize_slow_drivers {} {
    set block [ord::get_db_block]
    set limit [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
    set_max_transition $limit [current_design]
    for {set round 1} {$round <= 3} {incr round} {
        set report [file join $::env(STAGE_REPORTS) 5_3_slew_$round.rpt]
        report_check_types -max_slew -violators > $report
        set drivers {}
        foreach line [split [read [open $report]] \n] {
            if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name term_name]} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $term_name] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        puts "eco: slew round $round, [dict size $drivers] drivers within $::env(ECO_SLEW_MARGIN)% of the limit"
        if {![dict size $drivers]} break
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.+x)(\d+)(f?_ASAP7_75t_\w+)$} $master -> stem size tail]} {
                puts "eco: no larger size for $name ($master)"
                continue
            }
            set bigger NULL
            for {set step [expr {$size + 1}]} {$step <= $size + 4 && $bigger eq "NULL"} {incr step} {
                set bigger [[ord::get_db] findMaster $stem$step$tail]
            }
            if {$bigger eq "NULL"} {
                puts "eco: no larger size for $name ($master)"
                continue
            }
            $inst swapMaster $bigger
            puts "eco: $name $master to [$bigger getName]"
        }
    }
    # Take the design limit out of play again: the cells' own limits stay
    set_max_transition 1e6 [current_design]
}

# Unroute the signal nets of a cell, and count them. With a pin bound, clock
# nets and nets of more pins than that are left as they are.
proc unroute_cell_nets {inst {max_pins 0}} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$max_pins > 0 && ([$net getSigType] eq "CLOCK"
                || [llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins)} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Route the unrouted nets in detail. The router can stop on a pin that has
# lost its access points although its net kept its wires (run r11: DRT-1231
# in the third iteration). Unroute every net of that pin's cell and route
# again, a bounded number of times.
proc route_changed_nets {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
        # Keep the router's log, because its error carries only the message ID
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $drc_report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            puts "eco: detailed route done in attempt $attempt"
            return
        }
        set pin_names [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pin_names] == 0} {
            error "eco: detailed route stopped: $message"
        }
        foreach {match pin_name} $pin_names {
            set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: detailed route stopped on $pin_name, whose cell is not in the design"
            }
            set unrouted [unroute_cell_nets $inst]
            puts "eco: attempt $attempt stopped on $pin_name without an access point, $unrouted more nets of [$inst getName] unrouted"
        }
    }
    error "eco: detailed route still stopped after $::env(ECO_ROUTE_ATTEMPTS) attempts"
}

# Note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair hold and then setup on the extracted wires, without the fill, and
# reroute globally what changed
remove_fillers
global_route -start_incremental

# Reconnect every clock gate that the tree builder left without a clock to the
# clock net of the nearest clocked gate. The builder can drop a gate from its
# gate tree while it adds delay buffers, and that gate's registers are then
# not clocked at all.
set reconnected {}
foreach inst $open_gates {
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set nearest NULL
    foreach other $gates {
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "eco: no clocked gate to take a clock from for [$inst getName]"
    }
    $pin connect $nearest
    lappend reconnected $nearest
    puts "eco: [$inst getName] reconnected to [$nearest getName], [format %.2f [expr {double($nearest_distance) / $dbu}]] um from its gate"
}
puts "eco: [llength $reconnected] clock gates reconnected"

upsize_slow_drivers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(PL_MAX_UTILIZATION)

# Mend the endpoints that hold repair leaves under the margin with a delay
# buffer in front of each pin, a round at a time. repair_timing stops at the
# first endpoint that it cannot mend (RSZ-0064), which left 3,085 endpoints
# under a 10 ps margin on r10's routed database. Path ends are read out before
# any edit, since an edit invalidates them.
set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
set hold_buffers 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set found {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_HOLD_MARGIN)] {
        lappend found [get_property $end endpoint] [get_property $end slack]
    }
    set mended 0
    foreach {pin slack} $found {
        if {[get_property $pin is_port] || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_GUARD)} continue
        set load [sta::sta_to_db_pin $pin]
        set net [$load getNet]
        incr hold_buffers
        incr mended
        set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_buffers]
        set buffered [odb::dbNet_create $block eco_hold_net_$hold_buffers]
        $load disconnect
        $load connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation {*}[[$load getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "eco: hold round $round, [expr {[llength $found] / 2}] endpoints under the margin, $mended delay buffers"
    if {!$mended} break
}
report_worst_slack -min
report_tns -min

# Repair setup on the worst fifth of the failing endpoints only. Every repair
# is rerouted incrementally, and a repair of them all took about half an hour
# at global routing.
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_utilization $::env(PL_MAX_UTILIZATION)

# Legalize only the new and resized cells: every other cell is locked where it
# stands, so that its routing stays. Without the lock, legalizing r10's hold
# buffers moved 4,000 other cells and half the nets were rerouted.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Unroute every net that touches a new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    }
}
set unrouted 0
foreach net $reconnected {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
# Take the neighbours of every changed cell in its own row too. Their pins can
# lose the access points that their old wires use, and the router then stops
# (DRT-1231). Cells are binned by location, so that each changed cell is
# compared with the cells of its own bins only.
set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * $dbu)}]
set bin_size [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
        for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] - 1}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}
set neighbours [dict values $neighbours]
puts "eco: [llength $neighbours] cells within $::env(ECO_NEIGHBOUR_REACH) um of a changed cell"
# A neighbour's clock net and its wide nets, such as scan enable, stay
# routed: on r12's routed database, unrouting them took in flops far from any
# change, and two of those stopped the router (DRT-1231).
foreach inst $changed {
    incr unrouted [unroute_cell_nets $inst]
}
foreach inst $neighbours {
    incr unrouted [unroute_cell_nets $inst $::env(ECO_NEIGHBOUR_MAX_PINS)]
}
puts "eco: [llength $changed] cells changed, $unrouted nets unrouted"

# Let the detailed router clear what the incremental global route leaves
# crowded. Without it, run r11's 18,839 rerouted nets stopped the stage
# (GRT-0116), although the global route before detailed routing had no
# overflow.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt

# Fill, and route the changed nets in detail. With nothing changed the
# routing stands as it was, and the detailed router, which takes about 20
# minutes however small the change, is not run.
filler_placement $::env(FILL_CELLS)
global_connect
if {$unrouted > 0} {
    set_routing_layers -signal $::env(DRT_BOTTOM_LAYER)-$::env(DRT_TOP_LAYER)
    route_changed_nets $reports/5_3_eco_drc.rpt
}
check_antennas -report_file $reports/5_3_antennas.rpt

finish_eco
