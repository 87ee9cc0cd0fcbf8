read_db $::env(GROUP_DB)
set block [ord::get_db_block]

# The next scan input reached from a net, through the buffers that repair put on the way: a flop, or the port
# that the chain leaves by.
proc next_link {net} {
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
    }
    return {}
}

# CHAIN LENGTHS
set file [open $::env(GROUP_CHAIN_FILE) w]
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set length 0
    while {1} {
        lassign [next_link $net] kind target
        if {$kind ne "flop"} break
        incr length
        set net [[$target findITerm QN] getNet]
    }
    if {$kind ne "port" || $target ne "scan_out\[$chain\]"} {
        error "group chain $chain breaks after $length flops"
    }
    puts $file "$chain $length"
    puts "Group chain $chain: $length flops"
    incr chain
}
close $file
