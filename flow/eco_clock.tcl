# Clock skew trim on the routed database, at the typical corner
#
# The specification holds the core clock's skew under its target at TT, as
# the own clock tree check measures it: from the earliest arrival (min) to
# the latest (max) over the registers, on extracted wires and without
# derates. The tree builder balances on estimated wires, and run r13's final
# layout came out at 34.7 ps against 30 ps: its latest registers sit under
# one gated branch of a solver slice, behind three delay buffers that the
# builder added to balance it, and its earliest under a few leaf buffers of
# the register tree. The tree's buffers are SLVT already, so the latest
# registers cannot be made earlier by flavour. This step makes the earliest
# ones later instead: a leaf driver all of whose registers arrive before the
# window takes the next slower flavour (SLVT, LVT, RVT), which keeps its
# outline and pins and so every wire; a leaf driver at RVT already passes the
# swap to the buffer that feeds it alone, if there is one. A swap that would make its registers
# the latest, or take their clock-pin slew over the guard, is taken back.
# Where that chain has no slower flavour left either, the nearest buffer up
# the tree that has one is slowed although it feeds other leaves too, one
# such buffer at a time, and kept only where no register of the clock then
# comes later than the latest before and neither a register's clock-pin slew
# nor the slew at a pin that the buffer drives passes the guard (run r16
# stopped at 32.0 ps on such a leaf).
#
# The step runs in a session of its own at TT, on the parasitics that the
# ECO stage has just extracted, and writes the swaps that it keeps for the
# ECO session (one line each: instance, old cell, new cell). Settings
# (ps): ECO_CLOCK_SKEW_TARGET, ECO_CLOCK_SLEW_GUARD, ECO_CLOCK_ROUNDS.

source $::env(FLOW_DIR)/eco_flavour.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

read_db $::env(STAGE_IN)
# The slower flavour's abstract, where the database lacks it
set vt $::env(ECO_HOLD_VT)
set tag [dict get {RVT R LVT L SLVT SL} $vt]
if {[[ord::get_db] findLib asap7sc7p5t_28_${tag}_1x_220121a] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
# Typical libraries of every flavour that the layout may hold
foreach flavour [lsort -unique [concat $::env(FLOW_VT) RVT $vt]] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(PL_SDC)
set_propagated_clock [all_clocks]
# Nominal delays, as the clock tree check measures them
unset_timing_derate
read_spef $::env(ECO_SPEF_OUT)

set target $::env(ECO_CLOCK_SKEW_TARGET)
set slew_guard $::env(ECO_CLOCK_SLEW_GUARD)

# The core clock's register clock pins (not the SRAMs' or the clock gates'),
# grouped by the cell that drives their clock net
set leaves {}
set leaf_cells {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "eco_clock: the clock net of [get_full_name $pin] has [llength $driver] drivers"
    }
    set driver_cell [get_cells -of_objects $driver]
    dict lappend leaves [get_full_name $driver_cell] $pin
    dict set leaf_cells [get_full_name $driver_cell] $driver_cell
}

# Earliest and latest arrival of the registers of one leaf, and their worst slew
proc leaf_figures {pins} {
    set early 1e30
    set late -1e30
    set slew 0
    foreach pin $pins {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $early $late $slew]
}

proc all_figures {leaves} {
    set figures {}
    dict for {leaf pins} $leaves {
        dict set figures $leaf [leaf_figures $pins]
    }
    return $figures
}

proc spread {figures} {
    set early 1e30
    set late -1e30
    dict for {leaf figure} $figures {
        lassign $figure leaf_early leaf_late
        set early [expr {min($early, $leaf_early)}]
        set late [expr {max($late, $leaf_late)}]
    }
    return [list $early $late]
}

# The cell to slow for a leaf: the leaf driver itself, or where it has no
# slower flavour, the nearest buffer up the chain that feeds it alone (the
# builder's delay buffers stand in such chains). Empty where there is none.
proc upstream_cell {cell} {
    while {1} {
        set inst [sta::sta_to_db_inst $cell]
        if {[flavour_twin [$inst getMaster] 1] ne "NULL"} {
            return $cell
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            return ""
        }
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
    }
}

# The nearest buffer up the chain of a leaf driver that has a slower
# flavour, whether or not it feeds other leaves too. Empty where the chain
# reaches a cell that is not a buffer, or the clock port, first.
proc shared_upstream_cell {cell} {
    while {1} {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        if {[flavour_twin [$inst getMaster] 1] ne "NULL"} {
            return $cell
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
    }
}

set swaps {}
set figures [all_figures $leaves]
lassign [spread $figures] early late
puts [format "eco_clock: %d registers under %d leaf drivers, %.1f ps to %.1f ps, skew %.1f ps against a target of %s ps" \
    [llength [all_registers -clock core_clk -clock_pins]] [dict size $leaves] $early $late [expr {$late - $early}] $target]
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    if {$late - $early <= $target} break
    set floor [expr {$late - $target}]
    # Every leaf with a register before the window and a slower twin
    set tried {}
    set stuck {}
    dict for {leaf figure} $figures {
        lassign $figure leaf_early leaf_late
        if {$leaf_early >= $floor} continue
        set cell [upstream_cell [dict get $leaf_cells $leaf]]
        if {$cell eq ""} {
            puts [format "eco_clock: %s and the chain that feeds it alone have no slower flavour, its registers from %.1f ps" $leaf $leaf_early]
            lappend stuck $leaf
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set from [[$inst getMaster] getName]
        set twin [flavour_twin [$inst getMaster] 1]
        replace_cell $cell [$twin getName]
        dict set tried $leaf [list $cell $from]
    }
    sta::delays_invalid
    # Take back each swap that made its registers the latest or their slew too high
    set kept 0
    set undone 0
    dict for {leaf entry} $tried {
        lassign $entry cell from
        lassign [leaf_figures [dict get $leaves $leaf]] leaf_early leaf_late leaf_slew
        if {$leaf_late > $late || $leaf_slew > $slew_guard} {
            replace_cell $cell $from
            incr undone
        } else {
            lappend swaps [list [get_full_name $cell] $from [get_property $cell ref_name]]
            incr kept
        }
    }
    sta::delays_invalid
    set figures [all_figures $leaves]
    lassign [spread $figures] early late
    # A leaf whose own chain has no slower flavour left tries the nearest
    # buffer up the chain that has one, though it feeds other leaves too: one
    # at a time, kept only where no register of the clock comes later than
    # the latest before it and no clock-pin slew passes the guard
    set shared_kept 0
    set shared_undone 0
    set shared {}
    foreach leaf $stuck {
        set cell [shared_upstream_cell [dict get $leaf_cells $leaf]]
        if {$cell ne ""} {
            dict set shared [get_full_name $cell] $cell
        }
    }
    foreach name [lsort [dict keys $shared]] {
        set cell [dict get $shared $name]
        set inst [sta::sta_to_db_inst $cell]
        set from [[$inst getMaster] getName]
        replace_cell $cell [[flavour_twin [$inst getMaster] 1] getName]
        sta::delays_invalid
        set trial [all_figures $leaves]
        lassign [spread $trial] trial_early trial_late
        # Slew at the registers and at the pins that the slowed buffer drives
        set worst_slew 0
        dict for {leaf figure} $trial {
            set worst_slew [expr {max($worst_slew, [lindex $figure 2])}]
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
        if {$trial_late > $late || $worst_slew > $slew_guard} {
            replace_cell $cell $from
            sta::delays_invalid
            incr shared_undone
            puts [format "eco_clock: slowing shared %s took the latest register to %.1f ps or a slew to %.1f ps, taken back" \
                [get_full_name $cell] $trial_late $worst_slew]
        } else {
            lappend swaps [list [get_full_name $cell] $from [get_property $cell ref_name]]
            incr shared_kept
            set figures $trial
            puts [format "eco_clock: shared %s slowed from %s; %.1f ps to %.1f ps" \
                [get_full_name $cell] $from $trial_early $trial_late]
        }
    }
    lassign [spread $figures] early late
    puts [format "eco_clock: round %d, %d leaf drivers slowed, %d taken back, %d shared buffers slowed, %d taken back; %.1f ps to %.1f ps, skew %.1f ps" \
        $round $kept $undone $shared_kept $shared_undone $early $late [expr {$late - $early}]]
    if {!$kept && !$shared_kept} break
}

# The earliest and the latest register, for the log
set earliest_pin ""
set latest_pin ""
dict for {leaf pins} $leaves {
    foreach pin $pins {
        if {[get_property $pin arrival_min_rise] <= $early} { set earliest_pin [get_full_name $pin] }
        if {[get_property $pin arrival_max_rise] >= $late} { set latest_pin [get_full_name $pin] }
    }
}
puts [format "eco_clock: %d swaps; skew %.1f ps, from %.1f ps at %s to %.1f ps at %s" \
    [llength $swaps] [expr {$late - $early}] $early $earliest_pin $late $latest_pin]

set out [open $::env(ECO_CLOCK_OUT) w]
foreach swap $swaps {
    puts $out [join $swap " "]
}
close $out
