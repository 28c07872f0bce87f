# Macro placement from the data flow, and halos

source flow/scripts/load.tcl
read_checkpoint 2_1_floorplan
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
set core_top [ord::dbu_to_microns [$core yMax]]
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)

# Arrangement
# In R0 a macro's port 0 pins lie on its south edge, with the address and
# clock pins on the west edge near its southwest corner. The south row B0 to
# B2 is mirrored (MX) so that its pins face north, and the north row K, B3, B4
# faces south. In the middle band F1 is mirrored (MY) against the west edge
# with its pins facing south, F0 (MX) faces north, and B5 stands at the east
# edge. The free part of the band lies between the FFT memories, beside the
# address pins of both, and holds the estimator. F0 and B5 leave a routing
# channel, which also serves B5's address pins and F0's tied port 1.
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

proc place_at {inst x y orientation} {
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# The rows of three leave a west channel when the core is wide enough for one
# of at least 14 um, which gets a tap cell in each row. Otherwise they span the
# core with wider gaps, and the west pins and the clock trunk use the strips.
# Which macro stands in which row: in the arrangement "rows" the south row
# holds B0 to B2 and the north row K, B3 and B4. In "payload_south" the south
# row holds the payload's macros B2 to B4, which the re-despreader reads, and
# the north row the preamble's B0 and B1 either side of K, so that the bank's
# logic stands in the middle of the north strip beside the estimator's band.
switch $::env(MACRO_ARRANGEMENT) {
    rows {
        set south_row [list $buffer(0) $buffer(1) $buffer(2)]
        set north_row [list $bank $buffer(3) $buffer(4)]
    }
    payload_south {
        set south_row [list $buffer(2) $buffer(3) $buffer(4)]
        set north_row [list $buffer(0) $bank $buffer(1)]
    }
    default { error "unknown MACRO_ARRANGEMENT $::env(MACRO_ARRANGEMENT)" }
}
set row_width [expr {2 * $gap}]
foreach inst $south_row { set row_width [expr {$row_width + [width $inst]}] }
set span [expr {$core_right - $core_left - $row_width < 14.0}]

# Rows
# Revision A is revision B plus the north strip: the north row stands under
# revision B's north edge in both, and revision A's strip above it keeps no
# rows and carries only the burst detector's pin wires. With strips of its
# own, a third taller than revision B's at the 26% outline, revision A's
# placer spread the re-despreader round B5 into the north strip (one repair
# buffer above B5 drove 11 loads below it through 1 pF), and its setup on
# the global route fell to -10.5 ns.
source $build/outline.tcl
set west_south [place_row $south_row {MX MX MX} $core_bottom $span]
set north_y [expr {min($core_top, $outline(core_top_b)) - [height $bank]}]
set west_north [place_row $north_row {R0 R0 R0} $north_y $span]

# Middle band
# The band stands in the middle, or higher by MACRO_BAND_RAISE, with B5's
# top edge on the same 6.9 um pattern as the rows. Raised by 25 um, it left
# the bank too little room in the north strip.
set south_top [expr {$core_bottom + [height $bank]}]
set band_y [expr {($south_top + $north_y - [height $buffer(5)]) / 2.0 + $::env(MACRO_BAND_RAISE)}]
set band_top [expr {$band_y + [height $buffer(5)]}]
set band_top [expr {round(($band_top - 0.8) / 6.9) * 6.9 + 0.8}]
set band_y [expr {$band_top - [height $buffer(5)]}]
set b5_x [expr {$core_right - [width $buffer(5)]}]
place_at $buffer(5) $b5_x $band_y R0
place_at $fft(1) $core_left [expr {$band_top - [height $fft(1)]}] MY
place_at $fft(0) [expr {$b5_x - $::env(MACRO_CHANNEL) - [width $fft(0)]}] $band_y MX
set west_band $core_left

# Pin edges on the routing grid
# The global router's cells are 6.9 um square from the die's origin, and a
# cell that a macro's edge cuts keeps little of its capacity. Each macro
# moves by less than a cell so that its port 0 edges, data and address, cut
# about 0.8 um into the cell that holds their pins. Flush macros move only
# inward.
set gcell [ord::microns_to_dbu $::env(GCELL_UM)]
set reach [ord::microns_to_dbu 0.8]
proc grid_shift {edge low} {
    global gcell reach
    # Offset that brings a low edge to a cell's top minus the reach, or a
    # high edge to a cell's bottom plus it
    if {$low} {
        set shift [expr {(($gcell - $reach) - $edge % $gcell + $gcell) % $gcell}]
    } else {
        set shift [expr {($reach - $edge % $gcell + $gcell) % $gcell}]
    }
    # Within 0.2 um is near enough
    if {$shift <= 200 || $shift >= $gcell - 200} { return 0 }
    return [list $shift [expr {$shift - $gcell}]]
}
# Both revisions move their macros alike, below revision B's north edge
set top_b [ord::microns_to_dbu $outline(core_top_b)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { set data south; set address west }
        MX { set data north; set address west }
        MY { set data south; set address east }
        R180 { set data north; set address east }
    }
    set x_options [expr {$address eq "west" ? [grid_shift [$box xMin] 1] : [grid_shift [$box xMax] 0]}]
    set y_options [expr {$data eq "south" ? [grid_shift [$box yMin] 1] : [grid_shift [$box yMax] 0]}]
    set moves {}
    foreach {axis options low high} [list x $x_options [expr {[$core xMin] - [$box xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            y $y_options [expr {[$core yMin] - [$box yMin]}] [expr {min([$core yMax], $top_b) - [$box yMax]}]] {
        set best ""
        foreach shift $options {
            if {$shift < $low || $shift > $high} continue
            if {$best eq "" || abs($shift) < abs($best)} { set best $shift }
        }
        if {$best eq ""} { set best 0 }
        lappend moves [expr {$best / 5 * 5}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [lindex $moves 0]}] [expr {$y + [lindex $moves 1]}]
}

# Clearance from the met5 straps
# The grid's met4 straps end at a macro's halo (2 um, flow/scripts/pdn.tcl),
# and the macro's met4 supply rails end 1.36 and 4.76 um inside its edges.
# Where such an end falls inside a met5 strap, the two overlap by less than a
# via and get none (PDN-0110), as at B5's north edge and F1's rails in
# revision A's outline at 26%. A macro with such an end moves up or down by
# the least that clears every one of its ends.
set strap_width [ord::microns_to_dbu $::env(STRAP_WIDTH)]
set strap_step [ord::microns_to_dbu [expr {$::env(STRAP_MET5_PITCH) / 2.0}]]
set strap_first [expr {[$core yMin] + [ord::microns_to_dbu $::env(STRAP_MET5_OFFSET)] - $strap_width / 2}]
set strap_margin [ord::microns_to_dbu 0.3]
set pdn_halo [ord::microns_to_dbu 2.0]
set strap_count [expr {2 * (int(floor(($outline(core_top_b) - $core_bottom - $::env(STRAP_MET5_OFFSET) \
    - $::env(STRAP_MET5_PITCH) / 2.0 - $::env(STRAP_WIDTH)) / $::env(STRAP_MET5_PITCH))) + 1)}]
proc in_strap {y} {
    global strap_width strap_step strap_first strap_margin strap_count
    set offset [expr {$y - $strap_first + $strap_margin}]
    if {$offset < 0 || $offset / $strap_step >= $strap_count} { return 0 }
    return [expr {$offset % $strap_step < $strap_width + 2 * $strap_margin}]
}
proc supply_ends {inst y_min y_max} {
    global pdn_halo
    set ends [list [expr {$y_min - $pdn_halo}] [expr {$y_max + $pdn_halo}]]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                foreach end [list [$shape yMin] [$shape yMax]] {
                    lappend ends [expr {$mirrored ? $y_max - $end : $y_min + $end}]
                }
            }
        }
    }
    return $ends
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set found ""
    for {set step 0} {$step <= 1000 && $found eq ""} {incr step} {
        foreach move [list [expr {5 * $step}] [expr {-5 * $step}]] {
            set y_min [expr {[$box yMin] + $move}]
            set y_max [expr {[$box yMax] + $move}]
            if {$y_min < [$core yMin] || $y_max > min([$core yMax], $top_b)} continue
            set clash 0
            foreach y [supply_ends $inst $y_min $y_max] {
                if {[in_strap $y]} { set clash 1 }
            }
            if {!$clash} {
                set found $move
                break
            }
        }
    }
    if {$found eq ""} { error "[$inst getName]: no place within 5 um clears the met5 straps" }
    if {$found != 0} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $found}]
        puts [format "%s moved %.3f um clear of the met5 straps" [$inst getName] [ord::dbu_to_microns $found]]
    }
}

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
# Pieces narrower than a tap's reach are removed, since they get no tap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_DISTANCE)

# The channel between F0 and B5 is kept for routing. The buffer's read data
# and write bus cross the band there between the strips, about 150 nets, and
# with cells in it the crossing overflowed.
set channel_x0 [[$fft(0) getBBox] xMax]
set channel_x1 [[$buffer(5) getBBox] xMin]
set channel_y0 [[$buffer(5) getBBox] yMin]
set channel_y1 [[$buffer(5) getBBox] yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1
            && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
        odb::dbRow_destroy $row
    }
}

# Rows above the north row
# The north row stands below the core's north edge by the move that aligns
# its pin edge, up to one gcell. In revision B that leaves a row over the
# macros above the last met5 strap, where the grid's met4 straps reach no
# met5 strap and the grid stops (PDN-0179). Rows that start above the north
# row's top edge are removed: that row, and in revision B the top row's pieces
# in the west channel and the gaps, which have only soft blockages; revision
# A has none.
set north_top [[$bank getBBox] yMax]
set above 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $north_top} {
        odb::dbRow_destroy $row
        incr above
    }
}
puts "rows above the north row removed: $above"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

set places [open $build/macro_places.tcl w]
foreach place {south_west south_middle south_east north_west north_middle north_east} inst [concat $south_row $north_row] {
    puts $places [list set macro_place($place) [$inst getName]]
}
foreach place {band_west band_middle band_east} inst [list $fft(1) $fft(0) $buffer(5)] {
    puts $places [list set macro_place($place) [$inst getName]]
}
close $places

write_checkpoint 2_2_macros
