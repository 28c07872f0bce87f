# Parasitics of a routed checkpoint at one corner, in a session of its own,
# since the extractor reorders the wires and a later detailed route of the
# same session then finds diagonal segments (DRT-1010)

source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
read_checkpoint $::env(EXTRACT_INPUT)
rename_clashing_nets
set corner $::env(EXTRACT_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$::env(RCX_RULES_$corner).calibre
write_spef $::env(EXTRACT_SPEF)
