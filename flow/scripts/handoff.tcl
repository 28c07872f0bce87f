# Hand-off views of one corner: parasitics and a timing model. Each corner
# runs in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold at the top.

source flow/scripts/load.tcl
read_checkpoint final
set corner $::env(HANDOFF_CORNER)
read_views $corner
set handoff $build/handoff
file mkdir $handoff
set name $::env(DESIGN)

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$::env(RCX_RULES_$corner).calibre
write_spef $handoff/${name}_$corner.spef

# The model is written without the SDC's driving cells, which the writer
# would count into every arc, so the command is a no-op while it is read
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc flow/constraints/func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $handoff/${name}_$corner.spef
write_timing_model -library_name ${name}_$corner $handoff/${name}_$corner.lib

# The abstract, netlist and GDS, once; the SDCs come from handoff_sdc.tcl
if {$corner eq $::env(TYPICAL_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $handoff/$name.lef
    file copy -force $build/final.v $handoff/$name.v
    file copy -force $build/final.gds $handoff/$name.gds
}
