# Trial clock tree on the placement, to measure insertion delay and skew
# before the tree is designed

source flow/scripts/load.tcl
read_checkpoint 5_place
read_views $::env(SLOW_CORNER)
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# With its own latency balancing the tree builder put 17 delay buffers ahead
# of the lite clock gate and reached 7.6 ns at the slow corner, so the trial
# leaves that balancing out.
clock_tree_synthesis -root_buf $::env(TREE_ROOT_BUFFER) -buf_list $::env(TREE_BUFFERS) \
    -sink_clustering_enable -no_insertion_delay
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_latency

write_checkpoint 6_tree_trial
