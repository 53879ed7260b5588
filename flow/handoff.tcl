# Hand-off views of one corner

source $::env(FLOW_DIR)/load.tcl
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(PL_SDC)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef

# One timing model per session, so that no corner's delays leak into another
write_timing_model -corner $corner $out/$::env(TOP)_$corner.lib

# The abstract and the constraints go with the slow corner's session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
    write_sdc $out/$::env(TOP).sdc
}
