source $::env(GLEN_COMMON)/scan.tcl

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set group_chains 4
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set band [ord::microns_to_dbu 5.0]

# The clock port that reaches a register, through clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# GROUP CHAINS
# The group's views carry no chains, so their lengths come from the group's own database.
set group_length {}
set file [open $::env(GROUP_CHAIN_FILE)]
while {[gets $file line] >= 0} {
    lassign $line index length
    dict set group_length $index $length
}
close $file

# TOP REGISTERS
# One serpentine over bands of rows, west to east and back, so that consecutive flops are neighbours.
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set entry [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    switch [clock_root $inst] {
        clk_core { lappend core_flops $entry }
        hclk     { lappend bus_flops $entry }
        default  { error "[$inst getName] is clocked by neither clk_core nor hclk" }
    }
}
proc serpentine {flops} {
    set flops [lsort -integer -index 2 $flops]
    return [lmap flop [lsort -integer -index 1 $flops] {lindex $flop 0}]
}
set core_flops [serpentine $core_flops]
set bus_flops [serpentine $bus_flops]

# CHAIN HEADS
# Chains 0 to 31 start in a group (scan_in is wired to it in the RTL) and continue at its scan_out. The other chains
# start at their own scan_in. Heads are taken from south to north, so each one gets the top registers of its rows.
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < 8 * $group_chains} {
        set group [$block findInst u_group[expr {$chain / $group_chains}]]
        set pin [$group findITerm "scan_out\[[expr {$chain % $group_chains}]\]"]
        lassign [$pin getAvgXY] found x y
        set length [dict get $group_length [expr {$chain % $group_chains}]]
    } else {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set length 0
    }
    lappend heads [list $chain $y $x $length]
}
set heads [lsort -integer -index 1 [lsort -integer -index 2 $heads]]

# CHAIN SHARES
# Every chain gets the same length, group flops counted. The hclk registers close the northernmost chain behind
# a lockup latch.
set total [expr {[llength $core_flops] + [llength $bus_flops]}]
foreach head $heads {
    incr total [lindex $head 3]
}
set target [expr {($total + $chain_count - 1) / $chain_count}]

# A lockup latch, open while the launching clock is low, holds the last bit of one clock for the first register
# of the next, so the change of clock costs no hold margin in shift.
proc lockup_latch {source_flop data_net} {
    set block [ord::get_db_block]
    set name "[$source_flop getName]_lockup"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect [[$source_flop findITerm CLK] getNet]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    lassign [$source_flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

proc link {source segment} {
    set block [ord::get_db_block]
    foreach inst $segment {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $source
        }
    }
    return $source
}

# A chain may not end on the first stage of a synchronizer, whose output would then reach a port.
proc settle_end {segment} {
    set last [lindex $segment end]
    if {[llength $segment] > 1 && [string match */stage1* [$last getName]]} {
        set segment [linsert [lrange $segment 0 end-1] 0 $last]
    }
    return $segment
}

# CHAINS
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-22s %6s %6s %8s %6s" chain head group top lockups total]
set failed {}
set next 0
foreach head $heads {
    lassign $head chain y x group_flops
    set last_chain [expr {$head eq [lindex $heads end]}]
    if {$last_chain} {
        set count [expr {[llength $core_flops] - $next}]
    } else {
        set count [expr {min($target - $group_flops, [llength $core_flops] - $next)}]
    }
    set segment [lrange $core_flops $next [expr {$next + $count - 1}]]
    incr next $count

    if {$chain < 8 * $group_chains} {
        set group [$block findInst u_group[expr {$chain / $group_chains}]]
        set pin [$group findITerm "scan_out\[[expr {$chain % $group_chains}]\]"]
        set source [$pin getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$group getName]_scan_out_[expr {$chain % $group_chains}]"]
            $pin connect $source
        }
        set origin "[$group getName]/scan_out\[[expr {$chain % $group_chains}]\]"
    } else {
        set source [scan_source_net "scan_in\[$chain\]"]
        set origin "scan_in\[$chain\]"
    }

    set lockups 0
    if {$last_chain && [llength $bus_flops]} {
        set source [link $source $segment]
        if {[llength $segment]} {
            set source [lockup_latch [lindex $segment end] $source]
            incr lockups
        }
        set segment [settle_end $bus_flops]
        set top_flops [expr {$count + [llength $bus_flops]}]
    } else {
        set segment [settle_end $segment]
        set top_flops $count
    }
    drive_scan_output "scan_out\[$chain\]" [link $source $segment]

    set length [expr {$group_flops + $top_flops}]
    puts $report [format "%-6d %-22s %6d %6d %8d %6d" $chain $origin $group_flops $top_flops $lockups $length]
    if {$length > $chain_limit} {
        lappend failed $chain
    }
}
puts $report "target $target flops a chain, limit $chain_limit"
close $report
puts "Stitched $chain_count chains of about $target flops, [llength $core_flops] clk_core and [llength $bus_flops] hclk registers at the top"
if {[llength $failed]} {
    error "scan chains $failed are longer than $chain_limit flops (see scan_chains.rpt)"
}
