# Session setup shared by the stage scripts

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# Views of one corner; the SRAMs have only their typical view, without the pin limit
proc read_views {corner} {
    foreach lib [glob $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib] {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE)
}

# A stage starts from the checkpoint of the stage before
proc read_checkpoint {name} {
    read_db $::env(BUILD_DIR)/$name.odb
}

proc write_checkpoint {name} {
    write_db $::env(BUILD_DIR)/$name.odb
}

# Wire parasitics for estimates before routing
# The technology LEF's capacitance (0.078 fF/um on met2, 0.086 on met3) is
# less than half of what extraction with the sign-off rules finds on a routed
# revision A at the slow corner, coupling included (runs/route_a.rst): 0.199,
# 0.169, 0.239 and 0.185 fF/um on met1 to met4, fitted over 9,359 nets. With
# the LEF's figures the tree was estimated at 2.77 ns and measured at 3.94 ns
# once routed, and setup fell from +0.20 to -3.42 ns. The fitted figures
# stand in for the estimates; resistance is the LEF's sheet resistance over
# the minimum width. Units are kilohm and picofarad per micron.
proc set_wire_estimates {} {
    set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.99e-04
    set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.69e-04
    set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.39e-04
    set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.85e-04
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}

# Macro places
# The macro stage records which macro stands where, by row and position, and
# later stages find the macros by place.
proc macro_place {place} {
    global macro_place
    if {![info exists macro_place]} {
        source $::env(BUILD_DIR)/macro_places.tcl
    }
    if {![info exists macro_place($place)]} { error "no macro place $place" }
    return $macro_place($place)
}

# Repair buffers onto the rows
# The resizer places its buffers along the nets' Steiner trees, which cross
# the macros and the channels without rows. The legalizer then fails on
# those beyond its reach of 100 rows (DPL-0036, six wire buffers in revision
# B's tree stage at 26%), and with a reach of 300 um it moved them up to
# 1.6 mm along the strips, which put 2.6 to 3.3 ns of wire into single
# stages. So each movable cell that stands on no row first moves to the
# nearest point of a row, and the legalizer finishes from there.
proc move_onto_rows {} {
    set block [ord::get_db_block]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set bottoms [lsort -integer [dict keys $spans]]
    set first [lindex $bottoms 0]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_row 0
        set bottom [expr {$first + ($y - $first) / $height * $height}]
        if {$y >= $first && [dict exists $spans $bottom]} {
            foreach span [dict get $spans $bottom] {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set on_row 1 }
            }
        }
        if {$on_row} continue
        set best ""
        foreach bottom $bottoms {
            set dy [expr {abs($bottom + $height / 2 - $y)}]
            if {$best ne "" && $dy >= [lindex $best 0]} continue
            foreach span [dict get $spans $bottom] {
                lassign $span x0 x1
                set width [$master getWidth]
                set to_x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
                set cost [expr {$dy + abs($to_x - [$box xMin])}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $to_x $bottom] }
            }
        }
        if {$best eq ""} { error "no row for [$inst getName]" }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
    }
    puts "cells moved onto the rows before legalization: $moved"
    return $moved
}
