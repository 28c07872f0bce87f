# Global placement, repair and legalization

source flow/scripts/load.tcl
read_checkpoint 4_pins
read_views $::env(SLOW_CORNER)
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $build/reports

# Regions of the arrangement
# Each is a box of free area between the macros, named by its place. A cell
# counts where its centre lies, and a region's area is its core area.
proc bbox {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern"
    }
    set box [[lindex $found 0] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [bbox [macro_place south_west]] - south_y0 b0_x1 south_y1
lassign [bbox [macro_place south_middle]] b1_x0 - b1_x1 -
lassign [bbox [macro_place south_east]] b2_x0 - - -
lassign [bbox [macro_place north_west]] - north_y0 k_x1 north_y1
lassign [bbox [macro_place north_middle]] b3_x0 - b3_x1 -
lassign [bbox [macro_place north_east]] b4_x0 - - -
lassign [bbox [macro_place band_west]] - f1_y0 f1_x1 -
lassign [bbox [macro_place band_middle]] f0_x0 - f0_x1 f0_y1
lassign [bbox [macro_place band_east]] b5_x0 band_y0 - band_y1
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set rows_top 0.0
foreach row [$block getRows] {
    set rows_top [expr {max($rows_top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}
set regions [list \
    "south gap, west" $b0_x1 $south_y0 $b1_x0 $south_y1 \
    "south gap, east" $b1_x1 $south_y0 $b2_x0 $south_y1 \
    "south strip, west" $left $south_y1 $f1_x1 $band_y0 \
    "south strip" $f1_x1 $south_y1 $right $band_y0 \
    "band under F1" $left $band_y0 $f1_x1 $f1_y0 \
    "band between F1 and F0" $f1_x1 $band_y0 $f0_x0 $band_y1 \
    "band over F0" $f0_x0 $f0_y1 $f0_x1 $band_y1 \
    "north strip" $left $band_y1 $right $north_y0 \
    "north gap, west" $k_x1 $north_y0 $b3_x0 $north_y1 \
    "north gap, east" $b3_x1 $north_y0 $b4_x0 $north_y1 \
]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc free_area {x0 y0 x1 y1} {
    global macros
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macros {
        set ox [expr {min($x1, [ord::dbu_to_microns [$box xMax]]) - max($x0, [ord::dbu_to_microns [$box xMin]])}]
        set oy [expr {min($y1, [ord::dbu_to_microns [$box yMax]]) - max($y0, [ord::dbu_to_microns [$box yMin]])}]
        if {$ox > 0 && $oy > 0} { set area [expr {$area - $ox * $oy}] }
    }
    return $area
}
proc region_density {path} {
    global regions block rows_top
    foreach {name x0 y0 x1 y1} $regions {
        set cells($name) 0.0
        set taps($name) 0.0
    }
    set total_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
        set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set tap [expr {[$master getName] eq $::env(TAP_CELL)}]
        if {!$tap} { set total_cells [expr {$total_cells + $area}] }
        foreach {name x0 y0 x1 y1} $regions {
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                if {$tap} {
                    set taps($name) [expr {$taps($name) + $area}]
                } else {
                    set cells($name) [expr {$cells($name) + $area}]
                }
                break
            }
        }
    }
    set density [open $path w]
    puts $density [format "%-26s %10s %10s %8s %8s" region area_um2 cells_um2 cells with_taps]
    set region_area_sum 0.0
    foreach {name x0 y0 x1 y1} $regions {
        set area [free_area $x0 $y0 $x1 [expr {min($y1, $rows_top)}]]
        if {$area <= 0.0} continue
        set region_area_sum [expr {$region_area_sum + $area}]
        puts $density [format "%-26s %10.0f %10.0f %7.1f%% %7.1f%%" $name $area $cells($name) \
            [expr {100.0 * $cells($name) / $area}] [expr {100.0 * ($cells($name) + $taps($name)) / $area}]]
    }
    puts $density [format "%-26s %10.0f %10.0f %7.1f%%" "all rows" $region_area_sum $total_cells \
        [expr {100.0 * $total_cells / $region_area_sum}]]
    close $density
    puts [exec cat $path]
}

# Constraints must cover every endpoint before any work on timing. Pins held
# constant (the SRAMs' unused port 1) and scan pins that wait for the chains
# to be stitched are left out.
proc unconstrained {} {
    set found {}
    foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
        set kind [lindex $finding 0]
        foreach name [lrange $finding 1 end] {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && $pin ne ""} {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
                if {[regexp {/(SCD|SCE)$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
            }
            lappend found "$kind $name"
        }
    }
    return $found
}
set loose [unconstrained]
if {[llength $loose]} {
    puts [join [lrange $loose 0 49] \n]
    error "[llength $loose] pins are unconstrained or unclocked"
}

# Tie cells beside some cells break npc.2, so they keep a site free each side
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Nets into the kept checker cells
# The resizer stops on a net that it cannot buffer before kept loads, so these
# nets are kept too, and their drivers are sized up ahead of repair instead.
# A constant into a checker is left free, so that every load gets a tie
# cell of its own below.
proc tie_driven {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq $::env(TIE_CELL)} {
            return 1
        }
    }
    return 0
}
set checker_inputs {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch] && ![tie_driven $net]} {
            $net setDoNotTouch 1
            lappend checker_inputs $net
        }
    }
}

# Channels between the macros of a row
# The gaps between neighbouring macros of the south and north rows are the
# only vertical passages there. Logic placed in them takes their tracks, and
# routes then detour round the macros (one net of 424 um between two cells
# in the gap between B0 and B1 was routed 1,900 um long). Soft blockages
# keep the global placer out of them; legalization and repair may still
# use them.
if {$::env(PLACE_CHANNEL_BLOCKAGES)} {
    set gaps 0
    foreach {name x0 y0 x1 y1} $regions {
        if {![string match "* gap, *" $name]} continue
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
        $blockage setSoft
        puts "soft placement blockage over the $name"
        incr gaps
    }
    if {$gaps != 4} { error "soft placement blockages over $gaps gaps, expected 4" }
}

# The south strip west of F1
# F1 reaches the core's west edge, so a cell there reaches K and the north
# strip only over F1, whose met1 and met2 are taken. The bank's logic
# belongs beside K, and the placer split it across F1 in one run.
if {$::env(PLACE_SOUTH_WEST_BLOCKAGE)} {
    foreach {name x0 y0 x1 y1} $regions {
        if {$name ne "south strip, west"} continue
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
        $blockage setSoft
        puts "soft placement blockage over the $name"
    }
}

# Global placement
# The placer's own bin grid of 512 x 512 (bins about one row high) diverged
# here near overflow 0.2, with the wirelength growing twentyfold, so the
# grid is set coarser. Near the density target the last spreading
# iterations at 0.40 lengthened the wires by a quarter (overflow 0.13 to
# 0.10: 1.80 to 2.26 m of HPWL), so the placer stops at PLACE_OVERFLOW.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -bin_grid_count $::env(PLACE_BINS) \
    -overflow $::env(PLACE_OVERFLOW)
region_density $reports/5_place_density_start.txt

# Port buffers
# Every data port gets a buffer of its own at its pin, so that the block
# meets its neighbour through one known cell (sign-off's electrical check
# found eight ports that met logic directly). Clock ports are left to the
# tree, and the scan ports get theirs when the chains are stitched. Left to
# choose, the resizer took a delay buffer (clkdlybuf4s15_1). Revision B's
# netlist, revision A's stitched one, has them already.
if {$::env(REVISION) eq "a"} {
    buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
}

# Tie cells
# Synthesis shares one tie cell for each value, which would drive the SRAMs'
# unused pins across the die, so every load gets a tie cell beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells */$::env(TIE_CELL)] 0] library]]
repair_tie_fanout -separation 2 $tie_library/$::env(TIE_CELL)/LO
repair_tie_fanout -separation 2 $tie_library/$::env(TIE_CELL)/HI

# Slew, capacitance and fanout repair, then legal rows
set raised 0
foreach net $checker_inputs {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] || [$inst isDoNotTouch]} continue
        if {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family strength] && $strength < 4} {
            set stronger [[ord::get_db] findMaster ${family}_4]
            if {$stronger ne "NULL"} {
                $inst swapMaster $stronger
                incr raised
            }
        }
    }
}
puts "drivers into checker cells sized up: $raised"
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The tie cells of B4's unused port, whose pins face the core's north and east
# edges, find rows only in the gap beside B4, up to a macro's width away
detailed_placement -max_displacement {1600 200}
check_placement -verbose

# New buffers join the supply nets, which must reach every instance. A
# database that fails is kept under another name for a look.
global_connect
write_checkpoint 5_place
if {[catch {
    foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
        check_power_grid -net $net
    }
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                error "[$inst getName]/[[$term getMTerm] getName] has no supply net"
            }
        }
    }
} failure]} {
    file rename -force $build/5_place.odb $build/5_place_failed.odb
    error $failure
}
write_def $build/5_place.def

# Reports
estimate_parasitics -placement
report_design_area > $reports/5_place_area.txt
report_design_area
set timing $reports/5_place_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
report_worst_slack -max -digits 3
report_tns -digits 3
region_density $reports/5_place_density.txt
