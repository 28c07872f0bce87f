# Detailed route, antenna check and repair, filler cells

source flow/scripts/load.tcl
read_checkpoint 7_groute
read_views $::env(SLOW_CORNER)
set block [ord::get_db_block]
set reports $build/reports
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)

# Route
# Each round's markers go to a report of their own, to follow the route's progress
detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1

# Antennas
# A net that still breaks the ratio after the route gets diodes and is routed
# again, a few rounds at most. The checker's nets are released meanwhile, as
# in the global route stage.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $reports/8_route_antenna_$round.txt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -output_drc $reports/8_route_drc.rpt -save_guide_updates -verbose 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}

# Filler cells
# Plain fill closes every row for the wells. Decap cells are left out, since
# their shapes could meet the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Router markers
set markers 0
if {[file exists $reports/8_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/8_route_drc.rpt]]
}
puts "router markers after the last round: $markers"

write_checkpoint 8_route
write_def $build/8_route.def
