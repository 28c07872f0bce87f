# Power grid

source flow/scripts/load.tcl
read_checkpoint 2_3_tapcell
source $build/outline.tcl
set block [ord::get_db_block]
set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# Global connection skips instances that are marked do not touch, so the
# checker cells are released until the grid is built
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}

# Supply nets
add_global_connection -net $power -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net $power -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $power -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $ground -inst_pattern .* -pin_pattern {^vssd1$}

global_connect
set_voltage_domain -power $power -ground $ground

# Core grid
# The met5 straps are the block's supply pins and continue the chip grid. They
# are counted from the core's south edge and stop below revision B's north
# edge, so that both revisions have the same straps and none lies in the strip
# that revision B gives up.
set width $::env(STRAP_WIDTH)
set pitch5 $::env(STRAP_MET5_PITCH)
set offset5 $::env(STRAP_MET5_OFFSET)
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set straps5 [expr {int(floor(($outline(core_top_b) - $core_bottom - $offset5 - $pitch5 / 2.0 - $width) / $pitch5)) + 1}]
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $width -pitch $::env(STRAP_MET4_PITCH) -offset $::env(STRAP_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch5 -offset $offset5 -number_of_straps $straps5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supplies
# The macros' rings are met4 rails under met4 obstructions, which only via4
# from the met5 straps above reaches.
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTERS) -voltage_domains Core \
    -orient {R0 MX MY R180} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Every supply net must reach every instance
foreach net [list $power $ground] {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] has no supply net"
        }
    }
}
puts "met5 straps: $straps5 pairs from [expr {$core_bottom + $offset5}] um at $pitch5 um"

write_checkpoint 3_pdn
