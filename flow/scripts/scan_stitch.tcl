# Scan chains on revision A's placement

source flow/scripts/load.tcl
if {$::env(REVISION) ne "a"} {
    error "the chains are stitched on revision A only; revision B reuses its netlist"
}
read_checkpoint 5_place
read_views $::env(SLOW_CORNER)
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $build/reports

estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

proc plain {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock tree and edge of a flip-flop
# Walks back from the clock pin through buffers and inverters to the clock
# gate or port that heads the tree, so that buffered clock nets still count
# as their tree.
proc clock_tree {inst} {
    set term [$inst findITerm CLK]
    set edge rise
    if {$term eq "NULL"} {
        set term [$inst findITerm CLK_N]
        set edge fall
    }
    set net [$term getNet]
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            return "[[lindex [$net getBTerms] 0] getName] $edge"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|clkinv)_} $master]} {
            return "[$source getName] $edge"
        }
        if {[regexp {inv_} $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set net [[$source findITerm A] getNet]
    }
}

# Position along a Hilbert curve over the core, so that a run of
# consecutive flip-flops covers a compact area
set core [$block getCoreArea]
set curve_order 10
set curve_step [expr {max([$core dx], [$core dy]) / (1 << $curve_order) + 1}]
proc curve_index {x y} {
    global core curve_order curve_step
    set side [expr {1 << $curve_order}]
    set x [expr {($x - [$core xMin]) / $curve_step}]
    set y [expr {($y - [$core yMin]) / $curve_step}]
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan flip-flops by clock tree
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set tree [clock_tree $inst]
    lassign [center $inst] x y
    lappend flops [list $inst $x $y [curve_index $x $y]]
    lappend members($tree) [lindex $flops end]
}
puts "scan flip-flops: [llength $flops]"

# The trees go west to east by their centroid, since the scan pins are on the
# west edge. Within a tree the flip-flops follow the Hilbert curve.
set trees {}
foreach tree [array names members] {
    set sum 0
    foreach flop $members($tree) {
        incr sum [lindex $flop 1]
    }
    lappend trees [list $tree [expr {$sum / [llength $members($tree)]}]]
}
set order {}
foreach entry [lsort -integer -index 1 $trees] {
    set tree [lindex $entry 0]
    puts [format "clock tree %-32s %5d flip-flops" $tree [llength $members($tree)]]
    foreach flop [lsort -integer -index 3 $members($tree)] {
        lappend order [list {*}$flop $tree]
    }
}

# Balanced chains, cut from that order
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members_of($chain) [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# Synchronizer first stages
# One must feed nothing but its second stage and scan inputs, which the
# functional mode holds off. A scan output or a lockup latch would be a
# second load, so a first stage never ends a run of one tree.
set first_stages {}
foreach flop $order {
    if {[string match *reset_sync.stage_1* [[lindex $flop 0] getName]]} {
        lappend first_stages [lindex $flop 0]
    }
}
if {[llength $first_stages] != 2} {
    error "expected the first stages of two reset synchronizers, found [llength $first_stages]"
}

# Order within a run of one tree
# Nearest neighbour from the point before the run, then 2-opt, which removes
# most of the long jumps that nearest neighbour leaves. The last run of a
# chain is held to end near its scan output.
proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc run_order {flops from to} {
    set path [list $from]
    while {[llength $flops] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set gap [distance [lindex $path end] $flop]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        lappend path [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    if {$to ne ""} {
        lappend path $to
    }

    set last [expr {[llength $path] - ($to ne "" ? 2 : 1)}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set gain 0
        for {set i 1} {$i < $last} {incr i} {
            set before [lindex $path $i-1]
            set first [lindex $path $i]
            set join [distance $before $first]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set end [lindex $path $j]
                set change [expr {[distance $before $end] - $join}]
                if {$j + 1 < [llength $path]} {
                    set after [lindex $path $j+1]
                    set change [expr {$change + [distance $first $after] - [distance $end $after]}]
                }
                if {$change < 0} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set gain [expr {$gain - $change}]
                    set first [lindex $path $i]
                    set join [distance $before $first]
                }
            }
        }
        if {$gain == 0} break
    }
    set path [lrange $path 1 $last]

    # First stages off the end
    set end [expr {[llength $path] - 1}]
    while {$end > 0 && [lindex $path $end 0] in $::first_stages} {
        set path [lreplace $path $end-1 $end [lindex $path $end] [lindex $path $end-1]]
        incr end -1
    }
    if {[lindex $path end 0] in $::first_stages} {
        error "a run of one tree holds only [[lindex $path end 0] getName]"
    }
    return $path
}

# A net that placement kept for the checkers is released while a scan pin
# joins it
proc attach {term net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
}

proc output_net {inst} {
    global block
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $term connect $net
    }
    return $net
}

# Stitching
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.txt w]
set order_file [open $reports/scan_order.txt w]
puts $report [format "%-5s %6s %7s %9s  %-48s %s" chain length lockups "links um" head tail]
set lockups_total 0
set lockup_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set from [list $scan_in {*}[center [lindex [$scan_in getBPins] 0]]]
    set to [list $scan_out {*}[center [lindex [$scan_out getBPins] 0]]]

    # Runs of one tree each
    set runs {}
    set run {}
    foreach flop $members_of($chain) {
        if {$run ne {} && [lindex $flop 4] ne [lindex $run end 4]} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
    }
    lappend runs $run
    set ordered {}
    foreach run $runs {
        set run [run_order $run $from [expr {$run eq [lindex $runs end] ? $to : ""}]]
        lappend ordered {*}$run
        set from [lindex $run end]
    }

    # Scan input, enables and the links, with a lockup latch wherever the
    # clock tree changes. The latch passes the launching flip-flop's output
    # while that clock is low, so the next tree may clock late by up to half
    # a period without a hold miss.
    set source [$scan_in getNet]
    set previous ""
    set lockups 0
    set links [distance [lindex $ordered 0] $from]
    foreach flop $ordered {
        lassign $flop inst - - - tree
        if {$previous ne ""} {
            set links [expr {$links + [distance $previous $flop]}]
        }
        if {$previous ne "" && $tree ne [lindex $previous 4]} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[lrange $previous 1 2]
            $latch setPlacementStatus PLACED
            attach [$latch findITerm D] $source
            attach [$latch findITerm GATE_N] [[[lindex $previous 0] findITerm CLK] getNet]
            set source [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $source
            lappend lockup_lines [format "%-18s %-28s %-28s %s" $name [lindex $previous 4 0] [lindex $tree 0] \
                [plain [lindex $previous 0]]]
            incr lockups
        }
        attach [$inst findITerm SCD] $source
        attach [$inst findITerm SCE] $scan_enable
        puts $order_file "$chain [plain $inst] [lindex $tree 0]"
        set source [output_net $inst]
        set previous $flop
    }
    set links [expr {$links + [distance [lindex $ordered end] $to]}]

    # Scan output, which the RTL ties low
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach term [$tied getITerms] {
            set tie [$term getInst]
            $term disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tied
    }

    # The tail drives the scan output through a buffer of its own, so the
    # long wire to the west edge stays off its functional loads
    set tail [lindex $ordered end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[lrange [lindex $ordered end] 1 2]
    $buffer setPlacementStatus PLACED
    attach [$buffer findITerm A] $source
    set output [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm X] connect $output
    $scan_out connect $output

    puts $report [format "%-5d %6d %7d %9.0f  %-48s %s" $chain [llength $ordered] $lockups \
        [ord::dbu_to_microns $links] [plain [lindex $ordered 0 0]] [plain $tail]]
    incr lockups_total $lockups
}
puts $report [format "%-5s %6d %7d" all $total $lockups_total]
puts $report ""
puts $report [format "%-18s %-28s %-28s %s" lockup "from tree" "to tree" "after"]
puts $report [join $lockup_lines \n]
close $report
close $order_file
puts [exec cat $reports/scan_chains.txt]

# Every scan flip-flop shifts
foreach flop $order {
    set inst [lindex $flop 0]
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
    }
}

# Scan enable and the long links
# Both SDCs hold scan_en constant, and the resizer leaves a constant net
# alone, so the enable is freed while its 5,000 loads are buffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legal rows, with the tie cells' padding kept
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement -max_displacement {1600 200}
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] has no supply net"
        }
    }
}

# Timing against the placement before stitching
estimate_parasitics -placement
set timing $reports/5_1_scan_timing.txt
set summary [open $timing w]
puts $summary [format "%-20s %8s %8s" "slack (ns)" before after]
puts $summary [format "%-20s %8.3f %8.3f" setup $setup_before [sta::worst_slack -max]]
puts $summary [format "%-20s %8.3f %8.3f" hold $hold_before [sta::worst_slack -min]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $timing
puts [exec cat $timing]

# The frozen netlist leaves out the taps, which each revision places anew
write_verilog -remove_cells $::env(TAP_CELL) $build/5_1_scan.v
write_checkpoint 5_1_scan
