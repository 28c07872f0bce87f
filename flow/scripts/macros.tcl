# Macro placement from the data flow, and halos

source flow/scripts/load.tcl
read_checkpoint 2_1_floorplan
source $build/outline.tcl
set block [ord::get_db_block]

# Macros by master and unit
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
set large sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8
for {set i 0} {$i < 6} {incr i} {
    set buffer($i) [find_macro $large "sample_buffer*buffer_$i*"]
}
set bank [find_macro $large "despreader_bank*k_memory*"]
set fft(0) [find_macro $small "estimator*fft_memory_0*"]
set fft(1) [find_macro $small "estimator*fft_memory_1*"]

proc width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top_b $outline(core_top_b)
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)

# Arrangement
# In R0 a macro's port 0 pins lie on its south edge, with the address and
# clock pins on the west edge near its southwest corner. Three rows share the
# height of revision B's core, which binds: the south row B0 to B2 mirrored
# (MX) so that its pins face north, the north row K, B3, B4 unmirrored with
# pins facing south, and between them a band with F0 (R0) and F1 (MY) side by
# side and B5 at the east end, all pins facing south. Every row is flush with
# the east edge of the core. The detector's interface enters through the gap
# between K and B3, and the symbol stream leaves on the east edge between B2
# and B5.
proc place_row {insts orientations y {span 0}} {
    global core_right core_left gap
    set spacing $gap
    set widths 0.0
    foreach inst $insts { set widths [expr {$widths + [width $inst]}] }
    if {$span} {
        set spacing [expr {floor(($core_right - $core_left - $widths) / ([llength $insts] - 1) * 100) / 100.0}]
    }
    set x [expr {$span ? $core_left : $core_right - $widths - $spacing * ([llength $insts] - 1)}]
    set west $x
    foreach inst $insts orientation $orientations {
        set x [expr {round($x * 200) / 200.0}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set x [expr {$x + [width $inst] + $spacing}]
    }
    return [expr {round($west * 200) / 200.0}]
}

# The rows of three leave a west channel when the core is wide enough for one
# of at least 14 um, which gets a tap cell in each row. Otherwise they span the
# core with wider gaps, and the west pins and the clock trunk use the strips.
set south_row [list $buffer(0) $buffer(1) $buffer(2)]
set row_width [expr {2 * $gap}]
foreach inst $south_row { set row_width [expr {$row_width + [width $inst]}] }
set span [expr {$core_right - $core_left - $row_width < 14.0}]

# Rows
set west_south [place_row $south_row {MX MX MX} $core_bottom $span]
set north_y [expr {$core_top_b - [height $bank]}]
set west_north [place_row [list $bank $buffer(3) $buffer(4)] {R0 R0 R0} $north_y $span]

# Middle band
# The band's strips below and above it are kept even, with B5's top edge on
# the same 6.9 um pattern as the rows.
set south_top [expr {$core_bottom + [height $buffer(0)]}]
set band_y [expr {($south_top + $north_y - [height $buffer(5)]) / 2.0}]
set band_top [expr {$band_y + [height $buffer(5)]}]
set band_top [expr {round(($band_top - 0.8) / 6.9) * 6.9 + 0.8}]
set band_y [expr {round(($band_top - [height $buffer(5)]) * 200) / 200.0}]
set west_band [place_row [list $fft(0) $fft(1) $buffer(5)] {R0 MY R0} $band_y]

foreach west [list $west_south $west_north $west_band] {
    if {$west - $core_left < 14.0 && $west != $core_left} {
        error "a macro row leaves [expr {$west - $core_left}] um of rows at the west edge"
    }
}

# Legal macros: unrotated, on the manufacturing grid, inside the core and
# apart from each other
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "[$inst getName] is rotated ([$inst getOrient])"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus LOCKED
    lappend placed $inst
}

# Keep-out
# Rows within the halo of a macro are cut, so no cell lands at its edges.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Revision A's north strip
# Revision A keeps the strip that revision B gives up free of rows, so both
# revisions place, power and time alike. The strip still counts as core area
# for the starting utilization.
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $core_top_b + 0.001} {
        odb::dbRow_destroy $row
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

write_checkpoint 2_2_macros
