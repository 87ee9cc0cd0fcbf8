# NET NAMES
# The trunk, tap and delay buffers of cts.tcl and balance.tcl share their output net's name. Verilog keeps
# instances and nets in one name space, so every such net takes a suffix before any netlist is written.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set net [$block findNet [$inst getName]]
        if {$net ne "NULL"} {
            $net rename "[$inst getName]_net"
            incr renamed
        }
    }
    puts "Nets renamed apart from instances: $renamed"
}
