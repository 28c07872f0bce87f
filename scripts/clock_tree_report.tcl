# Clock insertion delay and skew of a database at one corner, against the
# specification's limits, with the worst setup and hold slack beside them.
# The environment gives the database (TREE_ODB), the corner (TREE_CORNER),
# the limits (TREE_MAX_LATENCY_NS, TREE_MAX_SKEW_NS) and, once routed, the
# corner's parasitics (TREE_SPEF).

set_thread_count 4
read_db $::env(TREE_ODB)
set corner $::env(TREE_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
proc read_parasitics {} {
    if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
        read_spef $::env(TREE_SPEF)
        check_tree_parasitics
    } else {
        # The flow's estimates (flow/scripts/load.tcl, set_wire_estimates)
        set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.99e-04
        set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.69e-04
        set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.39e-04
        set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.85e-04
        set_wire_rc -signal -layer met2
        set_wire_rc -clock -layer met3
        estimate_parasitics -placement
    }
}

# Every clock cell's output net must have parasitics from the SPEF. A SPEF
# written from another database (the ECO stages rename nets) left 616
# drivers without any, the trunk and delay cells among them, and the tree
# read 2.5 ns where it was 4.2 ns.
proc check_tree_parasitics {} {
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "no parasitic annotation report"
    }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins]} continue
        if {[regexp {clkbuf|clkinv|dlclkp} [get_property [get_cells -of_objects $pins] ref_name]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] clock cell outputs without parasitics in $::env(TREE_SPEF), first [lindex $bare 0]"
    }
    puts "parasitics: $count drivers unannotated, none of them a clock cell's"
}

# The port budgets follow the built tree, as at sign-off. Loads set by the
# SDC count only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Latest arrival of the rising clock edge at a pin, from the clock's own edge
proc latest_arrival {pin} {
    set latest {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set edge [[sta::find_clock $clock] time rise]
        set time [expr {[$path arrival] - $edge}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Arrivals are searched once before they are read
sta::worst_slack_cmd max

# Every register and macro clock pin that the clock reaches; the SRAMs'
# unused port 1 is tied and left out
set sinks 0
set latest {}
set earliest {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set time [latest_arrival $pin]
    if {$time eq ""} {
        error "[get_full_name $pin] takes no propagated clock"
    }
    incr sinks
    set name [get_full_name $pin]
    if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $name] }
    if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $name] }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set insertion [sta::time_sta_ui [lindex $latest 0]]
set skew [sta::time_sta_ui [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts [format "corner %s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $corner $sinks $insertion [lindex $latest 1] [sta::time_sta_ui [lindex $earliest 0]] [lindex $earliest 1] $skew]
puts [format "corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns, clock pin slew up to %.3f ns" \
    $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew]

set failed {}
if {$insertion > $::env(TREE_MAX_LATENCY_NS)} {
    lappend failed [format "insertion %.3f ns over %.3f ns" $insertion $::env(TREE_MAX_LATENCY_NS)]
}
if {$skew > $::env(TREE_MAX_SKEW_NS)} {
    lappend failed [format "skew %.3f ns over %.3f ns" $skew $::env(TREE_MAX_SKEW_NS)]
}
if {[llength $failed]} {
    error "clock tree at $corner: [join $failed {, }]"
}
puts "clock tree at $corner: within limits"
