# Clock tree from its own trunk and taps, then timing repair on the built tree

# The stage runs in two sessions of one corner each: the tree and setup repair
# at the slow corner (6_cts), then hold repair at the fast corner
# (6_1_repair). With both corners in one session, clk_lite took the slow
# corner's latency up to its gates at the fast one too, and hold repair
# chased misses of 1.4 ns that do not exist.
source flow/scripts/load.tcl
source flow/scripts/clock_trunk.tcl
set reports $build/reports

# Hold repair at the fast corner
if {$::env(CTS_STEP) eq "hold"} {
    read_checkpoint 6_cts
    read_views $::env(FAST_CORNER)
    # Hold buffers are plain buffers: the resizer took the largest delay
    # cell (dlygate4sd3_1) for every endpoint, even one 30 ps short, and
    # that cell takes 1.85 ns at the slow corner, where it broke setup on
    # the scan inputs (flow/cts.mk, HOLD_DONT_USE)
    set_dont_use $::env(HOLD_DONT_USE)
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1
    set_wire_estimates
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
    # The SDC picks its port reference registers from the tree's arrivals,
    # so the parasitics come first, and again after its loads
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -min -digits 3
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
    move_onto_rows
    detailed_placement
    check_placement -verbose
    global_connect
    write_checkpoint 6_1_repair

    estimate_parasitics -placement
    set timing $reports/6_1_repair_timing.txt
    report_worst_slack -min -digits 3 > $timing
    report_tns -min -digits 3 >> $timing
    report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
    report_design_area
    report_worst_slack -min -digits 3
    exit
}

read_checkpoint $::env(CTS_INPUT)
read_views $::env(SLOW_CORNER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Geometry from the macro rows
lassign [macro_box [macro_place south_west]] b0_x0 b0_y0 b0_x1 b0_y1
lassign [macro_box [macro_place south_middle]] b1_x0 - b1_x1 -
lassign [macro_box [macro_place south_east]] b2_x0 - - -
lassign [macro_box [macro_place band_east]] b5_x0 b5_y0 b5_x1 b5_y1
lassign [macro_box [macro_place band_middle]] f0_x0 - - -
lassign [macro_box [macro_place band_west]] - - f1_x1 -
lassign [macro_box [macro_place north_west]] - k_y0 - k_y1
set core_left [um [[$block getCoreArea] xMin]]
set west_x [expr {$core_left + 10.0}]
set west_channel_x [expr {($core_left + $b0_x0) / 2.0}]
set strip_west_x [expr {($core_left + $f1_x1) / 2.0}]
set band_x [expr {($f1_x1 + $f0_x0) / 2.0}]
set gap_1_x [expr {($b0_x1 + $b1_x0) / 2.0}]
set gap_2_x [expr {($b1_x1 + $b2_x0) / 2.0}]
set center_x [expr {($f0_x0 + $gap_2_x) / 2.0}]
set south_y [expr {($b0_y1 + $b5_y0) / 2.0}]
set north_y [expr {($b5_y1 + $k_y0) / 2.0}]
set south_gap_y [expr {($b0_y0 + $b0_y1) / 2.0}]
set north_gap_y [expr {($k_y0 + $k_y1) / 2.0}]
set band_south_y [expr {$b5_y0 + ($b5_y1 - $b5_y0) / 4.0}]
set band_middle_y [expr {($b5_y0 + $b5_y1) / 2.0}]
set band_north_y [expr {$b5_y0 + ($b5_y1 - $b5_y0) * 3.0 / 4.0}]

# Trunk
# The root stands beside the clock pin in the west channel next to B0, and
# its net runs east along the die's margin under B0 to a second cell at the
# foot of the gap between B0 and B1. From there one branch runs north to the
# south strip and east along it, the other north through the gap and the
# band between the FFT memories and east along the north strip. In the strip
# above B0 the root's net was routed 2,678 um long under B0 through that
# margin all the same (0.587 pF), since the strip's met3 is full at B0's pin
# edge, and the root and the repeater after it took 1.2 ns at the slow
# corner. On the margin the global route takes it straight (runs/closure_h.rst).
# Where a branch goes on, the taps around a junction get a buffer of their
# own beside the trunk buffer, so that the far taps do not wait for the near
# ones' load.
set east_1_x [expr {$b5_x0 + ($b5_x1 - $b5_x0) / 4.0}]
set east_2_x [expr {$b5_x0 + ($b5_x1 - $b5_x0) * 3.0 / 4.0}]
set clock_pin_y [um [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]]
set core_bottom [um [[$block getCoreArea] yMin]]
set trunk [list \
    root "" [expr {$b0_x0 - 10.0}] [expr {$clock_pin_y + 5.0}] 0 \
    gap_root root $gap_1_x [expr {$core_bottom + 5.0}] 0 \
    south_1 gap_root $gap_1_x $south_y 0 \
    south_1_taps gap_root $gap_1_x $south_y 1 \
    south_2 south_1 $gap_2_x $south_y 1 \
    south_3 south_1 $east_2_x $south_y 1 \
    north_1 gap_root $band_x $north_y 0 \
    north_1_taps gap_root $band_x $north_y 1 \
    north_2 north_1 $gap_2_x $north_y 1 \
    north_3 north_1 $east_2_x $north_y 1 \
]
# Repeaters
# A branch longer than TREE_TRUNK_SEGMENT_UM gets repeaters spaced evenly
# along its path (east or west first, then north or south), so that no trunk
# segment is longer than the plan's 800 um. Routed, a trunk buffer that drove
# two branches of 700 to 1,300 um each (0.34 pF) took 0.7 to 0.8 ns at the
# slow corner. Branches from one buffer to one point share their repeaters.
set position {}
foreach {name feed x y feeds_taps} $trunk {
    dict set position $name [list $x $y]
}
set repeated {}
set chains {}
foreach {name feed x y feeds_taps} $trunk {
    if {$feed ne ""} {
        set key [list $feed $x $y]
        if {![dict exists $chains $key]} {
            lassign [dict get $position $feed] x0 y0
            set across [expr {abs($x - $x0)}]
            set length [expr {$across + abs($y - $y0)}]
            set count [expr {int(ceil($length / $::env(TREE_TRUNK_SEGMENT_UM))) - 1}]
            set last $feed
            for {set i 1} {$i <= $count} {incr i} {
                set along [expr {$length * $i / ($count + 1.0)}]
                if {$along <= $across} {
                    set px [expr {$x > $x0 ? $x0 + $along : $x0 - $along}]
                    set py $y0
                } else {
                    set px $x
                    set py [expr {$y > $y0 ? $y0 + $along - $across : $y0 - $along + $across}]
                }
                set repeater ${name}_repeater_$i
                lappend repeated $repeater $last $px $py 0
                puts [format "trunk repeater %s at (%.1f, %.1f), from %s" $repeater $px $py $last]
                set last $repeater
            }
            dict set chains $key $last
        }
        set feed [dict get $chains $key]
    }
    lappend repeated $name $feed $x $y $feeds_taps
}
set trunk $repeated

set clock_port [$block findNet clk]
set sinks [clock_sinks $clock_port]
foreach term [$clock_port getITerms] {
    $term disconnect
}
# Trunk cells invert: at the slow corner a clkinv_16 drives an 800 um segment
# (0.2 pF) in 0.28 to 0.29 ns, a clkbuf_16 in 0.50 ns, and the five trunk
# buffers to the north-east taps took 2.6 ns of an insertion delay of 4.3 ns.
# Taps hang only on trunk ends, which have no trunk below them, so each end
# is a buffer where the cell above it leaves the clock true and an inverter
# where it leaves it inverted: every tap gets the clock true.
set inverted() 0
foreach {name feed x y feeds_taps} $trunk {
    set above $inverted($feed)
    if {$feeds_taps} {
        set master [expr {$above ? $::env(TREE_TRUNK_INVERTER) : $::env(TREE_ROOT_BUFFER)}]
    } else {
        set master $::env(TREE_TRUNK_INVERTER)
    }
    set inverted($name) [expr {$master eq $::env(TREE_TRUNK_INVERTER) ? !$above : $above}]
    set trunk_master($name) $master
    if {$feeds_taps && $inverted($name)} {
        error "trunk end $name would give its taps an inverted clock"
    }
    puts [format "trunk cell %-24s %-28s clock %s" $name $master [expr {$inverted($name) ? "inverted" : "true"}]]
}
foreach {name feed x y feeds_taps} $trunk {
    set buffer($name) [new_cell $trunk_master($name) clock_trunk_$name $x $y]
    set trunk_net($name) [new_clock_net clock_trunk_$name]
    [clock_output $buffer($name)] connect $trunk_net($name)
    if {$feed eq ""} {
        [clock_input $buffer($name)] connect $clock_port
    } else {
        [clock_input $buffer($name)] connect $trunk_net($feed)
    }
}

# Taps
# Each sink joins the nearest tap, and each tap drives one local tree for
# each clock domain among its sinks: a copy of the unit's clock gate for a
# gated domain, a buffer for the free clock. The gates thus sit at the taps,
# one level above the local trees, and no sink is more than one gate deep.
# The taps lie along the strips, where they cross the gaps between macros
# and about every 400 um between, in the rows' gaps, in the west channel
# beside B0 and beside K, and three in the band between the FFT memories, so
# that no local tree spans more than about 300 um. Each tap and each macro's
# own tap hang on the nearest trunk buffer. Without the west channel's taps,
# its registers beside K joined the strip's tap west_north: one part of that
# group ran 400 um up the channel and 500 um along the strip, the tree
# builder's buffers for the channel's sinks stood in the strip, and that
# leaf had the clock pin slew of 181.9 ps at the typical corner and the
# latest sink of the routed tree (4.77 ns at the slow corner). Every tap was
# balanced to that group's 3.78 ns on the placement's estimates; with the
# channel's taps the latest tap before balancing is at 3.30 ns
# (runs/closure_h.rst).
set taps [list \
    band_south $band_x $band_south_y \
    band_middle $band_x $band_middle_y \
    band_north $band_x $band_north_y \
    west_row_south $west_channel_x $south_gap_y \
    west_row_north $west_channel_x $north_gap_y \
    gap_1_row_south $gap_1_x $south_gap_y \
    gap_2_row_south $gap_2_x $south_gap_y \
    west_south $strip_west_x $south_y \
    gap_1_south $gap_1_x $south_y \
    center_south $center_x $south_y \
    gap_2_south $gap_2_x $south_y \
    east_1_south $east_1_x $south_y \
    east_2_south $east_2_x $south_y \
    west_north $strip_west_x $north_y \
    gap_1_north $gap_1_x $north_y \
    center_north $center_x $north_y \
    gap_2_north $gap_2_x $north_y \
    east_1_north $east_1_x $north_y \
    east_2_north $east_2_x $north_y \
    gap_1_row_north $gap_1_x $north_gap_y \
    gap_2_row_north $gap_2_x $north_gap_y \
]
proc nearest {x y points} {
    set best ""
    foreach {name px py} $points {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}
set trunk_points {}
foreach {name feed x y feeds_taps} $trunk {
    if {$feeds_taps} {
        lappend trunk_points $name $x $y
    }
}
set groups {}
foreach sink $sinks {
    lassign $sink term gate
    set domain [expr {$gate eq "" ? "clock" : [$gate getName]}]
    set inst [$term getInst]
    if {[$inst isBlock]} {
        set group [list [$inst getName] $domain]
    } else {
        set group [list [nearest {*}[pin_center $term] $taps] $domain]
    }
    dict lappend groups $group $term
}

# A group of a few sinks joins the nearest tap of its domain, to avoid a gate
# copy for two or three registers
set small {}
dict for {group terms} $groups {
    if {[llength $terms] < $::env(TAP_MIN_SINKS) && ![[[lindex $terms 0] getInst] isBlock]} {
        lappend small $group
    }
}
foreach group $small {
    lassign $group tap domain
    set others {}
    foreach {name x y} $taps {
        if {$name ne $tap && [dict exists $groups [list $name $domain]]
                && [list $name $domain] ni $small} {
            lappend others $name $x $y
        }
    }
    if {![llength $others]} continue
    foreach term [dict get $groups $group] {
        dict lappend groups [list [nearest {*}[pin_center $term] $others] $domain] $term
    }
    dict unset groups $group
}

# Large groups
# Below its gate, the tree builder gave a group of 521 sinks three buffer
# levels, and it was the latest tap of the unbalanced tree (4.21 ns at the
# slow corner, against 3.5 to 3.9 ns for groups of 100 to 200 sinks). A group
# of more than TAP_MAX_SINKS sinks is cut in halves across its longer side
# until no part is larger, and each part gets a driver of its own.
proc split_terms {terms limit} {
    if {[llength $terms] <= $limit} { return [list $terms] }
    set points {}
    foreach term $terms {
        lappend points [list $term {*}[pin_center $term]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_terms [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_terms [lrange $sorted $half end] $limit]]
}
set parts {}
dict for {group terms} $groups {
    lassign $group tap domain
    if {[[[lindex $terms 0] getInst] isBlock] || [llength $terms] <= $::env(TAP_MAX_SINKS)} {
        dict set parts $group $terms
        continue
    }
    set index 0
    foreach part [split_terms $terms $::env(TAP_MAX_SINKS)] {
        incr index
        dict set parts [list ${tap}_$index $domain] $part
        foreach {name x y} $taps {
            if {$name eq $tap} { set point [list $x $y] }
        }
        lappend taps ${tap}_$index {*}$point
    }
    puts [format "tap %s %s: %d sinks in %d parts" $tap $domain [llength $terms] $index]
}
set groups $parts

# Tap drivers
# A gate keeps its own instance and output net for its largest group.
foreach sink $sinks {
    lassign $sink term gate
    if {$gate ne ""} { set gate_of([$gate getName]) $gate }
}
set largest {}
dict for {group terms} $groups {
    lassign $group tap domain
    if {$domain eq "clock"} continue
    if {![dict exists $largest $domain] || [llength $terms] > [llength [dict get $groups [dict get $largest $domain]]]} {
        dict set largest $domain $group
    }
}
set tap_points {}
foreach {name x y} $taps {
    dict set tap_points $name [list $x $y]
}
set leaf_nets {}
set tap_drivers {}
set end_inputs {}
set sink_group {}
dict for {group terms} $groups {
    lassign $group tap domain
    set macro [[[lindex $terms 0] getInst] isBlock]
    if {$macro} {
        lassign [pin_center [lindex $terms 0]] x y
        set label [lindex [split $tap .] end-1]
    } else {
        set x 0.0
        set y 0.0
        foreach term $terms {
            lassign [pin_center $term] px py
            set x [expr {$x + $px / [llength $terms]}]
            set y [expr {$y + $py / [llength $terms]}]
        }
        # The driver goes to the sink nearest the centre, which lies in a row
        set best ""
        foreach term $terms {
            lassign [pin_center $term] px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest_sink [list $px $py]
            }
        }
        lassign $nearest_sink x y
        set label $tap
    }
    if {$macro} {
        set feed [nearest $x $y $trunk_points]
    } else {
        set feed [nearest {*}[dict get $tap_points $tap] $trunk_points]
    }
    if {$domain eq "clock"} {
        set driver [new_cell $::env(TAP_BUFFER) clock_tap_$label $x $y]
        set net [new_clock_net clock_tap_$label]
        [clock_output $driver] connect $net
    } elseif {[dict get $largest $domain] eq $group} {
        set driver $gate_of($domain)
        set width [um [[$driver getMaster] getWidth]]
        set height [um [[$driver getMaster] getHeight]]
        $driver setLocation [ord::microns_to_dbu [expr {$x - $width / 2.0}]] [ord::microns_to_dbu [expr {$y - $height / 2.0}]]
        set net [[clock_output $driver] getNet]
    } else {
        set original $gate_of($domain)
        set driver [new_cell [[$original getMaster] getName] [$original getName]_$label $x $y]
        foreach term [$original getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && $pin ne "CLK"} {
                [$driver findITerm $pin] connect [$term getNet]
            }
        }
        set net [new_clock_net [[[clock_output $original] getNet] getName]_$label]
        [clock_output $driver] connect $net
    }
    set input [clock_input $driver]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $trunk_net($feed)
    dict lappend end_inputs $feed [list $input $x $y]
    foreach term $terms {
        dict set sink_group $term $group
        if {[$term getNet] ne $net} {
            $term disconnect
            $term connect $net
        }
    }
    if {!$macro} { lappend leaf_nets [$net getName] }
    dict set tap_drivers $group $driver
    puts [format "tap %-32s %-30s %5d sinks, from %-8s driver %s" $tap $domain [llength $terms] $feed [$driver getName]]
}

# Crowded trunk ends
# A trunk end that drives more than TREE_END_FANOUT taps gets parallel cells
# of its own kind beside it, each driving the taps of one sector around it.
# Routed, the end south_1_taps drove 18 taps and 0.388 pF in 0.73 ns at the
# slow corner, and the cell after it took 0.49 ns on that slow edge.
dict for {feed inputs} $end_inputs {
    set count [llength $inputs]
    set ways [expr {int(ceil(double($count) / $::env(TREE_END_FANOUT)))}]
    if {$ways < 2} continue
    lassign [pin_center [clock_output $buffer($feed)]] fx fy
    set around [lsort -real -index 3 [lmap entry $inputs {
        lassign $entry input x y
        list $input $x $y [expr {atan2($y - $fy, $x - $fx)}]
    }]]
    set feed_net [[clock_input $buffer($feed)] getNet]
    for {set way 1} {$way < $ways} {incr way} {
        set cell [new_cell $trunk_master($feed) clock_trunk_${feed}_$way $fx $fy]
        set net [new_clock_net clock_trunk_${feed}_$way]
        [clock_input $cell] connect $feed_net
        [clock_output $cell] connect $net
        set first [expr {$way * $count / $ways}]
        set last [expr {($way + 1) * $count / $ways - 1}]
        foreach entry [lrange $around $first $last] {
            set input [lindex $entry 0]
            $input disconnect
            $input connect $net
        }
    }
    puts [format "trunk end %s: %d taps on %d cells" $feed $count $ways]
}

# Legal places for the trunk and the tap drivers
detailed_placement
global_connect

# Local trees
# Only the taps' own nets are listed, so the trunk above them stays as built.
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $::env(TREE_ROOT_BUFFER) -buf_list $::env(TREE_BUFFERS) \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# Tap balancing
# The tree builder balances each tap's own tree, not the taps against each
# other, so each tap gets delay cells ahead of its driver until its latest
# sink comes within one cell's delay of the latest sink of the unbalanced
# tree, at the slow corner. A chain's cells are slower than the settings'
# figure at its ends (0.26 to 0.29 ns for the first, behind a trunk net), so
# one estimate for every chain overshot: ten cells on the K memory's tap took
# 1.99 ns and made it the latest sink, 0.2 ns after the target. The first
# round therefore fills only 85% of each tap's gap, and each later round
# takes a padded tap's own delay per cell from what its cells added so far.
set delay_unit $::env(TREE_DELAY_NS)
set target ""
set first_late {}
set cells_in {}
for {set round 1} {$round <= $::env(TREE_BALANCE_ROUNDS)} {incr round} {
    set arrivals [group_arrivals $sink_group [sink_arrivals $sink_group]]
    set latest 0.0
    set earliest ""
    dict for {group times} $arrivals {
        lassign $times early late
        if {$late > $latest} { set latest_group $group }
        set latest [expr {max($latest, $late)}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    }
    puts [format "balance round %d: earliest %.3f ns, latest %.3f ns at %s" \
        $round $earliest $latest $latest_group]
    if {$target eq ""} {
        set target $latest
        # The unbalanced tree, latest tap first, for the stage's log
        set order {}
        dict for {group times} $arrivals { lappend order [list $group {*}$times] }
        foreach entry [lsort -real -decreasing -index 2 $order] {
            lassign $entry group early late count
            puts [format "unbalanced %-32s %-30s %5d sinks %7.3f %7.3f ns" {*}$group $count $early $late]
        }
    }
    set added 0
    dict for {group times} $arrivals {
        set late [lindex $times 1]
        if {![dict exists $first_late $group]} { dict set first_late $group $late }
        if {[dict exists $cells_in $group]} {
            set unit [expr {max(0.1, ($late - [dict get $first_late $group]) / [dict get $cells_in $group])}]
            set count [expr {int(floor(($target - $late) / $unit))}]
        } else {
            set count [expr {int(floor(0.85 * ($target - $late) / $delay_unit))}]
        }
        if {$count < 1} continue
        add_delay [clock_input [dict get $tap_drivers $group]] $count $::env(TREE_DELAY_CELL) clock_delay
        dict incr cells_in $group $count
        incr added $count
    }
    puts "balance round $round: $added delay cells added"
    if {!$added} break
    detailed_placement
}

# Single early sinks
# The tree builder hangs a few sinks on a buffer above the leaf level, which
# leaves them a level early. Each sink more than two cells' delay early gets
# delay cells of its own, up to one cell short of the target.
set early 0
dict for {term time} [sink_arrivals $sink_group] {
    set count [expr {int(floor(($target - $time) / $delay_unit)) - 1}]
    if {$count < 1} continue
    add_delay $term $count $::env(TREE_DELAY_CELL) clock_delay
    incr early
}
puts "early sinks delayed: $early"
detailed_placement
set report [open $reports/6_cts_taps.txt w]
puts $report [format "%-32s %-30s %6s %8s %8s" tap domain sinks earliest latest]
dict for {group times} [group_arrivals $sink_group [sink_arrivals $sink_group]] {
    lassign $times early late count
    puts $report [format "%-32s %-30s %6d %8.3f %8.3f" {*}$group $count $early $late]
}
close $report

# Port budgets follow the built tree
set ::clock_tree_built 1
source flow/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Setup repair
# The gate copies lengthen the enable nets, which repair_design buffers. It
# leaves a constant net alone, so scan_en is freed while the copies' test
# enables are buffered.
unset_case_analysis [get_ports scan_en]
# The margins allow for routing: on the whole run's route, the 945 pins over
# the slew limit once extracted had 0.35 to 0.67 ns on the placement
# estimates, 1.5 times less at the median (runs/closure_b.rst). With 10% of
# margin the repair saw 9 of them; with 40% it resized 1,850 cells and added
# 278 buffers, for 0.4% more cell area.
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_NS) -repair_tns 100
move_onto_rows
detailed_placement
check_placement -verbose
global_connect
write_checkpoint 6_cts

estimate_parasitics -placement
set timing $reports/6_cts_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
report_design_area
report_worst_slack -max -digits 3
