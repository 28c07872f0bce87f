# Synthesis of the despreader to sky130_fd_sc_hd, one unit at a time, then flat.
# Part one: the RTL to generic logic and the kit's flip-flops, written as
# RTLIL for part two (flow/synth_map.tcl), which runs in a process of its own.

yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN)

# Kit cells and macros as black boxes
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}
read_liberty -lib $::env(SYNTH_LIB)

# RTL, one module for each instance
read_slang --top $top --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units stay whole until they are counted
foreach unit $::env(SYNTH_UNITS) {
    set modules [tee -q -s result.string select -list-mod "$unit\$$top.*"]
    if {[llength $modules] != 1} {
        error "unit $unit: expected one module, found [llength $modules]"
    }
    setattr -mod -set keep_hierarchy 1 {*}$modules
}
flatten
hierarchy -top $top

# Generic synthesis
synth -top $top -run coarse:fine
opt -purge
memory_map
opt -full
techmap
opt -fast

# Cells of the kit
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_LIB) {*}$dont_use
opt

# Run in one process, splitnets (part two's first step) created its wires in
# an order that changed from run to run although the design written here was
# the same byte for byte, and ABC follows that order: runs of one commit gave
# different netlists. Read from this file by a fresh process on one thread,
# part two gave the same netlist in four runs side by side in folders of
# different path lengths.
write_rtlil $build/1_generic.il
