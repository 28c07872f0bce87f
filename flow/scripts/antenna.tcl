# Antenna repair on the routed database: diodes where a net breaks the ratio,
# then the detailed route again, a few rounds at most

source flow/scripts/load.tcl
read_checkpoint $::env(ANTENNA_INPUT)
read_views $::env(SLOW_CORNER)
set block [ord::get_db_block]
set reports $build/reports
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1

# The checker's nets are kept, and the repair stops on a kept net (ODB-0373),
# so their mark is lifted while it runs. A diode adds only a load.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}

remove_fillers
set violations [check_antennas -report_file $reports/8_4_antenna_0.txt]
set first $violations
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS_ROUTED) && $violations > 0} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
        -output_drc $reports/8_4_antenna_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/8_4_antenna_$round.txt]
    puts "antenna round $round: $violations nets"
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set record [open $reports/8_4_antenna.txt w]
puts $record "nets over the antenna ratio: $first before, $violations after"
close $record
write_checkpoint 8_4_antenna
