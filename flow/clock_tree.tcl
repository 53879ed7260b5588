# Clock tree queries

proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_cell {master} {
    return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]] || [string match ICG* [$master getName]]}]
}

proc is_register {master} {
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock arrival used for balancing. The stage has only the slow and fast
# corners while the tree is judged at the typical one, so the slow corner's late
# arrival and the fast corner's early arrival are weighted to track it.
proc balance_arrival {pin} {
    set weight $::env(CTS_BALANCE_WEIGHT)
    return [expr {$weight * [get_property $pin arrival_max_rise] + (1.0 - $weight) * [get_property $pin arrival_min_rise]}]
}

# Spread of the balancing arrival over the core registers
proc report_spread {label} {
    set earliest 1e30
    set latest -1e30
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        set arrival [balance_arrival $pin]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    puts [format "cts: registers from %.1f to %.1f ps %s, %.1f ps apart" $earliest $latest $label [expr {$latest - $earliest}]]
}

# Latest register arrival below a tree net
proc latest_below {net} {
    set latest -1e30
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_tree_cell $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set latest [expr {max($latest, [latest_below [$output getNet]])}]
                }
            }
        } elseif {[is_register $master]} {
            set latest [expr {max($latest, [balance_arrival [timing_pin $iterm]])}]
        }
    }
    return $latest
}

# Collect the nets of a tree and its leaf buffers, which clock registers
# directly. Each net and leaf carries the nearest clock gate above it, or an
# empty name on the ungated tree.
proc walk_tree {root} {
    set nets {}
    set leaves {}
    set todo [list [list $root NULL ""]]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net driver gate
        set todo [lrange $todo 1 end]
        lappend nets [list $net $gate]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $master]} {
                incr registers
            } elseif {[is_tree_cell $master]} {
                set below $gate
                if {[string match ICG* [$master getName]]} {
                    set below [$inst getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] $iterm $below]
                    }
                }
            }
        }
        if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list $net $driver $gate]
        }
    }
    return [list $nets $leaves]
}
