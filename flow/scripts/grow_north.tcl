# Revision A from revision B's last ECO database: the same cells, places,
# clock tree and wires, with the north strip added above revision B's north
# edge. The die and the core grow to revision A's outline, the burst
# detector's pins move up with the north edge at the same x and in the same
# order, and only their nets are routed again. The strip holds no rows, no
# cells and no supply straps; the met4 and met5 straps, whose met5 straps are
# the block's supply pins, are revision B's in both revisions.
#
# Revision A's own layout, placed and routed in its own outline, overflowed
# its global route by 770 over F1 and B0 where revision B's overflowed by
# 157 from the same netlist, and its detailed route still had 1,625 markers
# after eleven passes (runs/closure_g.rst); so revision A is built as
# revision B plus the strip, as the floorplan intends.

source flow/scripts/load.tcl
read_db $::env(GROW_INPUT)
read_views $::env(SLOW_CORNER)
source $build/outline.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set_placement_padding -masters $::env(NPC_PAD_LEFT) -left 1

set die [$block getDieArea]
set core [$block getCoreArea]
set height_b [ord::dbu_to_microns [$die yMax]]
if {abs($height_b - $outline(die_height_b)) > 0.005} {
    error "the input's die is $height_b um tall, revision B's outline $outline(die_height_b) um"
}
# Die and core grow to revision A's outline. Revision B's core ends on the
# row grid 28.66 um below its die edge, revision A's 20 um below its own, so
# the core grows more than the die.
set grow [expr {int(round([ord::microns_to_dbu $outline(die_height_a)])) - [$die yMax]}]
set core_top [expr {int(round([ord::microns_to_dbu $outline(core_top_a)]))}]
if {$grow <= 0 || $core_top <= [$core yMax]} {
    error "revision A's outline is not taller than the input's"
}

# The north pins, their layer, x and ends on revision B's edge
set north {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                lappend north [list [$term getName] [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}
set north [lsort -integer -index 2 $north]
foreach entry $north {
    if {![string match s_axis_* [lindex $entry 0]]} {
        error "[lindex $entry 0] stands on the north edge but is not a burst detector pin"
    }
}
if {[llength $north] == 0} { error "no pin on the north edge" }

global_route -start_incremental

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grow}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]
set die [$block getDieArea]

foreach entry $north {
    lassign $entry name layer x
    place_pin -pin_name $name -layer $layer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMax]]] \
        -force_to_die_boundary -placed_status
    set net [[$block findBTerm $name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "north pins moved up by [ord::dbu_to_microns $grow] um: [llength $north]"

# A diode at each gate that a north input drives. The pin wire grows by the
# strip's height on met2, and on a rehearsal from revision B's shift ECO
# database seven of the inputs then broke met2's side-area ratio (425
# against 400). repair_antennas stopped on that grown database with
# GRT-0228 at the west edge, in this session and in one of its own, so the
# diodes are placed here, ahead of the route.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
if {$diode_master eq "NULL"} { error "no master $::env(DIODE_CELL)" }
set diode_mterm ""
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_mterm [$mterm getName] }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set diodes 0
foreach entry $north {
    set term [$block findBTerm [lindex $entry 0]]
    if {[$term getIoType] ne "INPUT"} continue
    foreach iterm [[$term getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        # The antenna stage's own diodes are loads, not gates
        if {[[$sink getMaster] getName] eq $::env(DIODE_CELL)} continue
        set diode [odb::dbInst_create $block $diode_master "grow_diode_$diodes"]
        lassign [$sink getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_mterm] connect [$term getNet]
        incr diodes
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "diodes at the north inputs' gates: $diodes"

global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -output_drc $reports/8_8_grow_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The pins stand on the new edge at their x, in the order they had
foreach entry $north {
    set term [$block findBTerm [lindex $entry 0]]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] != [$die yMax] || ([$box xMin] + [$box xMax]) / 2 != [lindex $entry 2]} {
                error "[lindex $entry 0] is not on the new north edge at its x"
            }
        }
    }
}

# Antennas and router markers: the stage stops if any is left
set violations [check_antennas -report_file $reports/8_8_grow_antenna.txt]
set markers 0
if {[file exists $reports/8_8_grow_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/8_8_grow_drc.rpt]]
}
set record [open $reports/8_8_grow.txt w]
puts $record [format "die %.2f x %.2f um; %d north pins moved up by %.2f um; %d diodes; router markers %d; nets over the antenna ratio %d" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength $north] [ord::dbu_to_microns $grow] $diodes $markers $violations]
close $record
puts "router markers after the last round: $markers"
if {$violations > 0 || $markers > 0} {
    error "revision A's grown database has $violations nets over the antenna ratio and $markers router markers"
}
write_checkpoint 8_8_grow
