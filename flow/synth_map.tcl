# Synthesis, part two: the generic netlist of flow/synth.tcl to the kit's
# cells, counted by unit, and one flat netlist. It runs in a fresh process,
# one thread (flow/flow.mk), so that every run gives the same netlist.

yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN)
read_rtlil $build/1_generic.il

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# Flip-flops are named after their registers, one bit each, so that the
# netlist and sign-off's equivalence check see the RTL names.
splitnets
yosys rename -wire -suffix _reg {t:sky130_fd_sc_hd__*df*}

# ABC reads the delay target from a copy of its script
set source [open $::env(ABC_SCRIPT)]
set script [open $build/abc.script w]
puts $script [string map [list "{D}" $::env(ABC_DELAY_PS)] [read $source]]
close $script
close $source
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $build/abc.script -liberty $::env(SYNTH_LIB) {*}$dont_use \
    -D $::env(ABC_DELAY_PS) -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO

# Count by unit
tee -q -o $build/synth_stat.txt stat -liberty $::env(SYNTH_LIB) -top $top
set report [open $build/synth_cells.txt w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells flops buffers area_um2]
set total_cells 0
set total_area 0.0
foreach module [concat [list $top] [tee -q -s result.string select -list-mod "*\$$top.*"]] {
    set stat [tee -q -s result.string stat -liberty $::env(SYNTH_LIB) $module]
    regexp {(\d+) +\S+ +cells} $stat -> cells
    regexp {Chip area for module '\\?[^']*': ([0-9.]+)} $stat -> area
    set flops 0
    set buffers 0
    foreach {-> count cell} [regexp -all -inline {(\d+) +\S+ +sky130_fd_sc_hd__(\w+)} $stat] {
        if {[string match *df* $cell]} { incr flops $count }
        if {[regexp {^(clk)?buf_} $cell]} { incr buffers $count }
    }
    set unit [lindex [split $module \$] 0]
    puts $report [format "%-16s %8d %8d %8d %12.0f" $unit $cells $flops $buffers $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-16s %8d %8s %8s %12.0f" total $total_cells "" "" $total_area]
close $report

# Unit names
# The placement regions find a cell's unit from its name, so ABC's cells and
# nets get public names inside each unit, which the flattening then prefixes
# with the unit's instance name.
foreach unit $::env(SYNTH_UNITS) {
    yosys rename -enumerate -pattern _%_ "$unit\$$top.*"
}

# One flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -a $build/synth_stat.txt stat -liberty $::env(SYNTH_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
