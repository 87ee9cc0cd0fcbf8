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

# INCREMENTAL ROUTES
# An incremental route over overflow keeps no routes, and the parasitics that follow then stop the stage
# (EST-0005). Once the first route leaves overflow, the stage's incremental routes are skipped and the netlist is
# left as the tree's repair made it, so that the guides match it.
# The overflow is counted on the database's gcell grid after the route. The router can write its congestion
# report before its extra rounds end: routed with 40 rounds on run J15's netlist, the report listed six gcells
# while the route that ended had none.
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

set ::glen_route_overflow 0
if {[info commands ::glen_global_route] eq ""} {
    rename ::global_route ::glen_global_route
    proc ::global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        if {$incremental && $::glen_route_overflow} {
            puts "Incremental global route skipped: the route has overflow"
            return
        }
        set index [lsearch -exact $args -congestion_report_file]
        set report [expr {$index >= 0 ? [lindex $args [expr {$index + 1}]] : ""}]
        if {!$incremental && $report ne ""} {
            file delete $report
        }
        uplevel 1 [list ::glen_global_route {*}$args]
        if {!$incremental} {
            set overflow [overflow_gcells]
            set ::glen_route_overflow [expr {$overflow > 0}]
            puts "Global route: $overflow gcells over capacity"
            if {!$overflow && $report ne ""} {
                file delete $report
            }
        }
    }
}
