# Slew and capacitance ECO on the antenna-clean route, at the slow corner,
# before the last ECO (flow/scripts/eco_last.tcl), which sizes cells for the
# setup that the splits cost; the shift-mode hold ECO at the fast corner
# follows (flow/scripts/eco_hold_fast.tcl). The global-route
# stage repairs most misses on global-route parasitics (runs/closure_c.rst);
# this stage takes the few that the detailed route's detours leave.
#
# After the last ECO, 415 pins were over the slew limit at ss_100C_1v60 on
# the extracted route (runs/closure_b.rst). Two kinds of net carry them:
# - long nets of the placement repair's buffers whose routes detour round the
#   macros and the SRAM pin rows (a buf_16 net of 1,130 um between its pins
#   was routed over 2,002 um, 1,468 of them on met1 and met2);
# - accumulator addends of 250 to 470 um driven by o22ai_4 and o21ai_4 gates,
#   whose two-transistor pull-up gives 1.1 to 1.6 ns at the driver.
# The resizer's own repair judges nets by Steiner trees of global-route
# estimates, which miss the detours, and its buffers routed badly here once
# (flow/scripts/eco.tcl). This stage reads each net's real route instead: a
# plan (flow/scripts/plan_slew.py) splits long routes at their middle,
# upsizes buffer drivers, and puts a buffer beside other drivers. Each round
# routes the changed nets, repairs antennas on them (rerouted nets can break
# the rule again) and extracts again. Output ports count as loads at their
# pins: a chain's last buffer can stand far from its scan_out port.

source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
read_checkpoint $::env(ECO_INPUT)
set corner $::env(ECO_CORNER)
read_views $corner
set block [ord::get_db_block]
set reports $build/reports
set name $::env(ECO_NAME)
rename_clashing_nets
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1
set_wire_estimates

# Extracted parasitics, with the rules that sign-off takes for the corner,
# from a session of its own; the SDC is read again once they are in
proc extract {checkpoint} {
    global corner name
    set spef $::env(BUILD_DIR)/reports/${name}_$checkpoint.spef
    exec env EXTRACT_INPUT=$checkpoint EXTRACT_CORNER=$corner EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc flow/constraints/$::env(ECO_MODE).sdc
    set_propagated_clock [all_clocks]
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The slew over the SDC's limit, summed over the pins over it, in ns. The
# stage judges its rounds by this sum and by the count of capacitance
# misses, not by the count of pins: in the trial on run r2's last ECO
# database (runs/closure_i.rst) one round of 12 splits took the worst slew
# from 2.86 to 1.39 ns and the sum from 13.26 to 6.81 ns, while the count
# rose from 37 to 56 pins, since the antenna repair on the rerouted nets put
# 22 diodes on two nets that were already over the limit, and every diode
# counts as a pin.
proc slew_excess {} {
    global reports name
    set report $reports/${name}_excess.rpt
    report_check_types -max_slew -violators -digits 4 > $report
    set sum 0.0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            set sum [expr {$sum - $slack}]
        } elseif {[string match *VIOLATED* $line]} {
            error "slew ECO: unparsed report line: $line"
        }
    }
    close $stream
    return $sum
}

# The nets with a pin over the slew target (the SDC's limit less the
# margin) or over its capacitance limit, with their pins, for the plan.
# Clock nets and nets of ports are left out and counted.
proc write_slew_nets {file target} {
    global block
    array unset ::slew_net
    array unset ::slew_pin
    set_max_transition $target [current_design]
    set report [file rootname $file].rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
    set over {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value]} {
            if {![dict exists $over $pin] || [dict get $over $pin] < $value} {
                dict set over $pin $value
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "slew ECO: unparsed report line: $line"
        }
    }
    close $stream
    set out [open $file w]
    set seen {}
    set index 0
    set skipped_clock 0
    set skipped_port 0
    foreach pin_name [dict keys $over] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            # an output port over its limit: its net, driven by one cell
            set bterm [$block findBTerm $pin_name]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
                incr skipped_port
                continue
            }
            set net [get_nets [[$bterm getNet] getName]]
        } else {
            set net [get_nets -of_objects $pin]
        }
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        # The worst nets first (the report lists the pins by slack), at most
        # ECO_SLEW_MAX_NETS a round: in run r2 a round of 44 nets took the
        # misses from 37 to 119 and a round of the 12 worst halved the
        # slew over the limit (runs/closure_i.rst)
        if {$index >= $::env(ECO_SLEW_MAX_NETS)} break
        dict set seen $net_name 1
        set db_net [sta::sta_to_db_net $net]
        # Nets with input or bidirectional ports, or with more than one
        # output port, are left to the flow's port buffers
        set port_loads {}
        set other_ports 0
        foreach bterm [$db_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend port_loads $bterm
            } else {
                incr other_ports
            }
        }
        if {$other_ports || [llength $port_loads] > 1} {
            incr skipped_port
            continue
        }
        if {[$db_net getSigType] eq "CLOCK"} {
            incr skipped_clock
            continue
        }
        set clock_loads 0
        foreach term [$db_net getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK"} { incr clock_loads }
        }
        if {$clock_loads} {
            incr skipped_clock
            continue
        }
        incr index
        set ::slew_net($index) $net
        puts $out [join [list N $index [$db_net getName]] \t]
        set k 0
        foreach pin [get_pins -of_objects $net] {
            # the top's own port pins come below, from the database
            if {[string first / [get_full_name $pin]] < 0} continue
            set term [sta::sta_to_db_pin $pin]
            lassign [$term getAvgXY] ok x y
            if {!$ok} {
                lassign [[$term getInst] getLocation] x y
            }
            set box [$term getBBox]
            set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
            set ::slew_pin($index,$k) $pin
            puts $out [join [list P $index $k $role [[[$term getInst] getMaster] getName] $x $y \
                [format %.4f [get_property $pin slew_max]] [dict exists $over [get_full_name $pin]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[[$term getInst] isDoNotTouch] ? 1 : 0}]] \t]
            incr k
        }
        # An output port is a load at its pin's place, with the slew that
        # the report gave it
        foreach bterm $port_loads {
            set box [$bterm getBBox]
            set port_name [$bterm getName]
            set slew [expr {[dict exists $over $port_name] ? [dict get $over $port_name] : 0.0}]
            set ::slew_pin($index,$k) [list port $port_name]
            puts $out [join [list P $index $k load PORT \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [format %.4f $slew] [dict exists $over $port_name] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] \t]
            incr k
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $out [join [list M [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
    # The rows wide enough for a buffer, where the plan puts its splits
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < 12 * [$block getDbUnitsPerMicron]} continue
        puts $out [join [list R [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
    close $out
    puts "slew ECO: $index nets over $target ns or a capacitance limit; left out: $skipped_clock clock nets, $skipped_port port nets"
    return $index
}

# The plan's edits
proc eco_slew_resize {index master} {
    foreach {key pin} [array get ::slew_pin $index,*] {
        if {[lindex $pin 0] ne "port" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                error "slew ECO: the plan resizes the kept cell [get_full_name $cell] of net $index"
            }
            replace_cell $cell $master
            return
        }
    }
    error "slew ECO: no driver on net $index"
}

# The kept checker cells and the nets into them (flow/scripts/floorplan.tcl,
# flow/scripts/place.tcl) refuse a buffer: their marks are lifted for the
# edit and set again after it, on the new net too. The cells stay as they
# are; only their input comes from the new buffer.
# The nearest place on a row to a point of the plan. The middle of a
# detoured route often lies off the rows: in run r2 of runs/closure_h.rst
# (commit acddee2), 28 splits fell in the die's south margin under the
# bottom macros, and the legalizer carried them up to 462 um (130 um on
# average) from their wires, so a split no longer halved its net. The point
# moves to the nearest row, far enough inside it for a buffer. Moving to the
# nearest row was not enough: a point under a bottom macro's middle is about
# 400 um from any row (in the trial on run r2's antenna database, 9 splits of
# the third round moved 3,702 um in all; runs/closure_j.rst), so the plan
# now takes its points on the rows (the R lines of its input), and this
# move only guards against a point that misses one.
proc row_point {x y} {
    global block
    if {![info exists ::row_boxes]} {
        set ::row_boxes {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend ::row_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set best ""
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 12.0} continue
        set px [expr {min(max($x, $x0 + 1.0), $x1 - 6.0)}]
        set py [expr {min(max($y, $y0), $y1 - 0.1)}]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $px $py] }
    }
    if {$best eq ""} { error "slew ECO: no row in the block" }
    if {[lindex $best 0] > 1.0} {
        incr ::row_moves
        set ::row_move_um [expr {$::row_move_um + [lindex $best 0]}]
    }
    return [lrange $best 1 2]
}

# The antenna diodes of a net that is split or buffered come off it first:
# they stand along the old route, and a new net that has to reach them
# follows the old path. In run x (runs/closure_j.rst) a split of a net with
# 22 diodes and two SRAM pins took those pins from 0.76 to 2.96 ns. The
# antenna repair after the round's route puts back the diodes that the new
# routes need.
proc remove_diodes {db_net} {
    set diodes {}
    foreach term [$db_net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} { lappend diodes $inst }
    }
    foreach inst $diodes {
        odb::dbInst_destroy $inst
    }
    incr ::diodes_removed [llength $diodes]
}

proc eco_slew_buffer {index cell x y pins} {
    global round
    lassign [row_point $x $y] x y
    set loads [lmap k $pins {set ::slew_pin($index,$k)}]
    set db_net [sta::sta_to_db_net $::slew_net($index)]
    # A kept net (the checker's) refuses the diodes' removal too (ODB-0372
    # in run r6's third round), so its mark is lifted first
    set kept [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    remove_diodes $db_net
    # A net into an output port: the buffer takes every load of the net,
    # which the plan gives it, since the port is not a pin that
    # insert_buffer -load_pins takes
    set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
    if {[llength $ports]} {
        if {[llength $loads] != [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1} {
            error "slew ECO: net $index has an output port and the plan gives its buffer only some loads"
        }
        if {$kept} { error "slew ECO: port net $index is kept" }
        insert_buffer -buffer_cell $cell -net $::slew_net($index) -location [list $x $y] \
            -buffer_name eco_slew_${round}_$index -net_name eco_slew_${round}_$index
        return
    }
    set kept_cells {}
    foreach load $loads {
        set inst [[sta::sta_to_db_pin $load] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept_cells $inst
        }
    }
    insert_buffer -buffer_cell $cell -net $::slew_net($index) -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew_${round}_$index -net_name eco_slew_${round}_$index
    foreach inst $kept_cells {
        $inst setDoNotTouch 1
    }
    if {$kept} {
        $db_net setDoNotTouch 1
        foreach load $loads {
            [[sta::sta_to_db_pin $load] getNet] setDoNotTouch 1
        }
    }
}

# Antennas on the rerouted nets, in each round before its extraction, so
# that the next round sees the diodes' load (on the route of commit 481399f
# the repair after the last round took 5 misses back to 15). The checker's
# nets are kept, and the repair stops on a kept net, so their mark is lifted
# while it runs.
proc repair_route_antennas {} {
    global block reports name
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    set antennas [check_antennas]
    for {set antenna_round 1} {$antenna_round <= $::env(ANTENNA_ROUNDS_ROUTED) && $antennas > 0} {incr antenna_round} {
        repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
        global_connect
        legalize_diodes
        route_changed_nets
        set antennas [check_antennas]
    }
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    return $antennas
}

# The antenna repair places its diodes without the tie cells' padding: on
# the rebuild of runs/closure_e.rst a diode of the first round abutted a
# conb_1 and the placement check failed (DPL-0033). Where the check fails
# after a repair, the diodes alone are legalized again, every other cell
# locked, and the nets of the diodes that moved lose their wires, which the
# detailed route that follows makes again.
proc legalize_diodes {} {
    global block
    if {![catch {check_placement} message]} {
        return
    }
    puts "slew ECO: placement check failed after the antenna repair, so the diodes are legalized again: $message"
    set places {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $::env(DIODE_CELL)} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict get $places [$inst getName]] eq [$inst getLocation]} continue
        incr moved
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -allow_congestion
    puts "slew ECO: $moved diodes moved"
    check_placement
}

# The incremental global route marks a guide that it leaves over capacity,
# and the detailed router then refuses every guide (DRT-0352, "Input route
# guides are congested"). That stopped the first round of run h and of the
# trial on run r2 (runs/closure_h.rst), whose 82 rerouted nets had been
# given a few over-capacity global cells. The marks are taken off the
# guides, which are otherwise kept as they are, so that the detailed router
# settles the overflow by rip-up and reroute; its markers are read after it
# (the round's DRC report) and sign-off's DRC judges the result.
proc clear_guide_congestion {} {
    global block
    set marked {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} { lappend marked $guide }
        }
    }
    set nets {}
    foreach guide $marked {
        set net [$guide getNet]
        set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $new setIsJumper [$guide isJumper]
        $new setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        dict set nets [$net getName] 1
    }
    puts "slew ECO: [llength $marked] guides of [dict size $nets] nets were over capacity after the incremental global route"
    return [llength $marked]
}

# The detailed route of the nets without wires. A round whose route leaves
# a marker stops the stage like a route that stops (the caller's catch).
proc route_changed_nets {} {
    global reports name
    clear_guide_congestion
    set report $reports/${name}_drc.rpt
    file delete $report
    detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -output_drc $report -verbose 1
    if {![file exists $report]} { error "no DRC report from the detailed route" }
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report]]
    puts "slew ECO: $markers router markers"
    if {$markers > 0} { error "$markers router markers after the detailed route" }
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [lsort $pins]
}

extract $::env(ECO_INPUT)
set before [expr {[sta::worst_slack_cmd max] * 1e9}]
set misses_before [electrical_misses]
set excess_before [slew_excess]
set cap_before [sta::max_capacitance_violation_count]
puts [format "setup at %s before the ECO: %.3f ns, %d slew or capacitance misses, %.2f ns of slew over the limit" $corner $before $misses_before $excess_before]
set limit $::env(ECO_SLEW_LIMIT_NS)
set target [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN))}]
set log {}
set input $::env(ECO_INPUT)
set antennas 0
set round_misses $misses_before
set round_excess $excess_before
set best {}
set route_stopped ""
set row_moves 0
set row_move_um 0.0
set diodes_removed 0

for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
    set nets_file $reports/${name}_round${round}_nets.tsv
    if {[write_slew_nets $nets_file $target] == 0} break
    set def $reports/${name}_round${round}.def
    write_def $def
    set plan $reports/${name}_round${round}_plan.tcl
    set summary [exec python3 flow/scripts/plan_slew.py $def $nets_file $plan --target $target \
        --split-um $::env(ECO_SLEW_SPLIT_UM) --buffer $::env(ECO_SLEW_BUFFER) --dbu [$block getDbUnitsPerMicron] \
        --detour $::env(ECO_SLEW_DETOUR) --macro-keep-um $::env(ECO_SLEW_MACRO_KEEP_UM) --diode-cell $::env(DIODE_CELL)]
    puts $summary
    file delete $def

    # Where each cell stands and what each net connects before the edits,
    # so that only the nets of new, moved or resized cells, and nets that
    # gained or lost pins, lose their wires
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set connections [$net getName] [net_pins $net]
        }
    }
    remove_fillers
    global_route -start_incremental
    source $plan

    # Only new and resized cells move (flow/scripts/eco.tcl)
    set locked {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $inst_name]
                && [dict get $places $inst_name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $places $inst_name] && [dict get $places $inst_name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $net_name]} continue
        if {![dict exists $connections $net_name] || [dict get $connections $net_name] ne [net_pins $net]} {
            dict set changed $net_name $net
        }
    }
    dict for {net_name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts [format "slew ECO round %d: %d buffers moved onto rows, %.0f um in all; %d antenna diodes taken off the edited nets" \
        $round $row_moves $row_move_um $::diodes_removed]
    set row_moves 0
    set row_move_um 0.0
    set ::diodes_removed 0
    puts "slew ECO round $round: [dict size $changed] nets to route again"
    # The detailed router refuses guides that the incremental global route
    # left over capacity (DRT-0352 on the first round of run h in
    # runs/closure_h.rst). The stage then ends and passes its input on.
    if {[catch {
        global_route -end_incremental -allow_congestion
        route_changed_nets
        global_connect
        set antennas [repair_route_antennas]
        # Each round's database is filled and whole, so that the stage can
        # keep it when a later round's route stops
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
    } message]} {
        set route_stopped "round $round: the route stopped ($message)"
        puts "slew ECO $route_stopped"
        break
    }
    set input ${name}_round$round
    write_checkpoint $input
    extract $input
    set slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set misses [electrical_misses]
    set excess [slew_excess]
    set cap [sta::max_capacitance_violation_count]
    lappend log [format "round %d: %s; setup %.3f ns, %d slew or capacitance misses, %.2f ns of slew over the limit" $round $summary $slack $misses $excess]
    puts [lindex $log end]
    # The rounds plan on the target, below the limit, so that one round
    # takes the pins near the limit too; once none is over the limit itself
    # the stage stops, since each further round costs a route and may cost
    # setup (on the rebuild of runs/closure_e.rst a third round, after a
    # second with none over, took setup from -0.183 to -0.361 ns).
    # A round that leaves as much slew over the limit as it found, or more,
    # more capacitance misses, or a net over the antenna ratio, ends the
    # stage, and the round before it stands: on the route of the 26%
    # outline the first round took 18 misses to 54 and setup to -0.32 ns,
    # three more rounds took 76 minutes and left 26 misses, and the guard
    # below dropped the result (runs/closure_g.rst); in the trial on run
    # r2's antenna stage (runs/closure_i.rst) the second round left 1.94 ns
    # over the limit and the third 3.12 ns.
    if {$excess >= $round_excess || $cap > $cap_before || $antennas > 0} {
        puts [format "slew ECO: round %d left %.2f ns of slew over the limit against %.2f, %d capacitance misses and %d nets over the antenna ratio, so no further round runs" \
            $round $excess $round_excess $cap $antennas]
        break
    }
    set best [dict create round $round input $input slack $slack misses $misses excess $excess cap $cap]
    set round_misses $misses
    set round_excess $excess
    if {$misses == 0} break
}

# The stage keeps the last round that lowered the slew over the limit, if
# against its input it lowered that sum, added no capacitance miss, and left
# setup met or within ECO_SLEW_SETUP_LOSS_NS of what it found (the last ECO,
# which sizes cells for setup, follows); otherwise its input passes on
# unchanged. The rounds' databases are filled and checked, and the decision
# reads their extractions. A round whose fill or placement check fails
# counts as stopped: on the rebuild of runs/closure_e.rst an antenna diode
# abutted a tie cell after the first round, and check_placement stopped the
# stage on the padding (DPL-0033).
set kept ""
if {$route_stopped ne ""} {
    lappend log $route_stopped
}
if {[dict size $best]} {
    set after [dict get $best slack]
    set misses_after [dict get $best misses]
    set excess_after [dict get $best excess]
    set cap_after [dict get $best cap]
} else {
    set after $before
    set misses_after $misses_before
    set excess_after $excess_before
    set cap_after $cap_before
}
if {![dict size $best] || $excess_after >= $excess_before || $cap_after > $cap_before
        || ($after < 0 && $after < $before - $::env(ECO_SLEW_SETUP_LOSS_NS))} {
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).odb $::env(BUILD_DIR)/$name.odb
    file mtime $::env(BUILD_DIR)/$name.odb [clock seconds]
    set kept "; the ECO was dropped, so the stage passes $::env(ECO_INPUT) on unchanged"
    puts [format "slew ECO dropped: setup %.3f ns, %d misses and %.2f ns of slew over the limit after it; %.3f ns, %d and %.2f before" \
        $after $misses_after $excess_after $before $misses_before $excess_before]
} else {
    set best_round [dict get $best round]
    file copy -force $::env(BUILD_DIR)/[dict get $best input].odb $::env(BUILD_DIR)/$name.odb
    file mtime $::env(BUILD_DIR)/$name.odb [clock seconds]
    set kept "; round $best_round's database is kept"
    puts "slew ECO: round $best_round's database is kept"
    if {$best_round == [llength [lsearch -all -glob $log {round *: slew plan*}]]} {
        # The session holds the kept round's database and extraction
        report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/${name}_paths_after.txt
        report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/${name}_electrical_after.rpt
    }
}
set record [open $reports/$name.txt w]
puts $record [format "%s mode, setup at %s: %.3f ns before, %.3f ns after; slew or capacitance misses %d before, %d after; slew over the limit %.2f ns before, %.2f ns after%s" \
    $::env(ECO_MODE) $corner $before $after $misses_before $misses_after $excess_before $excess_after $kept]
foreach line $log {
    puts $record $line
}
close $record
puts [format "setup at %s after the ECO: %.3f ns, %d slew or capacitance misses" $corner $after $misses_after]
