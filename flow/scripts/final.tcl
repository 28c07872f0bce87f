# Final database, DEF and netlist for sign-off and hand-off

source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
read_checkpoint $::env(FINAL_INPUT)
set block [ord::get_db_block]
global_connect
check_placement

# Every supply pin on its net, every instance placed
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] has no supply net"
        }
    }
}

rename_clashing_nets

write_checkpoint final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
