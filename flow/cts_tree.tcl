# Clock tree build

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
read_sdc $::env(PL_SDC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(PL_SIGNAL_LAYERS) -clock $::env(PL_CLOCK_LAYERS)

# Estimate clock wires on M5, where the tree is routed. The platform's estimate
# assumes a much more resistive layer and overbuilds the tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off the clock. The builder would put the SRAMs on a
# macro tree of their own, clocked well ahead of the registers, so each SRAM
# gets its own branch once the register tree is built.
set srams {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        lappend srams $iterm
        $iterm disconnect
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    }
}
puts "cts: [llength $srams] SRAM clock pins held off the tree, [llength $gates] clock gates"

# Build the trees from the clock ports through the clock gates
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets

# Reconnect any clock gate that the builder left without a clock. The builder
# moves each gate next to the registers it drives and then keys its sinks by
# clock pin position. The two lane coordinate gates drive registers in
# neighbouring bit-slice columns over the same rows, so both can be moved onto
# one spot, and the builder then connects only one of them. The other gate
# takes the clock net of the gate on its spot. A dropped gate with no other gate
# within 1 um stops the stage, because it was lost for some other reason.
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} continue
    lassign [$clock_pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach other $gates {
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [[$other findITerm CLK] getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest_distance > $dbu} {
        error "cts: [$gate getName] has no clock and no clock gate on its spot"
    }
    $clock_pin connect $nearest
    puts [format "cts: %s reconnected to %s, clock pins %.3f um apart" [$gate getName] [$nearest getName] \
        [expr {$nearest_distance / double($dbu)}]]
}

source $::env(FLOW_DIR)/clock_tree.tcl

set core_root [$block findNet core_clk]
estimate_parasitics -placement

# Split tree nets whose far loads see a slow edge. In the small gated trees the
# builder drives up to 15 leaf buffers spread over 100 to 170 um from one
# buffer. Each such net has its loads cut into groups by location, and every
# group gets a buffer at its center. An ungated net is split only when its
# registers are well ahead of the latest, because there the extra stage adds to
# the insertion delay.
#
# A group buffer does not shorten the wire to a lone far load, so a slow net
# with fewer than four loads, or one that is still slow after its split, gets a
# repeater halfway to each slow load that is far from the driver. A near load is
# slow because its driver is weak, which a repeater does not mend. Repeaters go
# in above the latest registers too, and the delay rounds then raise the rest of
# the tree. The port net is left to the port's driver.
set tree_latest [latest_below $core_root]
set split_count 0
set repeat_count 0
set split_gates {}
set split_nets {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    lassign [walk_tree $core_root] nets leaves
    foreach item $nets {
        lassign $item net gate
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set points {}
        set slow {}
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
            set slew [get_property [timing_pin $iterm] slew_max]
            if {$slew >= $::env(CTS_SPLIT_SLEW)} {
                lappend slow [list $iterm $x $y]
            }
            set worst [expr {max($worst, $slew)}]
        }
        if {[llength $slow] == 0} continue

        # Repeat the wire to each far slow load
        if {[llength $points] < 4 || [dict exists $split_nets [$net getName]]} {
            set first_repeat $repeat_count
            lassign [$driver getAvgXY] found driver_x driver_y
            foreach point $slow {
                lassign $point iterm x y
                if {abs($x - $driver_x) + abs($y - $driver_y) < $::env(CTS_REPEAT_DISTANCE) * $dbu} continue
                set middle [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
                insert_buffer -buffer_cell $::env(CTS_SPLIT_BUFFER) -net [get_nets [$net getName]] \
                    -load_pins [timing_pin $iterm] -location $middle -buffer_name clkrepeat_$repeat_count
                incr repeat_count
            }
            if {$repeat_count > $first_repeat} {
                puts [format "cts: %s repeated, %.1f ps at %d of %d loads" [$net getName] $worst [llength $slow] [llength $points]]
                incr changed
            }
            continue
        }
        if {$gate eq "" && [latest_below $net] + $::env(CTS_SPLIT_MARGIN) > $tree_latest} {
            if {$pass == 1} {
                puts [format "cts: %s left with %.1f ps, it leads to the latest registers" [$net getName] $worst]
            }
            continue
        }

        # Cut the loads into strips by x, then each strip into groups by y
        set groups [expr {max(2, int(ceil([llength $points] / double($::env(CTS_SPLIT_GROUP)))))}]
        set strips [expr {int(ceil(sqrt($groups)))}]
        set strip_size [expr {int(ceil([llength $points] / double($strips)))}]
        set group_size [expr {int(ceil($strip_size / ceil($groups / double($strips))))}]
        set points [lsort -real -index 1 $points]
        for {set first 0} {$first < [llength $points]} {incr first $strip_size} {
            set strip [lsort -real -index 2 [lrange $points $first [expr {$first + $strip_size - 1}]]]
            for {set start 0} {$start < [llength $strip]} {incr start $group_size} {
                set pins {}
                set sum_x 0
                set sum_y 0
                set group [lrange $strip $start [expr {$start + $group_size - 1}]]
                foreach point $group {
                    lassign $point iterm x y
                    lappend pins [timing_pin $iterm]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set center [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
                insert_buffer -buffer_cell $::env(CTS_SPLIT_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
                    -location $center -buffer_name clksplit_$split_count
                incr split_count
            }
        }
        if {$gate ne ""} {
            dict set split_gates $gate 1
        }
        dict set split_nets [$net getName] 1
        puts [format "cts: %s split, %.1f ps at %d loads" [$net getName] $worst [llength $points]]
        incr changed
    }
    estimate_parasitics -placement
    if {$changed == 0} break
}
puts "cts: $split_count buffers split slow tree nets, $repeat_count repeaters"

# Take back one builder delay buffer above each split gated tree. The builder
# delayed these gates to meet the ungated tree, and the split has added a stage
# below them since, so the gate is moved to the input of its delay buffer. The
# builder names its delay buffers delaybuf_*.
set bypassed 0
dict for {name flag} $split_gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set delayed_net [$clock_pin getNet]
    set driver [driver_of $delayed_net]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} continue
    set buffer [$driver getInst]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    incr bypassed
    puts "cts: $name moved above [$buffer getName]"

    # Remove the buffer once nothing hangs on it
    if {[llength [$delayed_net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed_net
    }
}
puts "cts: $bypassed gates moved above a builder delay buffer"
estimate_parasitics -placement

# Give each SRAM its own branch: a tap buffer at the nearest pin of an ungated
# tree net a few levels above the registers, and a drive buffer next to the
# clock pin. The 25 fF clock pin at the end of a 40 to 70 um wire broke the slew
# limit when it hung on a tree net directly.
lassign [walk_tree $core_root] nets leaves
set taps {}
foreach leaf $leaves {
    lassign $leaf net driver gate
    if {$gate ne ""} continue
    set tap [$driver getNet]
    for {set level 1} {$level < $::env(CTS_SRAM_LEVEL)} {incr level} {
        set driver_pin [driver_of $tap]
        if {$driver_pin eq "NULL" || ![string match BUF* [[[$driver_pin getInst] getMaster] getName]]} break
        set tap [[[$driver_pin getInst] findITerm A] getNet]
    }
    dict set taps [$tap getName] $tap
}
set tap_master [[ord::get_db] findMaster $::env(CTS_SRAM_TAP_BUFFER)]
set drive_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_count 0
foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y

    # Find the nearest pin of a tap net
    set best ""
    set best_distance 1e30
    dict for {name net} $taps {
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
                set tap_x $pin_x
                set tap_y $pin_y
            }
        }
    }

    # Connect tap buffer, wire, drive buffer and clock pin
    set tap [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$sram_count]
    set drive [odb::dbInst_create $block $drive_master clkbuf_sram_$sram_count]
    set wire [odb::dbNet_create $block clknet_sram_tap_$sram_count]
    set branch [odb::dbNet_create $block clknet_sram_$sram_count]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $wire
    [$drive findITerm A] connect $wire
    [$drive findITerm Y] connect $branch
    $iterm connect $branch

    # Place the tap at the tree pin and the drive buffer 1 um off the clock pin, on the channel side
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    set macro [[$iterm getInst] getBBox]
    if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
        set drive_x [expr {$x + $dbu}]
    } else {
        set drive_x [expr {$x - $dbu - [$drive_master getWidth]}]
    }
    $drive setLocation $drive_x [expr {$y - 2 * $dbu}]
    $drive setPlacementStatus PLACED
    puts [format "cts: %s clock from %s, tap %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr sram_count
}
detailed_placement
estimate_parasitics -placement

# Delay early leaf buffers. Each round puts a delay cell in front of every
# leaf whose earliest register is more than the window ahead of the tree's
# latest register, the slowest cell that does not push the leaf's latest
# register past the tree's latest. A leaf that no cell fits gets the slower
# flavour of its own buffer instead, and once that is used, or on a leaf net
# that also feeds buffers, a buffer on its early registers only. The delay of
# each kind is measured after each round.
set window $::env(CTS_SKEW_WINDOW)
set register_step $::env(CTS_DELAY_STEP)
set slow_step $::env(CTS_SLOW_STEP)
set ladder {}
foreach {name guess} $::env(CTS_DELAY_CELLS) {
    lappend ladder [list [[ord::get_db] findMaster $name] $guess]
}
set leaf_delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_LEAF_BUFFER)]
set tree_latest [latest_below $core_root]
puts [format "cts: latest register at %.1f ps before the delay rounds" $tree_latest]
set delay_count 0
set swap_count 0
set delayed {}
set moved_before {}
set slowed_before {}
for {set round 1} {$round <= $::env(CTS_DELAY_ROUNDS)} {incr round} {
    lassign [walk_tree $core_root] nets leaves

    # Measure the delay that each kind added in the previous round
    set gains {}
    set register_gains {}
    set slow_gains {}
    foreach {pin before} $moved_before {
        lappend register_gains [expr {[balance_arrival $pin] - $before}]
    }
    foreach {pin before} $slowed_before {
        lappend slow_gains [expr {[balance_arrival $pin] - $before}]
    }

    # Measure the leaves
    set plan {}
    foreach leaf $leaves {
        lassign $leaf net driver gate
        set earliest 1e30
        set latest -1e30
        set registers {}
        set mixed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![is_register [[$iterm getInst] getMaster]]} {
                set mixed 1
                continue
            }
            set arrival [balance_arrival [timing_pin $iterm]]
            lappend registers [list $iterm $arrival]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        if {!$mixed} {
            set latest [latest_below $net]
        }
        if {[dict exists $delayed [$net getName]]} {
            lassign [dict get $delayed [$net getName]] kind before
            dict lappend gains $kind [expr {$earliest - $before}]
        }
        if {$earliest < $tree_latest - $window} {
            lappend plan [list $net $driver $earliest $latest $registers $mixed]
        }
    }
    set steps {}
    for {set kind 0} {$kind < [llength $ladder]} {incr kind} {
        lassign [lindex $ladder $kind] master guess
        if {[dict exists $gains $kind]} {
            set measured [dict get $gains $kind]
            set guess [expr {max(3.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
            lset ladder $kind 1 $guess
        }
        lappend steps [format "%s %.1f" [regsub {_ASAP7_75t_} [$master getName] "_"] $guess]
    }
    if {[llength $register_gains]} {
        set register_step [expr {max(5.0, [tcl::mathfunc::max {*}$register_gains])}]
    }
    if {[llength $slow_gains]} {
        set slow_step [expr {max(1.0, [tcl::mathfunc::max {*}$slow_gains])}]
    }

    # Insert the delay cells next to the leaf buffers
    set delayed {}
    set moved_before {}
    set slowed_before {}
    set partial 0
    set slowed 0
    set inserted 0
    foreach item $plan {
        lassign $item net driver earliest latest registers mixed
        set leaf_master [[$driver getInst] getMaster]
        set slow_master [[ord::get_db] findMaster [regsub {_SL$} [$leaf_master getName] _L]]
        set master NULL
        set chosen -1
        set chosen_delay 0
        if {!$mixed} {
            for {set kind 0} {$kind < [llength $ladder]} {incr kind} {
                lassign [lindex $ladder $kind] candidate delay
                if {$latest + $delay <= $tree_latest && $delay > $chosen_delay} {
                    set master $candidate
                    set chosen $kind
                    set chosen_delay $delay
                }
            }
        }
        if {$master ne "NULL"} {
            set input [$driver getNet]
            set moved [list $driver]
            dict set delayed [$net getName] [list $chosen $earliest]
        } elseif {!$mixed && $slow_master ne "NULL" && $slow_master ne $leaf_master && $latest + $slow_step <= $tree_latest + 2.0} {
            [$driver getInst] swapMaster $slow_master
            lappend slowed_before [timing_pin [lindex $registers 0 0]] [lindex $registers 0 1]
            incr slowed
            incr swap_count
            continue
        } else {
            set master $leaf_delay_master
            set input $net
            set moved {}
            foreach register $registers {
                lassign $register iterm arrival
                if {$arrival < $tree_latest - $window && $arrival + $register_step <= $tree_latest + 2.0} {
                    lappend moved $iterm
                    lappend moved_before [timing_pin $iterm] $arrival
                }
            }
            if {[llength $moved] == 0} continue
            incr partial
        }
        set buffer [odb::dbInst_create $block $master clkdelay_$delay_count]
        set output [odb::dbNet_create $block clknet_delay_$delay_count]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
        incr delay_count
    }
    puts [format "cts: round %d, %d early leaves, %d delayed (%s ps), %d on some registers by %.1f ps, %d slowed by %.1f ps" \
        $round [llength $plan] [expr {$inserted - $partial}] [join $steps ", "] $partial $register_step $slowed $slow_step]
    if {$inserted + $slowed == 0} break
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $swap_count leaf buffers slowed"
puts "cts: $delay_count delay buffers"
report_spread "after the delay rounds"

# Legalize the tree buffers
detailed_placement
write_db $::env(STAGE_OUT)
