# Routing demand across the strips, gaps and channels, by net class, from a global route
# Run: ROUTE_DEMAND_ODB=build/a/7_groute.odb ROUTE_DEMAND_OUT=build/a/reports ROUTE_DEMAND_NAME=route_demand_a \
#   openroad -no_init -no_splash -exit scripts/route_demand.tcl
# ROUTE_DEMAND_CUTS may add cut lines, for example "x=1200 y=480" (um).

foreach name {ROUTE_DEMAND_ODB ROUTE_DEMAND_OUT ROUTE_DEMAND_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(ROUTE_DEMAND_ODB)
set out $::env(ROUTE_DEMAND_OUT)
set stem $::env(ROUTE_DEMAND_NAME)
set extra_cuts [expr {[info exists ::env(ROUTE_DEMAND_CUTS)] ? $::env(ROUTE_DEMAND_CUTS) : ""}]

set_thread_count 2
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { return [format %.2f [ord::dbu_to_microns $dbu]] }
proc lookup {table key} {
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return 0
}

# GCell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$database holds no GCell grid: it has not been globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines [llength $grid_y]
if {$columns < 3 || $lines < 3} {
    error "$database: GCell grid of $columns x $lines"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set layers {met1 met2 met3 met4}
foreach name $layers {
    set layer($name) [$tech findLayer $name]
    set direction($name) [$layer($name) getDirection]
}

# Macros and their rows
# The macros are named by their units; the rows follow from their places,
# three macros each, south to north.
set short {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^sample_buffer\.buffer_(\d)\.macro$} $name -> index]} {
        set label B$index
    } elseif {[regexp {^estimator\.fft_memory_(\d)\.macro$} $name -> index]} {
        set label F$index
    } elseif {$name eq "despreader_bank.k_memory.macro"} {
        set label K
    } else {
        error "macro $name is none of the nine"
    }
    set box [$inst getBBox]
    dict set short $name $label
    set macro($label) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $short] != 9} {
    error "$database holds [dict size $short] of the nine macros"
}
set by_height [lsort -command {apply {{a b} {
    global macro
    expr {[lindex $macro($a) 1] + [lindex $macro($a) 3] - [lindex $macro($b) 1] - [lindex $macro($b) 3]}
}}} [array names macro]]
set row_names {south band north}
foreach row $row_names first {0 3 6} {
    set members [lrange $by_height $first [expr {$first + 2}]]
    set row_macros($row) [lsort -command {apply {{a b} {
        global macro
        expr {[lindex $macro($a) 0] - [lindex $macro($b) 0]}
    }}} $members]
    set low {}
    set high {}
    foreach label $members {
        lappend low [lindex $macro($label) 1]
        lappend high [lindex $macro($label) 3]
    }
    set row_low($row) [tcl::mathfunc::min {*}$low]
    set row_high($row) [tcl::mathfunc::max {*}$high]
    set row_inner_low($row) [tcl::mathfunc::max {*}$low]
    set row_inner_high($row) [tcl::mathfunc::min {*}$high]
}
if {$row_high(south) > $row_low(band) || $row_high(band) > $row_low(north)} {
    error "the macros do not stand in three rows"
}

# Region of a point
# Within a macro row: the west channel, the gaps, the east edge and the
# core's edge beyond a macro. Between the rows: the strip under or over a
# band macro, and between two band macros the free band, whose part below or
# above both neighbours belongs to the strips.
proc region_at {x y} {
    global core macro row_macros row_low row_high
    if {$y < [$core yMin]} { return "die margin, south" }
    if {$y >= [$core yMax]} { return "die margin, north" }
    if {$x < [$core xMin]} { return "die margin, west" }
    if {$x >= [$core xMax]} { return "die margin, east" }
    foreach label [array names macro] {
        lassign $macro($label) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return "over $label" }
    }
    foreach row {south north} {
        if {($row eq "south" && $y < $row_high(south)) || ($row eq "north" && $y >= $row_low(north))} {
            set west ""
            foreach label $row_macros($row) {
                lassign $macro($label) x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1} {
                    return [expr {$y < $y0 ? "core edge south of $label" : "core edge north of $label"}]
                }
                if {$x < $x0} {
                    if {$west eq ""} { return "west channel, $row row" }
                    return "gap $west-$label"
                }
                set west $label
            }
            return "east edge, $row row"
        }
    }
    set west ""
    foreach label $row_macros(band) {
        lassign $macro($label) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1} {
            return [expr {$y < $y0 ? "south strip" : "north strip"}]
        }
        if {$x < $x0} {
            set low $y0
            set high $y1
            if {$west ne ""} {
                set low [expr {min($low, [lindex $macro($west) 1])}]
                set high [expr {max($high, [lindex $macro($west) 3])}]
                set name "band $west-$label"
            } else {
                set name "band, west edge"
            }
            if {$y < $low} { return "south strip" }
            if {$y >= $high} { return "north strip" }
            return $name
        }
        set west $label
    }
    lassign $macro($west) x0 y0 x1 y1
    if {$y < $y0} { return "south strip" }
    if {$y >= $y1} { return "north strip" }
    return "band, east edge"
}

# Cut lines
# East-west traffic is counted on vertical lines, at the middle of each
# column of three macros and of each free part of the band; north-south
# traffic on horizontal lines through the middle of each macro row. A line
# lies on the GCell boundary nearest to its place, so that a guide crosses
# it or not, and covers the die's height or width, over the macros too.
set cuts {}
foreach label $row_macros(band) index {0 1 2} {
    set x0 [lindex $macro($label) 0]
    set x1 [lindex $macro($label) 2]
    foreach row {south north} {
        set other $macro([lindex $row_macros($row) $index])
        set x0 [expr {max($x0, [lindex $other 0])}]
        set x1 [expr {min($x1, [lindex $other 2])}]
    }
    if {$x1 <= $x0} {
        error "band macro $label overlaps no row macro column"
    }
    lappend cuts [list x [expr {($x0 + $x1) / 2}]]
}
foreach west [lrange $row_macros(band) 0 1] east [lrange $row_macros(band) 1 2] {
    lappend cuts [list x [expr {([lindex $macro($west) 2] + [lindex $macro($east) 0]) / 2}]]
}
foreach row $row_names {
    lappend cuts [list y [expr {($row_inner_low($row) + $row_inner_high($row)) / 2}]]
}
foreach cut $extra_cuts {
    if {![regexp {^([xy])=([0-9.]+)$} $cut -> axis value]} {
        error "ROUTE_DEMAND_CUTS: '$cut' is not x=<um> or y=<um>"
    }
    lappend cuts [list $axis [ord::microns_to_dbu $value]]
}
set lines_cut {}
foreach cut $cuts {
    lassign $cut axis place
    if {$axis eq "x"} {
        set low [$core xMin]; set high [$core xMax]; set bounds $grid_x
    } else {
        set low [$core yMin]; set high [$core yMax]; set bounds $grid_y
    }
    if {$place <= $low || $place >= $high} {
        error "cut $axis=[um $place] um lies outside the core ([um $low] to [um $high] um)"
    }
    set nearest 1
    for {set i 1} {$i < [llength $bounds]} {incr i} {
        if {abs([lindex $bounds $i] - $place) < abs([lindex $bounds $nearest] - $place)} { set nearest $i }
    }
    if {[lindex $bounds $nearest] <= $low || [lindex $bounds $nearest] >= $high} {
        error "cut $axis=[um $place] um has no GCell boundary inside the core"
    }
    set line "$axis=[um [lindex $bounds $nearest]]"
    if {$line in [lmap item $lines_cut {lindex $item 0}]} continue
    lappend lines_cut [list $line $axis $nearest]
}

# Segments of each line
# A GCell edge on the line takes the region at its middle
proc grid_middle {bounds index end} {
    set next [expr {$index + 1 < [llength $bounds] ? [lindex $bounds [expr {$index + 1}]] : $end}]
    return [expr {([lindex $bounds $index] + $next) / 2}]
}
set segments {}
foreach item $lines_cut {
    lassign $item line axis boundary
    set count [expr {$axis eq "x" ? $lines : $columns}]
    set previous ""
    for {set k 0} {$k < $count} {incr k} {
        if {$axis eq "x"} {
            set region [region_at [lindex $grid_x $boundary] [grid_middle $grid_y $k [$die yMax]]]
        } else {
            set region [region_at [grid_middle $grid_x $k [$die xMax]] [lindex $grid_y $boundary]]
        }
        if {$region ne $previous} {
            lappend segments [list $line $region]
            set previous $region
        }
        set segment_of($line,$k) [expr {[llength $segments] - 1}]
    }
}

# Net classes
# A net is followed through the flow's buffers and inverters outside the
# units (placement and repair buffers, port buffers), so that the driver and
# loads of a buffered net are those of the logical net, and every piece takes
# its class. The first rule that holds gives the class:
#   clock    a net of the clock tree (signal type CLOCK)
#   ties     a tie cell to a macro pin: port 1 (addr1, csb1, clk1) and the
#            write masks
#   reset    from a reset port or synchronizer, through the test-mode mux
#   scan     from scan_en, scan_in or test_mode, or every load a scan input
#            (SCD, SCE), a lockup latch or scan_out
#   write    into a pin of a buffer macro (sample writer to the buffer)
#   read     from a buffer macro, or from the buffer's read registers into
#            the re-despreader
#   bank-K   to or from a pin of K
#   est-F    to or from a pin of F0 or F1
#   redsp    driver and every load in the re-despreader
#   the rest by the driver's unit: est (estimator), bank (despreader bank),
#   ctrl (control), regs (control.registers), redsp-out (re-despreader to
#   other units), buffer (sample buffer logic), other
# A functional net that also feeds the next flop's scan input keeps its
# functional class.
set class_names {write read bank-K est-F redsp ties scan clock reset est bank ctrl regs redsp-out buffer other}
proc is_repeater {inst} {
    expr {![string match *.* [$inst getName]]
        && [regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]}
}
proc unit_of {name} {
    switch -glob -- $name {
        control.registers.* { return regs }
        control.* { return ctrl }
        redespreader.* { return redsp }
        estimator.* { return est }
        despreader_bank.* { return bank }
        sample_buffer.* { return buffer }
        *_reset_sync.* { return reset }
    }
    return other
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}
proc root_of {net} {
    global root
    set id [$net getId]
    if {[info exists root($id)]} { return $root($id) }
    set root($id) $net
    set driver [driver_of $net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set root($id) [root_of [$term getNet]]
            }
        }
    }
    return $root($id)
}
set logical_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set top [root_of $net]
    dict lappend logical_nets [$top getId] $net
}

# Driver and loads of each logical net, as "instance pin unit macro"
proc pin_of {term} {
    global short
    set inst [$term getInst]
    set name [$inst getName]
    set label [expr {[dict exists $short $name] ? [dict get $short $name] : ""}]
    return [list $name [[$term getMTerm] getName] [unit_of $name] $label [[$inst getMaster] getName]]
}
set reset_roots {}
set group_nets {}
dict for {id nets} $logical_nets {
    set top [lindex $nets 0]
    set root_net [root_of $top]
    set driver {}
    set loads {}
    set clock 0
    foreach net $nets {
        if {[$net getSigType] eq "CLOCK"} { set clock 1 }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                if {$net eq $root_net} { set driver [pin_of $term] }
            } elseif {![is_repeater [$term getInst]]} {
                lappend loads [pin_of $term]
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                if {$net eq $root_net} { set driver [list [$term getName] port port "" port] }
            } else {
                lappend loads [list [$term getName] port port "" port]
            }
        }
    }
    set group($id) [list $driver $loads $clock]
    lappend group_nets $id
}

# Resets reach the units through top-level muxes, which the first pass finds
proc input_roots {inst} {
    set roots {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend roots [[root_of [$term getNet]] getId]
        }
    }
    return $roots
}
foreach pass {1 2 3} {
    foreach id $group_nets {
        lassign $group($id) driver loads clock
        if {$clock || ![llength $driver] || $id in $reset_roots} continue
        lassign $driver name pin unit
        if {($unit eq "port" && [string match *rst_n $name]) || $unit eq "reset"} {
            lappend reset_roots $id
        } elseif {$unit eq "other" && ![string match *.* $name]} {
            set inst [$block findInst $name]
            foreach source [input_roots $inst] {
                if {$source in $reset_roots} { lappend reset_roots $id; break }
            }
        }
    }
}

proc classify {driver loads clock is_reset} {
    if {$clock} { return clock }
    lassign $driver name pin unit label master
    set macro_load 0
    foreach load $loads {
        if {[lindex $load 3] ne ""} { set macro_load 1 }
    }
    if {[string match *conb* $master] && $macro_load} { return ties }
    if {$is_reset} { return reset }
    if {$unit eq "port" && [regexp {^(scan_en|scan_in\[\d+\]|test_mode)$} $name]} { return scan }
    if {[regexp {^scan_(lockup|out_buffer)} $name]} { return scan }
    set scan_only [llength $loads]
    foreach load $loads {
        lassign $load load_name load_pin
        if {!($load_pin in {SCD SCE} || [regexp {^scan_(lockup|out)} $load_name])} { set scan_only 0 }
    }
    if {$scan_only} { return scan }
    set units {}
    foreach load $loads {
        lassign $load load_name load_pin load_unit load_label
        if {[string match B? $load_label] && ![string match dout* $load_pin]} { return write }
        lappend units $load_unit
    }
    if {[string match B? $label]} { return read }
    if {$unit eq "buffer" && "redsp" in $units} { return read }
    foreach load $loads {
        if {[lindex $load 3] eq "K"} { return bank-K }
    }
    if {$label eq "K"} { return bank-K }
    foreach load $loads {
        if {[lindex $load 3] in {F0 F1}} { return est-F }
    }
    if {$label in {F0 F1}} { return est-F }
    if {$unit eq "redsp"} {
        foreach load_unit $units {
            if {$load_unit ne "redsp"} { return redsp-out }
        }
        return redsp
    }
    if {$unit in {est bank ctrl regs buffer}} { return $unit }
    return other
}
set net_count {}
foreach id $group_nets {
    lassign $group($id) driver loads clock
    set class [classify $driver $loads $clock [expr {$id in $reset_roots}]]
    foreach net [dict get $logical_nets $id] {
        set class_of([$net getId]) $class
        dict incr net_count $class
    }
}

# Guide crossings
# A guide is a run of GCells on one layer. On a horizontal layer it crosses
# every vertical boundary inside it, and each crossing takes a track of the
# GCell edge there; likewise on a vertical layer. A net counts once per edge.
set overflowed {}
foreach name $layers {
    for {set c 0} {$c < $columns} {incr c} {
        for {set r 0} {$r < $lines} {incr r} {
            set usage [expr {int([$grid getUsage $layer($name) $c $r])}]
            set capacity [expr {int([$grid getCapacity $layer($name) $c $r])}]
            if {$usage > $capacity} { dict set overflowed $name,$c,$r [expr {$usage - $capacity}] }
        }
    }
}
set vertical_lines {}
set horizontal_lines {}
foreach item $lines_cut {
    lassign $item line axis boundary
    if {$axis eq "x"} { lappend vertical_lines $boundary $line } else { lappend horizontal_lines $boundary $line }
}
set guides 0
set tracks {}
set crossing_nets {}
set layer_total {}
set unrouted {}
set misaligned 0
set other_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set class $class_of([$net getId])
    set edges {}
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set net_guides [$net getGuides]
    if {![llength $net_guides] && $terms > 1} { lappend unrouted [$net getName] }
    foreach guide $net_guides {
        incr guides
        set name [[$guide getLayer] getName]
        if {$name ni $layers} {
            dict incr other_layers $name
            continue
        }
        set box [$guide getBox]
        set c0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
        set c1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
        set r0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
        set r1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
        if {[lindex $grid_x $c0] != [$box xMin] || [lindex $grid_y $r0] != [$box yMin]} {
            incr misaligned
        }
        if {$direction($name) eq "HORIZONTAL"} {
            for {set r $r0} {$r <= $r1} {incr r} {
                for {set c $c0} {$c < $c1} {incr c} { dict set edges $name,$c,$r 1 }
            }
        } else {
            for {set c $c0} {$c <= $c1} {incr c} {
                for {set r $r0} {$r < $r1} {incr r} { dict set edges $name,$c,$r 1 }
            }
        }
    }
    set crossed {}
    foreach edge [dict keys $edges] {
        lassign [split $edge ,] name c r
        dict incr layer_total $class,$name
        incr edge_nets($edge)
        if {[dict exists $overflowed $edge]} {
            lappend over_nets($edge) $class
        }
        if {$direction($name) eq "HORIZONTAL"} {
            foreach {boundary line} $vertical_lines {
                if {$c == $boundary - 1} {
                    set segment $segment_of($line,$r)
                    dict incr tracks $segment,$name,$class
                    dict set crossed $segment 1
                }
            }
        } else {
            foreach {boundary line} $horizontal_lines {
                if {$r == $boundary - 1} {
                    set segment $segment_of($line,$c)
                    dict incr tracks $segment,$name,$class
                    dict set crossed $segment 1
                }
            }
        }
    }
    foreach segment [dict keys $crossed] {
        dict incr crossing_nets $segment,$class
    }
}
if {$guides == 0} {
    error "$database holds no global-route guides"
}
if {$misaligned} {
    error "$misaligned guides do not start on a GCell boundary"
}
if {[dict exists $other_layers met5]} {
    error "[dict get $other_layers met5] guides on met5, which carries no signals"
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets of two or more pins have no guides, among them [lrange $unrouted 0 4]"
}

# Capacity on the lines
# The grid keeps each GCell's full track count and its usage, blocked tracks
# and the layer adjustment included. The tracks left for wires are the full
# count less the usage that no guide accounts for.
proc edge_figures {name c r} {
    global grid layer edge_nets mismatch
    set capacity [expr {int([$grid getCapacity $layer($name) $c $r])}]
    set usage [expr {int([$grid getUsage $layer($name) $c $r])}]
    set wires [expr {[info exists edge_nets($name,$c,$r)] ? $edge_nets($name,$c,$r) : 0}]
    set blocked [expr {$usage - $wires}]
    if {$blocked < 0} {
        incr mismatch
        set blocked 0
    }
    return [list $capacity [expr {max(0, $capacity - $blocked)}] [expr {max(0, $usage - $capacity)}]]
}
set mismatch 0
foreach item $lines_cut {
    lassign $item line axis boundary
    set count [expr {$axis eq "x" ? $lines : $columns}]
    for {set k 0} {$k < $count} {incr k} {
        set segment $segment_of($line,$k)
        foreach name $layers {
            if {($axis eq "x") != ($direction($name) eq "HORIZONTAL")} continue
            if {$axis eq "x"} {
                lassign [edge_figures $name [expr {$boundary - 1}] $k] capacity free over
            } else {
                lassign [edge_figures $name $k [expr {$boundary - 1}]] capacity free over
            }
            dict incr segment_capacity $segment,$name $capacity
            dict incr segment_free $segment,$name $free
            dict incr segment_over $segment,$name $over
            dict incr segment_edges $segment,$name
        }
    }
}

# Overflow by region and class
# Each overflowed edge's overflow is shared evenly among the nets on it.
set overflow_total 0
set region_over {}
set region_share {}
set class_share {}
set regions_seen {}
dict for {edge over} $overflowed {
    lassign [split $edge ,] name c r
    set region [region_at [grid_middle $grid_x $c [$die xMax]] [grid_middle $grid_y $r [$die yMax]]]
    incr overflow_total $over
    dict incr region_over $region,$name $over
    dict set regions_seen $region 1
    if {![info exists over_nets($edge)]} {
        dict set region_share $region,no-guide [expr {[lookup $region_share $region,no-guide] + $over}]
        continue
    }
    set share [expr {double($over) / [llength $over_nets($edge)]}]
    foreach class $over_nets($edge) {
        dict set region_share $region,$class [expr {[lookup $region_share $region,$class] + $share}]
        dict set class_share $class [expr {[lookup $class_share $class] + $share}]
    }
}

# Table
file mkdir $out
set table [open $out/$stem.txt w]
puts $table "Generated by scripts/route_demand.tcl from $database"
puts $table "Global-route estimates: tracks are the router's GCell edges and guides, not detailed-route wires."
puts $table [format "die %s x %s um, core (%s, %s) to (%s, %s) um, GCells %d x %d of %s um" \
    [um [$die xMax]] [um [$die yMax]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
    $columns $lines [um $pitch]]
foreach row [lreverse $row_names] {
    set text "$row row:"
    foreach label $row_macros($row) {
        lassign $macro($label) x0 y0 x1 y1
        append text " $label ([um $x0], [um $y0])-([um $x1], [um $y1])"
    }
    puts $table $text
}
puts $table [format "guides %d, overflow %d on met1 to met4, edges where the guides exceed the usage: %d" \
    $guides $overflow_total $mismatch]
puts $table ""
puts $table "Class      nets   met1 edges  met2 edges  met3 edges  met4 edges  overflow share"
foreach class $class_names {
    set text [format "%-9s %6d" $class [lookup $net_count $class]]
    foreach name $layers {
        append text [format " %11d" [lookup $layer_total $class,$name]]
    }
    append text [format " %15.1f" [lookup $class_share $class]]
    puts $table $text
}
puts $table ""
puts $table "Cut lines: tracks that cross each line (capacity: all tracks; free: left for wires after macros,"
puts $table "blockages and the layer adjustment; demand: guide crossings; use = demand / free), demand by class."
set header [format "%-8s %-24s %-5s %6s %6s %6s %6s %6s" line segment layer tracks free demand use% over]
foreach class $class_names {
    append header [format " %9s" $class]
}
puts $table $header
set index 0
set summary {}
foreach segment $segments {
    lassign $segment line region
    set axis [string index $line 0]
    set total_free 0
    set total_demand 0
    set total_over 0
    set by_class {}
    foreach name $layers {
        if {($axis eq "x") != ($direction($name) eq "HORIZONTAL")} continue
        set demand 0
        set text ""
        foreach class $class_names {
            set value [lookup $tracks $index,$name,$class]
            incr demand $value
            dict incr by_class $class $value
            append text [format " %9d" $value]
        }
        set free [dict get $segment_free $index,$name]
        incr total_free $free
        incr total_demand $demand
        incr total_over [dict get $segment_over $index,$name]
        set length [expr {[dict get $segment_edges $index,$name] * $pitch}]
        set use [expr {$free ? [format %.0f [expr {100.0 * $demand / $free}]] : "-"}]
        puts $table [format "%-8s %-24s %-5s %6d %6d %6d %6s %6d%s" $line $region $name \
            [dict get $segment_capacity $index,$name] $free $demand $use [dict get $segment_over $index,$name] $text]
    }
    set text ""
    foreach class $class_names {
        append text [format " %9d" [lookup $crossing_nets $index,$class]]
    }
    set use [expr {$total_free ? [format %.0f [expr {100.0 * $total_demand / $total_free}]] : "-"}]
    puts $table [format "%-8s %-24s %-5s %6s %6d %6d %6s %6s%s" $line $region nets "" $total_free $total_demand $use "" $text]
    set nets 0
    foreach class $class_names {
        incr nets [lookup $crossing_nets $index,$class]
    }
    set leading {}
    foreach {class value} [lsort -integer -decreasing -stride 2 -index 1 $by_class] {
        if {$value > 0 && [llength $leading] < 4} { lappend leading "$class $value" }
    }
    if {$total_free || $total_demand} {
        lappend summary [format "%-8s %-24s %7s %6d %6d %6s %6d %6d  %s" $line $region [um $length] \
            $total_free $total_demand $use $total_over $nets [join $leading ", "]]
    }
    incr index
}
puts $table ""
puts $table "Summary: both crossing layers of each segment with free tracks or demand; length along the line in whole GCells"
puts $table [format "%-8s %-24s %7s %6s %6s %6s %6s %6s  %s" line segment length free demand use% over nets "leading classes (tracks)"]
puts $table [join $summary \n]

# East-west profile of the strips
# Every vertical GCell boundary in the core, the strips' rows at it summed,
# and beside them the wires that cross the boundary over a macro
puts $table ""
puts $table "East-west profile on met1 and met3, every tenth GCell boundary in the core (height in whole GCells)"
puts $table [format "%-9s %7s %6s %6s %6s   %7s %6s %6s %6s   %6s" x "south" free demand use% "north" free demand use% "over macros"]
set profile {}
for {set b 1} {$b < $columns} {incr b} {
    set place [lindex $grid_x $b]
    if {$place <= [$core xMin] || $place >= [$core xMax]} continue
    set row_text [format "%-9s" [um $place]]
    set crossing_over 0
    foreach strip {south north} {
        set strip_height($strip) 0
        set strip_free($strip) 0
        set strip_demand($strip) 0
    }
    for {set r 0} {$r < $lines} {incr r} {
        set region [region_at $place [grid_middle $grid_y $r [$die yMax]]]
        set strip [lindex $region 0]
        if {$region ni {{south strip} {north strip}} && ![string match over* $region]} continue
        if {[string match over* $region]} { set strip over } else { incr strip_height($strip) $pitch }
        foreach name $layers {
            if {$direction($name) ne "HORIZONTAL"} continue
            set wires [expr {[info exists edge_nets($name,[expr {$b - 1}],$r)] ? $edge_nets($name,[expr {$b - 1}],$r) : 0}]
            if {$strip eq "over"} {
                incr crossing_over $wires
            } else {
                incr strip_free($strip) [lindex [edge_figures $name [expr {$b - 1}] $r] 1]
                incr strip_demand($strip) $wires
            }
        }
    }
    foreach strip {south north} {
        set use [expr {$strip_free($strip) ? 100.0 * $strip_demand($strip) / $strip_free($strip) : 0.0}]
        append row_text [format " %9s %6d %6d %6.0f" [um $strip_height($strip)] $strip_free($strip) $strip_demand($strip) $use]
        dict lappend profile $strip [list $use [um $place] [um $strip_height($strip)] $strip_free($strip) $strip_demand($strip)]
    }
    dict lappend profile over $crossing_over
    append row_text [format "   %6d" $crossing_over]
    if {$b % 10 == 0} { puts $table $row_text }
}
foreach strip {south north} {
    set figures [dict get $profile $strip]
    set heights 0.0
    set tracks 0
    foreach item $figures {
        lassign $item use place height free demand
        set heights [expr {$heights + $height}]
        incr tracks $free
    }
    set by_demand [lsort -integer -index 4 $figures]
    set median [lindex $by_demand [expr {[llength $by_demand] / 2}] 4]
    lassign [lindex $by_demand end] use place height free demand
    puts $table [format "%s strip: %.2f free tracks per um of height; demand median %d, largest %d at x=%s um (height %s um, free %d, use %.0f%%)" \
        $strip [expr {$tracks / $heights}] $median $demand $place $height $free $use]
    lassign [lindex [lsort -real -index 0 $figures] end] use place height free demand
    puts $table [format "%s strip: fullest at x=%s um, height %s um, free %d, demand %d, use %.0f%%" $strip $place $height $free $demand $use]
}
set over_list [lsort -integer [dict get $profile over]]
puts $table [format "over macros: median %d, largest %d wires across a boundary" \
    [lindex $over_list [expr {[llength $over_list] / 2}]] [lindex $over_list end]]

puts $table ""
puts $table "Overflow by region of the overflowed GCell edge, and its share by class"
set header [format "%-24s %6s %6s %6s %6s %6s" region met1 met2 met3 met4 total]
foreach class [linsert $class_names end no-guide] {
    append header [format " %9s" $class]
}
puts $table $header
foreach region [lsort [dict keys $regions_seen]] {
    set text [format "%-24s" $region]
    set sum 0
    foreach name $layers {
        set value [lookup $region_over $region,$name]
        incr sum $value
        append text [format " %6d" $value]
    }
    append text [format " %6d" $sum]
    foreach class [linsert $class_names end no-guide] {
        append text [format " %9.1f" [lookup $region_share $region,$class]]
    }
    puts $table $text
}
close $table
puts [exec cat $out/$stem.txt]

# Picture
# Three pixels a GCell: grey over macros, green to red by the use of the
# fullest layer, magenta on overflow, the cut lines blue. Use is that of the
# tracks left for wires, so a full GCell is red whatever its adjustment.
set scale 3
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set c0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
    set c1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
    set r0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
    set r1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
    for {set c $c0} {$c <= $c1} {incr c} {
        for {set r $r0} {$r <= $r1} {incr r} { set under_macro($c,$r) 1 }
    }
}
set blue [binary format c3 {0 0 255}]
set marked_columns {}
set marked_rows {}
foreach item $lines_cut {
    lassign $item line axis boundary
    if {$axis eq "x"} { lappend marked_columns [expr {$scale * $boundary}] } else { lappend marked_rows $boundary }
}
set pixels {}
for {set r [expr {$lines - 1}]} {$r >= 0} {incr r -1} {
    set cells {}
    for {set c 0} {$c < $columns} {incr c} {
        set fullest 0.0
        set excess 0
        foreach name $layers {
            set capacity [expr {int([$grid getCapacity $layer($name) $c $r])}]
            set usage [expr {int([$grid getUsage $layer($name) $c $r])}]
            set wires [expr {[info exists edge_nets($name,$c,$r)] ? $edge_nets($name,$c,$r) : 0}]
            set free [expr {$capacity - max(0, $usage - $wires)}]
            if {$free > 0} { set fullest [expr {max($fullest, double($wires) / $free)}] }
            incr excess [expr {max(0, $usage - $capacity)}]
        }
        if {$excess > 0} {
            set colour {230 0 230}
        } elseif {[info exists under_macro($c,$r)]} {
            set colour {200 200 200}
        } else {
            set level [expr {min(1.0, $fullest)}]
            set colour [list [expr {int(255 * min(1.0, 2 * $level))}] [expr {int(255 * min(1.0, 2 - 2 * $level))}] 0]
        }
        set pixel [binary format c3 $colour]
        for {set k 0} {$k < $scale} {incr k} { lappend cells $pixel }
    }
    foreach x $marked_columns { lset cells $x $blue }
    set line [join $cells ""]
    for {set k 0} {$k < $scale} {incr k} {
        # The bottom pixel row of a GCell row carries a line on its lower boundary
        if {$k == $scale - 1 && $r in $marked_rows} {
            lappend pixels [string repeat $blue [expr {$scale * $columns}]]
        } else {
            lappend pixels $line
        }
    }
}
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels {
    append raw \x00 $line
}
set picture [open $out/$stem.png wb]
puts -nonewline $picture "\x89PNG\r\n\x1a\n"
puts -nonewline $picture [png_chunk IHDR [binary format IIccccc [expr {$scale * $columns}] [expr {$scale * $lines}] 8 2 0 0 0]]
puts -nonewline $picture [png_chunk tEXt "Comment\x00Generated by scripts/route_demand.tcl from $database"]
puts -nonewline $picture [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $picture [png_chunk IEND ""]
close $picture
puts "written $out/$stem.txt and $out/$stem.png"
