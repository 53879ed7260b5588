# Port hold in each mode's own constraints, one corner a session

# Hold from the input ports, timed as sign-off times it: the extracted wires
# are read before the constraints, so that each port budget refers to a
# register picked from the routed clock arrivals, with one mode's own
# constraints and one corner a session. The ECO stage reads the flow's
# constraints, with both corners, before its wires and its skew trim, so its
# port budgets refer to other arrivals: in run r19 it left the hold path from
# scan_in[0] in shift mode at SS at -3.3 ps at sign-off.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
set corner $::env(PORT_CORNER)
define_corners $corner
foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/eco_flavour.tcl
read_hold_flavour [list $corner $corner]

# Read the extracted wires before the constraints, so that the reference
# register is picked from the routed clock arrivals, as sign-off picks it.
# The ECO stage reads the flow's constraints before its wires and before its
# skew trim moves the arrivals.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1

# The test enable drives only the clock gates' SE pins. The kit's clock gate
# gives its clock arc the condition ENA + !ENA SE, under which OpenSTA passes
# no edge through a gate whose SE is held at 1 by case analysis, so in shift
# mode the registers behind the gates would have no clock: their hold paths
# would go untimed and the port budget's reference register would be picked
# from the free registers alone. Sign-off clocks them. The session reads the
# mode's constraints with the test enable left free, which passes the clock
# through every gate as sign-off does and changes no other path.
set sdc_in constraints/$::env(PORT_MODE).sdc
set sdc_text [read [set sdc_file [open $sdc_in]]]
close $sdc_file
set held {set_case_analysis 1 [get_ports test_mode]}
set count 0
set lines {}
foreach line [split $sdc_text \n] {
    if {[string trim $line] eq $held} {
        set line "# $held: left free in this session"
        incr count
    }
    lappend lines $line
}
set sdc_text [join $lines \n]
if {$::env(PORT_MODE) eq "shift" && $count != 1} {
    error "eco_ports: $sdc_in holds the test enable $count times, not once, with '$held'"
}
set sdc_out $::env(STAGE_REPORTS)/eco_ports_$::env(PORT_MODE).sdc
set sdc_file [open $sdc_out w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_out
set_propagated_clock [all_clocks]
set mode "$::env(PORT_MODE) $corner"
set margin $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_FLAVOUR_SETUP_GUARD)

# A cell is slowed only where its output keeps the setup guard in this
# session and, when PORT_SETUP_IN names the table that the slow corner's
# session of the same mode wrote, at the slow corner too: a fast corner's
# session alone would slow cells on paths whose setup binds at SS.
set slow_setup {}
if {[info exists ::env(PORT_SETUP_IN)] && $::env(PORT_SETUP_IN) ne ""} {
    set table [open $::env(PORT_SETUP_IN)]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "eco_ports: $::env(PORT_SETUP_IN): not a pin and a slack: '$line'"
        }
        dict set slow_setup {*}$line
    }
    close $table
    if {![dict size $slow_setup]} {
        error "eco_ports: $::env(PORT_SETUP_IN) lists no pin"
    }
}
proc keeps_setup {pin} {
    global guard slow_setup
    if {[get_property $pin slack_max] <= $guard} { return 0 }
    if {![dict size $slow_setup]} { return 1 }
    set name [get_full_name $pin]
    return [expr {[dict exists $slow_setup $name] && [dict get $slow_setup $name] > $guard}]
}

proc report_ports {mode label} {
    set slack "none"
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    if {$slack ne "none"} { set slack [format %.2f $slack] }
    puts "eco_ports: $mode, $label: worst hold from an input port $slack ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
report_ports $mode "before"

# Slow the largest stage of each input port's hold path under the margin,
# where the cell keeps the setup guard, a round at a time
set swaps 0
for {set round 1} {$round <= $::env(ECO_FLAVOUR_ROUNDS)} {incr round} {
    set ends [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $margin]
    set paths {}
    foreach end $ends {
        set points {}
        foreach point [get_property $end points] {
            lappend points [get_property $point pin] [get_property $point arrival]
        }
        lappend paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $points]
    }
    set picks {}
    foreach path $paths {
        lassign $path endpoint slack points
        set best {}
        set best_delay -1
        set last_arrival {}
        foreach {pin arrival} $points {
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set delay [expr {$last_arrival eq {} ? 0 : $arrival - $last_arrival}]
                set cell [get_cells -of_objects $pin]
                set inst [sta::sta_to_db_inst $cell]
                if {$delay > $best_delay && ![dict exists $picks [get_full_name $cell]]
                        && [flavour_twin [$inst getMaster] 1] ne "NULL"
                        && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
                        && [keeps_setup $pin]} {
                    set best [list $cell $inst]
                    set best_delay $delay
                }
            }
            set last_arrival $arrival
        }
        if {$best eq {}} {
            puts "eco_ports: $mode, no cell to slow on the hold path to $endpoint ($slack ps)"
            continue
        }
        dict set picks [get_full_name [lindex $best 0]] $best
    }
    if {![dict size $picks]} break

    # Swap through the timer, so that it times the new cell at every corner
    foreach {name pick} $picks {
        lassign $pick cell inst
        set from_name [[$inst getMaster] getName]
        replace_cell $cell [[flavour_twin [$inst getMaster] 1] getName]
        puts "eco_ports: $mode, $name $from_name to [[$inst getMaster] getName]"
    }
    sta::delays_invalid
    incr swaps [dict size $picks]
}
report_ports $mode "after $swaps swaps"

# The setup slack of every logic cell's output, for the fast corner's session
if {[info exists ::env(PORT_SETUP_OUT)] && $::env(PORT_SETUP_OUT) ne ""} {
    set table [open $::env(PORT_SETUP_OUT) w]
    puts $table "# Setup slack (ps) at each logic cell's output in $mode, written by flow/eco_ports.tcl"
    set count 0
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
                || [flavour_twin $master 1] eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF"} continue
        puts $table "[get_full_name $pin] $slack"
        incr count
    }
    close $table
    puts "eco_ports: $mode, setup slack of $count cell outputs written"
}

write_db $::env(STAGE_OUT)
