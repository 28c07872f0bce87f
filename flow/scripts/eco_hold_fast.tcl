# Shift-mode hold at the fast corner on the final route, after the slew ECO
# and the last ECO.
# The shift ECO (8_3_eco_shift) repairs at the slow corner, where the
# arrivals spread most; the register-file inputs from the AXI4-Lite ports
# then keep only a few picoseconds at ff_n40C_1v95, and the slew ECO, which
# reroutes and upsizes input buffers, took one of them to -0.000165 ns in
# sign-off (runs/closure_d.rst). This stage runs the timing ECO of the
# other ECO stages (flow/scripts/eco.tcl: repair_timing -hold with
# ECO_MARGIN_NS, only new and resized cells move, the changed nets are
# routed again, and an ECO that lowers the worst slack is dropped), then
# repairs antennas on the rerouted nets, which eco.tcl leaves to the
# antenna stage.

source flow/scripts/eco.tcl

if {$kept eq "" && $after != $before} {
    # The checker's nets are kept, and the repair stops on a kept net, so
    # their mark is lifted while it runs
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    set antennas [check_antennas]
    set first_antennas $antennas
    if {$antennas > 0} {
        remove_fillers
        for {set round 1} {$round <= $::env(ANTENNA_ROUNDS_ROUTED) && $antennas > 0} {incr round} {
            # The ECO's global route allowed congestion, and so must the
            # repair's own, or the detailed route refuses its guides
            # (DRT-0352)
            repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30 -allow_congestion
            global_connect
            detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
                -output_drc $reports/$::env(ECO_NAME)_drc.rpt -verbose 1
            set antennas [check_antennas]
        }
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
    }
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    if {$antennas > 0} { error "$antennas nets over the antenna ratio after the hold ECO" }
    if {$first_antennas > 0} {
        write_checkpoint $::env(ECO_NAME)
        extract $::env(ECO_NAME)
        set after [expr {[slack] * 1e9}]
        if {$after < $before - 0.001} {
            error [format "hold at %s fell from %.3f to %.3f ns with the antenna repair" $corner $before $after]
        }
    }
    set record [open $reports/$::env(ECO_NAME).txt a]
    puts $record [format "nets over the antenna ratio: %d before the repair, 0 after; %s at %s after it: %.3f ns" \
        $first_antennas $check $corner $after]
    close $record
}
