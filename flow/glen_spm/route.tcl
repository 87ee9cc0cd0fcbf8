source $::env(GLEN_FLOW)/padding.tcl
source $::env(GLEN_FLOW)/layers.tcl

# CLOCK RULES
# Under the spine's overflow the router drops the tree's double-spacing rules a few nets at a round, which took
# more than half an hour, so they are dropped here at once.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# LONG INPUT WIRES
# Port 7's bank inputs reach the ownership select beside the queue control block about 200 um from their pins,
# through one buffer at the pin, and global route took those wires on M2 and M3: 215 ps to the first gate, and
# -73.7 ps at the slot's ownership register (run J16). An input whose logic lies more than 100 um from the
# buffer at its pin gets a repeater halfway, which the repair after global route then sizes.
# The repeaters go in before the route, because cells added after it leave the parasitic estimate inconsistent
# (EST-0104 in repair_design).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 100.0]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeaters 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(acc|axi|mmu|desc)_} [$bterm getName]]} continue
    set pin_loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $pin_loads] != 1} continue
    set pin_buffer [[lindex $pin_loads 0] getInst]
    if {![string match BUF* [[$pin_buffer getMaster] getName]]} continue
    set loads {}
    set logic 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$pin_buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDFH|BUF)} [[$inst getMaster] getName]]} {
            incr logic
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend loads $iterm
    }
    if {!$logic} continue
    lassign [$pin_buffer getLocation] pin_x pin_y
    set x [expr {($pin_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($pin_y + $sum_y / [llength $loads]) / 2}]
    if {2 * (abs($x - $pin_x) + abs($y - $pin_y)) <= $reach} continue
    set name "[$pin_buffer getName]_half"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect [[$pin_buffer findITerm Y] getNet]
    set repeater_net [odb::dbNet_create $block $name]
    [$repeater findITerm Y] connect $repeater_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $repeater_net
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr repeaters
}
if {$repeaters} {
    global_connect
    detailed_placement
}
puts "Long input wires: $repeaters repeaters halfway to their logic"

# OVERFLOW
# Besides the router's own stop on overflow, a route that leaves any gcell over capacity on the database's grid
# stops the stage. The router can write its congestion report before its extra rounds end: routed with 40
# rounds on run J15's netlist, the report listed six gcells while the route that ended had none. A route
# without overflow therefore deletes the report.
proc overflow_gcells {} {
    set grid [[ord::get_db_block] getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set count 0
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                    incr count
                }
            }
        }
    }
    return $count
}

if {[info commands ::glen_global_route] eq ""} {
    rename ::global_route ::glen_global_route
    proc ::global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        set index [lsearch -exact $args -congestion_report_file]
        set report [expr {$index >= 0 ? [lindex $args [expr {$index + 1}]] : ""}]
        if {!$incremental && $report ne ""} {
            file delete $report
        }
        uplevel 1 [list ::glen_global_route {*}$args]
        if {!$incremental} {
            set overflow [overflow_gcells]
            puts "Global route: $overflow gcells over capacity"
            if {$overflow} {
                error "Global route left $overflow gcells over capacity"
            }
            if {$report ne ""} {
                file delete $report
            }
        }
    }
}
