# Floorplan facts of the placed design for scripts/check_floorplan.py

source flow/scripts/load.tcl
read_checkpoint 5_place
source $build/outline.tcl
set block [ord::get_db_block]

proc microns {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
proc json_list {items} { return "\[[join $items {, }]\]" }
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set die [$block getDieArea]
set core [$block getCoreArea]

# Rows, for the keep-out around each macro
set rows {}
foreach row [$block getRows] {
    lappend rows [microns [$row getBBox]]
}

# Macros with their orientation and the clearance to the nearest row
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        incr flops
        if {[regexp {__s(e)?df} $master]} { incr scan_flops }
    }
    if {![[$inst getMaster] isBlock]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set clearance 1e9
    foreach box $rows {
        lassign $box rx0 ry0 rx1 ry1
        set gap [expr {max($rx0 - $x1, $x0 - $rx1, $ry0 - $y1, $y0 - $ry1)}]
        set clearance [expr {min($clearance, $gap)}]
    }
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string $master],\
\"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]],\
\"bbox\": [json_list [list $x0 $y0 $x1 $y1]], \"row_clearance\": $clearance}"
}

# Blockages
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages "{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"bbox\": [json_list [microns [$blockage getBBox]]]}"
}

# Pins, signal and supply
lassign [microns $die] die_x0 die_y0 die_x1 die_y1
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lassign [microns $box] x0 y0 x1 y1
            set edge inside
            if {$x0 <= $die_x0} { set edge west }
            if {$x1 >= $die_x1} { set edge east }
            if {$y0 <= $die_y0} { set edge south }
            if {$y1 >= $die_y1} { set edge north }
            lappend pins "{\"name\": [json_string [$term getName]], \"use\": [json_string [$term getSigType]],\
\"layer\": [json_string [[$box getTechLayer] getName]], \"edge\": \"$edge\", \"bbox\": [json_list [list $x0 $y0 $x1 $y1]]}"
        }
    }
}

# Signal wiring layers in use
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
    }
}

set report [open $build/reports/floorplan.json w]
puts $report "{"
puts $report "  \"revision\": [json_string $::env(REVISION)],"
puts $report "  \"die\": [json_list [microns $die]],"
puts $report "  \"core\": [json_list [microns $core]],"
puts $report "  \"die_height_a\": $outline(die_height_a),"
puts $report "  \"die_height_b\": $outline(die_height_b),"
puts $report "  \"core_top_a\": $outline(core_top_a),"
puts $report "  \"start_cell_area_um2\": $outline(cell_area),"
puts $report "  \"macro_area_um2\": $outline(macro_area),"
puts $report "  \"flops\": $flops,"
puts $report "  \"scan_flops\": $scan_flops,"
puts $report "  \"signal_layers\": [json_list [lmap layer [dict keys $layers] {json_string $layer}]],"
puts $report "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $report "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \],"
puts $report "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
puts $report "}"
close $report
