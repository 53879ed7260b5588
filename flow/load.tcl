# Libraries and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# Drop the kit's known warning on output timing groups
suppress_message STA 1212

# Read the technology, the cells of every flavour in use and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Time setup at SS and hold at FF. The SRAMs have only a typical view, which
# serves both corners under a wider derate.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt $::env(FLOW_VT) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
        }
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }

    # The port driver of the specification is an RVT buffer, so its library is read as well
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_*.lib*]
}

# Load a database or a netlist
proc load_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_verilog $path
        link_design $::env(TOP)
    }
}

# Set wire parasitics for estimates
proc set_parasitics {} {
    source $::platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which the drop analysis refuses.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Keep the resizer off cells that the flow places by hand or that slow routing
proc set_flow_dont_use {} {
    set_dont_use $::env(FLOW_DONT_USE)
}

# Repair hold with the kit's delay cells, which give about twice the delay of a
# BUFx2 per area. The flow keeps them out of every other repair, where a weak
# cell on a long wire costs slew.
proc repair_hold_delay {margin} {
    set cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_utilization $::env(PL_MAX_UTILIZATION)
    set_dont_use $cells
}
