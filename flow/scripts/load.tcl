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

# Wire parasitics for estimates before routing, from the kit's nominal layers
proc set_wire_estimates {} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}
