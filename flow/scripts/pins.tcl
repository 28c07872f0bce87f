# Pins by edge, in bus order

source flow/scripts/load.tcl
read_checkpoint 3_pdn
source $build/outline.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set vertical $::env(PIN_LAYER_VERTICAL)
set horizontal $::env(PIN_LAYER_HORIZONTAL)

# Ports whose names match the patterns, each pattern's bits in ascending order
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && [$term getSigType] eq "SIGNAL"} {
                regexp {\[(\d+)\]$} $name -> index
                if {![info exists index]} { set index -1 }
                lappend matched [list $index $name]
                unset index
            }
        }
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# A row of pins along one edge, centred on a point, from low to high coordinate
proc pin_row {names layer edge center pitch} {
    global die_right die_top
    set position [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        set position [expr {round($position * 200) / 200.0}]
        switch $edge {
            north { set location [list $position $die_top] }
            south { set location [list $position 0] }
            east { set location [list $die_right $position] }
            west { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
        set position [expr {$position + $pitch}]
    }
}

# Macro edges, by instance name among the macros
proc macro_edge {pattern side} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [ord::dbu_to_microns [[[lindex $found 0] getBBox] $side]]
}
proc gap_center {west east} {
    return [expr {([macro_edge $west xMax] + [macro_edge $east xMin]) / 2.0}]
}

# Burst detector, north, over the north row's west gap (K-B3 or B0-K). In revision B the
# pins move down with the north edge.
pin_row [ports s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tready] $vertical north \
    [gap_center [macro_place north_west] [macro_place north_middle]] 1.38

# Symbol stream, east, in the south strip, low on the edge and near the
# clock. The east and west rows sit at a fixed height over the south row,
# which stands in the same place in both revisions, so they keep their
# coordinates when revision B's band moves down.
set strip_pins [expr {[macro_edge [macro_place south_east] yMax] + $::env(PIN_STRIP_HEIGHT)}]
set east_center $strip_pins
pin_row [ports m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready] $horizontal east $east_center 1.36

# AXI4-Lite, south, all under the south row's west gap, so that the
# register file sits in one place below the band. The rows spill under the
# macros' edges and reach the gap in the die's margin.
pin_row [ports s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* \
    s_axil_wvalid s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_bready \
    s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_rdata* s_axil_rresp* \
    s_axil_rvalid s_axil_rready irq parity_err] $vertical south \
    [gap_center [macro_place south_west] [macro_place south_middle]] 0.92

# Clock at the southwest corner, on the west edge, where the chip's spine ends
set clock_y [expr {[macro_edge [macro_place south_west] yMin] + 20.0}]
place_pin -pin_name [ports clk] -layer $horizontal -location [list 0 $clock_y] -force_to_die_boundary -placed_status

# Resets, clock enable and test, west, above the clock in the west channel,
# or in the south strip where the rows span the core
set west_names [ports rst_n lite_rst_n clk_lite_en scan_en test_mode scan_in* scan_out*]
set west_span [expr {([llength $west_names] - 1) * 2.72}]
if {[macro_edge [macro_place south_west] xMin] - [ord::dbu_to_microns [[$block getCoreArea] xMin]] >= 14.0} {
    set west_center [expr {$clock_y + 30.0 + $west_span / 2.0}]
} else {
    set west_center $strip_pins
}
pin_row $west_names $horizontal west $west_center 2.72

# No pin may lie in the strip that revision B gives up
set limit $outline(die_height_b)
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set top [ord::dbu_to_microns [$box yMax]]
            set name [$term getName]
            if {$top > $limit && ![string match s_axis_* $name]} {
                error "pin $name reaches $top um, above revision B's edge at $limit um"
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}

write_checkpoint 4_pins
