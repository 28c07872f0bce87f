# Nets named like an instance, for the stages on the routed database
# The tree's trunk and delay nets carry their buffer's name. Verilog and SPEF
# read such a pair as one object (a net "x" and a pin "x:1" of instance "x"),
# so each of these nets gets a suffix.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"
}
