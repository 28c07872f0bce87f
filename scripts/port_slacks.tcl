# Worst setup and hold slack of the paths from every input and to every
# output of a routed database under one SDC, for scripts/check_handoff_sdc.py.
# PORTS_HELPER=1 reads the SDC as sign-off does, with the tree built; any
# other value reads it in a session that never sources the sign-off helper.

source flow/scripts/load.tcl
read_checkpoint final
read_views $::env(PORTS_CORNER)
set spef $::env(PORTS_SPEF)
set sdc $::env(PORTS_SDC)
set with_helper [expr {$::env(PORTS_HELPER) eq "1"}]

read_spef $spef
if {$with_helper} {
    set ::clock_tree_built 1
}
puts "port_slacks: reading $sdc"
read_sdc $sdc
puts "port_slacks: read $sdc"
set_propagated_clock [all_clocks]
read_spef $spef

# The helper's commands must come only from the project's SDC
if {!$with_helper && ([info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival])} {
    error "port_slacks: $sdc sourced the sign-off helper"
}

if {[info exists ::env(PORTS_CRPR)] && $::env(PORTS_CRPR) eq "0"} {
    sta::set_crpr_enabled 0
}

# Worst path of each port and side
proc worst {direction port side} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list none -]
    }
    set end [lindex $ends 0]
    set far [expr {$direction eq "from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    return [list [format %.5f [get_property $end slack]] [get_full_name $far]]
}

set stream [open $::env(PORTS_OUT) w]
puts $stream "port\tdirection\tcheck\tslack_ns\tother_end"
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    set named {}
    foreach port $ports {
        lappend named [list [get_full_name $port] $port]
    }
    foreach pair [lsort -index 0 $named] {
        lassign $pair name port
        foreach side {max min} {
            set row [list $name [expr {$direction eq "from" ? "input" : "output"}] $side {*}[worst $direction $port $side]]
            puts $stream [join $row "\t"]
        }
    }
}
close $stream
puts "port_slacks: $::env(PORTS_OUT)"
