# Writes the feed points of signoff/despreader.toml ([power] sources) from
# a database's met5 straps: both ends of every VPWR and VGND strap, 1 um
# inside its end, at its centre line (the integration notes' feed model).
# The outline follows the cell area, so the points move with synthesis.
# Run: ODB=build/a/3_pdn.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl
# With CHECK=1 it only compares and fails when the file differs.

read_db $::env(ODB)
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set text ""
foreach netname {VPWR VGND} {
    set net [$block findNet $netname]
    if {$net eq "NULL"} { error "no net $netname" }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
            lappend points [list $y [expr {[um [$box xMin]] + 1.0}] [expr {[um [$box xMax]] - 1.0}]]
        }
    }
    if {![llength $points]} { error "no met5 strap on $netname" }
    append text "sources.$netname = \[\n"
    set rows {}
    foreach point [lsort -real -index 0 $points] {
        lassign $point y x0 x1
        lappend rows [format {["met5", %.2f, %.2f], ["met5", %.2f, %.2f]} $x0 $y $x1 $y]
    }
    for {set i 0} {$i < [llength $rows]} {incr i 2} {
        append text "    [join [lrange $rows $i [expr {$i + 1}]] {, }],\n"
    }
    append text "\]\n"
}
set path signoff/despreader.toml
set file [open $path]
set toml [read $file]
close $file
if {![regexp -indices {sources\.VPWR = \[\n.*?\]\nsources\.VGND = \[\n.*?\]\n} $toml range]} {
    error "$path: no sources block"
}
set updated [string replace $toml {*}$range $text]
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
    if {$updated ne $toml} { error "$path: the feed points do not match the straps of $::env(ODB)" }
    puts "feed points match the straps of $::env(ODB)"
} else {
    set file [open $path w]
    puts -nonewline $file $updated
    close $file
    puts "feed points of $path written from $::env(ODB)"
}
