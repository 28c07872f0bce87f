# Timing ECO on the routed database, one corner a session: setup at the slow
# corner, then hold at the fast corner

source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
read_checkpoint $::env(ECO_INPUT)
set corner $::env(ECO_CORNER)
set check $::env(ECO_CHECK)
read_views $corner
if {$check eq "hold"} {
    # Plain buffers for hold, as in the tree stage (flow/cts.mk)
    set_dont_use $::env(HOLD_DONT_USE)
}
set block [ord::get_db_block]
set reports $build/reports
rename_clashing_nets
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1
set_wire_estimates

# Extracted parasitics, with the rules that sign-off takes for the corner,
# from a session of its own. The SDC is read again once they are in, since
# its port budgets follow the tree's arrivals.
proc extract {checkpoint} {
    global corner
    set spef $::env(BUILD_DIR)/reports/$::env(ECO_NAME)_$checkpoint.spef
    exec env EXTRACT_INPUT=$checkpoint EXTRACT_CORNER=$corner EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc flow/constraints/$::env(ECO_MODE).sdc
    set_propagated_clock [all_clocks]
}

proc slack {} {
    global check
    return [sta::worst_slack_cmd [expr {$check eq "setup" ? "max" : "min"}]]
}

# Slew and capacitance misses at the corner, which the setup round also mends
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The worst paths before and after, with loads and slews, for the stage's record
proc report_paths {file} {
    global check
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 5 \
        -fields {fanout cap slew} -digits 3 > $file
}

extract $::env(ECO_INPUT)
report_paths $reports/$::env(ECO_NAME)_paths_before.txt
set before [expr {[slack] * 1e9}]
set misses_before [electrical_misses]
puts "mode $::env(ECO_MODE)"
puts [format "%s at %s before the ECO: %.3f ns, %d slew or capacitance misses" $check $corner $before $misses_before]

if {$before < $::env(ECO_MARGIN_NS) || ($check eq "setup" && $misses_before > 0)} {
    # Where each cell stands and what each net connects before repair, so
    # that only the nets of new, moved or resized cells, and nets that gained
    # or lost pins (cloning, buffering), lose their wires
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    proc net_pins {net} {
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        return [lsort $pins]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set connections [$net getName] [net_pins $net]
        }
    }
    remove_fillers
    global_route -start_incremental
    if {$check eq "setup"} {
        repair_design
        # The repair's resizing is kept and its buffers are taken out again.
        # On the route of revision A its 13 buffers (wire14891 to wire14903)
        # were 9 of the 30 worst slew misses once routed: the resizer put a
        # clkbuf_1 9 um from the input buffer that it was to relieve, and its
        # net came out of the route at 0.88 pF and 8.1 ns (runs/closure_b.rst).
        set added {}
        foreach inst [$block getInsts] {
            if {![dict exists $places [$inst getName]]} { lappend added [$inst getName] }
        }
        if {[llength $added]} {
            remove_buffers {*}$added
        }
        puts "ECO: [llength $added] buffers of repair_design taken out"
        # Sizing only: on the clean route of revision A the resizer cloned
        # gates and placed the clones beside their far loads, and the nets
        # from the originals to the clones came out at 0.42 pF once routed
        # and extracted (setup -0.931 ns before, -7.330 ns after). A resized
        # cell keeps its place and its nets' topology.
        # Buffer removal is skipped too: on the route of the inverting tree
        # its first move stopped the session with RSZ-0074 (no tree from the
        # global routes of a four-pin net). Should the repair stop all the
        # same, the changes it made stand, and the guard below judges them.
        set repair [list repair_timing -setup -setup_margin $::env(ECO_MARGIN_NS) -skip_pin_swap \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal]
    } else {
        set repair [list repair_timing -hold -hold_margin $::env(ECO_MARGIN_NS)]
    }
    if {[catch $repair message]} {
        puts "ECO: repair_timing stopped ($message); its changes so far stand"
    }
    # Only new and resized cells move: the others are locked while the
    # detailed placer legalizes, and placed again after it. Freeing the cells
    # within 10 um of a changed one as well let the placer shuffle 10,420
    # cells; 1,621 nets were routed again instead of 991, and on the route of
    # revision A the worst setup went from -0.931 to -5.897 ns, where locking
    # every unchanged cell gave -0.450 ns (runs/closure_b.rst).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
                && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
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
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} continue
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO nets to route again: [dict size $changed]"
    global_route -end_incremental -allow_congestion
    detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
        -output_drc $reports/$::env(ECO_NAME)_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_checkpoint $::env(ECO_NAME)
    extract $::env(ECO_NAME)
} else {
    write_checkpoint $::env(ECO_NAME)
}

set after [expr {[slack] * 1e9}]
set misses_after [electrical_misses]
report_paths $reports/$::env(ECO_NAME)_paths_after.txt

# An ECO that leaves the worst slack lower than it found it is dropped, and
# the stage passes its input on unchanged: on one rehearsal the setup round
# mended 4,452 slew misses but routed a new scan-input buffer's net round a
# macro, and the worst setup slack fell from -3.424 to -14.477 ns.
set kept ""
if {$after < $before - 0.001} {
    # The dropped database stays beside the stage's output for diagnosis
    file rename -force $::env(BUILD_DIR)/$::env(ECO_NAME).odb $::env(BUILD_DIR)/$::env(ECO_NAME)_dropped.odb
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).odb $::env(BUILD_DIR)/$::env(ECO_NAME).odb
    # The copy keeps its source's time, which is older than the stage's
    # stamp, so make would run the stage again on the next call
    file mtime $::env(BUILD_DIR)/$::env(ECO_NAME).odb [clock seconds]
    set kept "; the ECO lowered the worst slack and was dropped, so the stage passes $::env(ECO_INPUT) on unchanged"
    puts "ECO dropped: $check slack $after ns after it, $before ns before"
}
set record [open $reports/$::env(ECO_NAME).txt w]
puts $record [format "%s mode, %s at %s: %.3f ns before, %.3f ns after; slew or capacitance misses %d before, %d after%s" \
    $::env(ECO_MODE) $check $corner $before $after $misses_before $misses_after $kept]
close $record
puts [format "%s at %s after the ECO: %.3f ns, %d slew or capacitance misses" $check $corner $after $misses_after]
