# Global route, antenna repair and timing on global-route parasitics

source flow/scripts/load.tcl
set input $::env(GROUTE_INPUT)
read_checkpoint $input
read_views $::env(SLOW_CORNER)
set block [ord::get_db_block]
set reports $build/reports

# The constraints propagate the clocks once a tree drives them
set ::clock_tree_built 0
foreach term [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {clkbuf|clkinv} [[[$term getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1

# Routing resources
# A fifth of met1 and met2 is held back for pin access in detailed routing.
# met3 and met4 carry no pins and stay at about a third of their tracks, so
# they keep all of them. With 0.45 and 0.35 below and 0.1 above, the router
# left met3 and met4 half empty and overflowed in the strips. The placer never
# sees these figures, since it would inflate the cells by them and pack the
# rest.
set_global_routing_layer_adjustment met1 $::env(GROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GROUTE_ADJUST_MET4)

# Global route
proc overflow_of {log} {
    set table {}
    set start [string last "Final congestion report:" $log]
    if {$start < 0} { return {} }
    foreach line [lrange [split [string range $log $start end] \n] 1 end] {
        lappend table $line
        if {[string match Total* $line]} { return $table }
    }
    return {}
}
tee -variable route_log [list global_route -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/7_groute_congestion.rpt -allow_congestion -verbose]
set layer_table [overflow_of $route_log]
if {![llength $layer_table]} {
    error "no congestion report in the global router's output"
}
set overflow [lindex $layer_table end end]
regexp {Total wirelength: (\d+) um} $route_log -> wire_length

# The route before its repair, kept on request for a look at the demand
if {[info exists ::env(GROUTE_KEEP_ROUTE)] && $::env(GROUTE_KEEP_ROUTE)} {
    write_checkpoint 7_0_route
}
estimate_parasitics -global_routing
set routed_slack [sta::worst_slack_cmd max]

# Slew and capacitance on global-route parasitics
# Timing is repaired after the detailed route, on extracted parasitics (the
# ECO stages); a timing repair here, with the incremental route of every
# moved cell's nets, ran for over 20 minutes without ending. Slew and
# capacitance are repaired here instead, before the detailed route: after it,
# buffers put in by an ECO were routed round the macros (a buffer's output
# net of 1.07 pF; setup from +0.057 to -2.032 ns and misses from 425 to 577
# in the trial of runs/closure_c.rst), while the global route's parasitics
# already show about as many misses as extraction finds later (516 against
# 502 on the run of commit 4acc1ee), detours included.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set misses_routed [electrical_misses]

# The nets into the kept checker cells are kept (flow/scripts/place.tcl), so
# the resizer leaves them alone, and their drivers were only sized up (the
# accumulator addends: o22ai_4 gates at 1.1 to 1.6 ns over 250 to 470 um).
# Each such net with a pin over the target gets a buffer beside its driver
# that takes every load; the marks are lifted for the edit and set again, on
# the new net too. Nets that a kept cell drives are left as they are, so
# that each check carry keeps its own driver.
set target [expr {$::env(GROUTE_SLEW_LIMIT_NS) * (1.0 - $::env(GROUTE_SLEW_MARGIN) / 100.0)}]
proc sta_pin {term} {
    return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
set kept_edits {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } else { lappend loads $term }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch] || ![llength $loads]} continue
    set over 0
    foreach term [concat [list $driver] $loads] {
        set pin [sta_pin $term]
        if {$pin eq ""} { error "no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]" }
        if {[get_property $pin slew_max] > $target} { set over 1 }
    }
    if {$over} { lappend kept_edits [list $net $driver $loads] }
}
# The edits come before the incremental route, as in the stock flow: inside
# it, each buffer's parasitics were routed at once and the route stopped on
# the congestion (GRT-0232, then EST-0104). The detailed placer is set up on
# the legal placement first, since the resizer legalizes a buffer that it is
# given a place for, and stopped on an empty placer grid (SIGFPE in
# pointOffMacro).
detailed_placement
set kept_buffered 0
foreach edit $kept_edits {
    lassign $edit net driver loads
    set kept_cells {}
    foreach term $loads {
        if {[[$term getInst] isDoNotTouch]} {
            [$term getInst] setDoNotTouch 0
            lappend kept_cells [$term getInst]
        }
    }
    $net setDoNotTouch 0
    lassign [[$driver getInst] getLocation] x y
    incr kept_buffered
    set pins [lmap term $loads {sta_pin $term}]
    insert_buffer -buffer_cell $::env(GROUTE_KEPT_BUFFER) -net [get_nets -of_objects [sta_pin $driver]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name kept_slew_$kept_buffered -net_name kept_slew_$kept_buffered
    foreach inst $kept_cells {
        $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    [[lindex $loads 0] getNet] setDoNotTouch 1
}
puts "kept nets over $target ns with a buffer beside their driver: $kept_buffered"

# The resizer on the rest, with the margins of the repair after the tree
# (flow/scripts/cts.tcl); then the new and moved cells are legalized and
# their nets routed
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
global_route -start_incremental
move_onto_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_groute_congestion_repair.rpt
estimate_parasitics -global_routing
set misses_repaired [electrical_misses]
set repaired_slack [sta::worst_slack_cmd max]
puts [format "slew or capacitance misses on global-route parasitics: %d before the repair, %d after; setup %.3f ns before, %.3f ns after" \
    $misses_routed $misses_repaired [expr {$routed_slack * 1e9}] [expr {$repaired_slack * 1e9}]]

set summary [open $reports/7_groute_overflow.txt w]
puts $summary "input $input, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $summary "wire length $wire_length um, worst setup slack [format %.3f [expr {$routed_slack * 1e9}]] ns"
puts $summary [join $layer_table \n]
puts $summary "overflow $overflow"
puts $summary [format "repair: %d kept nets buffered at their driver; slew or capacitance misses %d before, %d after; setup %.3f ns after" \
    $kept_buffered $misses_routed $misses_repaired [expr {$repaired_slack * 1e9}]]
close $summary

# Antennas
# Diodes go in only on a route within the overflow limit below, since every
# repair reroutes the nets that it touches. The checker's nets are kept, and
# the repair stops on a kept net (ODB-0373), so their mark is lifted while it
# runs. A diode adds only a load.
if {$overflow <= $::env(GROUTE_OVERFLOW_LIMIT) && $::env(ANTENNA_ITERATIONS) > 0} {
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin 30
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    global_connect
    check_placement
}

# Usage by GCell
# The database keeps each GCell's tracks and their use, blocked tracks
# included, so a GCell over a macro counts as full. Each GCell is classed as
# over a macro, in the rows or elsewhere (the die's margin and revision A's
# unused north strip), and drawn by its fullest layer.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines [llength $grid_y]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set layers {}
foreach name {met1 met2 met3 met4} {
    lappend layers [[[ord::get_db] getTech] findLayer $name]
}
proc mark {box class} {
    global pitch columns lines region
    for {set j [expr {[$box yMin] / $pitch}]} {$j <= min($lines - 1, ([$box yMax] - 1) / $pitch)} {incr j} {
        for {set i [expr {[$box xMin] / $pitch}]} {$i <= min($columns - 1, ([$box xMax] - 1) / $pitch)} {incr i} {
            set region($i,$j) $class
        }
    }
}
foreach row [$block getRows] {
    mark [$row getBBox] rows
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { mark [$inst getBBox] macros }
}
foreach class {rows macros elsewhere} {
    foreach layer $layers {
        set tally($class,[$layer getName]) {0 0 0 0}
    }
}
set pixels {}
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $columns} {incr i} {
        set class [expr {[info exists region($i,$j)] ? $region($i,$j) : "elsewhere"}]
        set fullest 0.0
        set excess 0
        foreach layer $layers {
            set capacity [expr {int([$grid getCapacity $layer $i $j])}]
            set usage [expr {int([$grid getUsage $layer $i $j])}]
            set over [expr {max(0, $usage - $capacity)}]
            lassign $tally($class,[$layer getName]) sum_capacity sum_usage cells sum_over
            set tally($class,[$layer getName]) [list [expr {$sum_capacity + $capacity}] \
                [expr {$sum_usage + $usage}] [expr {$cells + ($over > 0)}] [expr {$sum_over + $over}]]
            if {$capacity > 0} { set fullest [expr {max($fullest, double($usage) / $capacity)}] }
            incr excess $over
        }
        # Grey over macros, green to red by use elsewhere, magenta on overflow
        if {$excess > 0} {
            set colour {230 0 230}
        } elseif {$class eq "macros"} {
            set colour {200 200 200}
        } else {
            set level [expr {min(1.0, $fullest)}]
            set colour [list [expr {int(255 * min(1.0, 2 * $level))}] [expr {int(255 * min(1.0, 2 - 2 * $level))}] 0]
        }
        append line [binary format c3c3 $colour $colour]
    }
    lappend pixels $line $line
}
set congestion [open $reports/7_groute_congestion.txt w]
puts $congestion [format "%-10s %-5s %10s %10s %7s %10s %9s" region layer tracks used use% overflown overflow]
foreach class {rows macros elsewhere} {
    foreach layer $layers {
        lassign $tally($class,[$layer getName]) sum_capacity sum_usage cells sum_over
        puts $congestion [format "%-10s %-5s %10d %10d %6.1f%% %10d %9d" $class [$layer getName] \
            $sum_capacity $sum_usage [expr {$sum_capacity ? 100.0 * $sum_usage / $sum_capacity : 0.0}] \
            $cells $sum_over]
    }
}
close $congestion
puts [exec cat $reports/7_groute_congestion.txt]

# Congestion map, two pixels a GCell, as an RGB PNG
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels {
    append raw \x00 $line
}
set picture [open $reports/7_groute_congestion.png wb]
puts -nonewline $picture "\x89PNG\r\n\x1a\n"
puts -nonewline $picture [png_chunk IHDR [binary format IIccccc [expr {2 * $columns}] [expr {2 * $lines}] 8 2 0 0 0]]
puts -nonewline $picture [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $picture [png_chunk IEND ""]
close $picture

# Timing on global-route parasitics
estimate_parasitics -global_routing
set timing $reports/7_groute_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area > $reports/7_groute_area.txt
report_design_area

# A route over the limit is kept under another name for a look. The limit
# lets a route go on whose overflow is single tracks in scattered GCells,
# which the detailed router can absorb; the figure is in the stage's report.
write_checkpoint 7_groute
if {$overflow > $::env(GROUTE_OVERFLOW_LIMIT)} {
    file rename -force $build/7_groute.odb $build/7_groute_failed.odb
    error "global route leaves an overflow of $overflow"
}
