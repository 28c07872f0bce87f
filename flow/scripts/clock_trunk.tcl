# Clock trunk, taps and tap balancing, for the clock tree stage

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc macro_box {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    set box [[lindex $found 0] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
        [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

# A new cell centred on a point; detailed placement legalizes it later
proc new_cell {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    set x0 [expr {$x - [um [$cell getWidth]] / 2.0}]
    set y0 [expr {$y - [um [$cell getHeight]] / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { return $term }
    }
    error "[$inst getName] has no clock input"
}

proc clock_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "[$inst getName] has no output"
}

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_sink {term} {
    set inst [$term getInst]
    return [expr {[$inst isBlock] || [[$term getMTerm] getName] in {CLK GATE GATE_N}}]
}

# Every sink below the clock port, as {iterm gate}, with an empty gate for
# the ungated clock. Clock gates are followed one level. Any other cell on the
# clock stops the stage, because the tree is built on the placed netlist.
proc clock_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_clock_gate $inst]} {
            foreach gated [[[clock_output $inst] getNet] getITerms] {
                if {[$gated isOutputSignal]} continue
                if {![is_sink $gated] || [is_clock_gate [$gated getInst]]} {
                    error "[[$gated getInst] getName] is on the gated clock [[$gated getNet] getName] before the tree"
                }
                lappend sinks [list $gated $inst]
            }
        } elseif {[is_sink $term]} {
            lappend sinks [list $term ""]
        } else {
            error "[$inst getName] is on the clock before the tree"
        }
    }
    return $sinks
}

# Latest rising arrival at a clock pin, from the clock's own edge
proc sink_arrival {pin} {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# {pin time} in ns for each sink's pin in the database
proc sink_arrivals {terms} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        if {![dict exists $terms $term]} continue
        set time [sink_arrival $pin]
        if {$time eq ""} { error "[get_full_name $pin] takes no propagated clock" }
        dict set found $term [expr {$time * 1e9}]
    }
    return $found
}

# {group {earliest latest count}} from the sinks' arrivals; groups maps each
# sink's pin to its group
proc group_arrivals {groups times} {
    set found {}
    dict for {term time} $times {
        set group [dict get $groups $term]
        if {[dict exists $found $group]} {
            lassign [dict get $found $group] early late count
            dict set found $group [list [expr {min($early, $time)}] [expr {max($late, $time)}] [incr count]]
        } else {
            dict set found $group [list $time $time 1]
        }
    }
    return $found
}

# Delay cells in front of a clock input, placed beside it
proc add_delay {input count master prefix} {
    set feed [$input getNet]
    lassign [pin_center $input] x y
    for {set i 0} {$i < $count} {incr i} {
        set index 0
        while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} { incr index }
        set cell [new_cell $master ${prefix}_$index $x $y]
        set net [new_clock_net ${prefix}_$index]
        $input disconnect
        [clock_input $cell] connect $feed
        [clock_output $cell] connect $net
        $input connect $net
        set input [clock_input $cell]
    }
}
