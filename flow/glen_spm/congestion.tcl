source $::env(GLEN_FLOW)/outline.tcl

# Capacity, usage and overflow of the global route, summed over the gcells of a box (dbu) on each layer.
# Usage counts blocked tracks (reserved tracks, supply lines, group obstructions) as used.
proc gcell_sums {box layers} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    lassign $box x_low y_low x_high y_high
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    set result {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set capacity 0
        set usage 0
        set overflow 0
        for {set i 0} {$i < [llength $columns]} {incr i} {
            set x [lindex $columns $i]
            if {$x < $x_low || $x >= $x_high} continue
            for {set j 0} {$j < [llength $rows]} {incr j} {
                set y [lindex $rows $j]
                if {$y < $y_low || $y >= $y_high} continue
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_usage > $cell_capacity} {
                    set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
                }
            }
        }
        lappend result $layer_name $capacity $usage $overflow
    }
    return $result
}

proc gcell_lines {box} {
    set grid [[ord::get_db_block] getGCellGrid]
    lassign $box x_low y_low x_high y_high
    set columns [expr {[$grid getXIdx [expr {$x_high - 1}]] - [$grid getXIdx $x_low] + 1}]
    set rows [expr {[$grid getYIdx [expr {$y_high - 1}]] - [$grid getYIdx $y_low] + 1}]
    return [list $columns $rows]
}

proc write_sums {file title sums} {
    puts $file $title
    foreach {layer capacity usage overflow} $sums {
        puts $file [format "  %-3s capacity %7.0f  usage %7.0f  (%5.1f%%)  overflow %.0f" \
            $layer $capacity $usage [expr {100.0 * $usage / max($capacity, 1)}] $overflow]
    }
}

# Signal nets with pins on both sides of the cut at x (dbu), below y_top.
proc nets_across {cut y_top} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found || $y > $y_top} continue
            if {$x < $cut} { set west 1 } else { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMin] > $y_top} continue
            if {[$box xMin] < $cut} { set west 1 } else { set east 1 }
        }
        if {$west && $east} {
            incr count
        }
    }
    return $count
}

# Worst gcell row of a box on one layer, as the row's usage over its capacity.
proc worst_row {box layer_name} {
    set grid [[ord::get_db_block] getGCellGrid]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign $box x_low y_low x_high y_high
    set first_column [$grid getXIdx $x_low]
    set last_column [$grid getXIdx [expr {$x_high - 1}]]
    set worst 0.0
    set worst_y 0
    for {set j [$grid getYIdx $y_low]} {$j <= [$grid getYIdx [expr {$y_high - 1}]]} {incr j} {
        set capacity 0
        set usage 0
        for {set i $first_column} {$i <= $last_column} {incr i} {
            set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
            set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        set share [expr {100.0 * $usage / max($capacity, 1)}]
        if {$share > $worst} {
            set worst $share
            set worst_y [lindex [$grid getGridY] $j]
        }
    }
    return [list $worst $worst_y]
}

# Worst gcell column of a box on one layer, for a cut that runs north and south.
proc worst_column {box layer_name} {
    set grid [[ord::get_db_block] getGCellGrid]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign $box x_low y_low x_high y_high
    set worst 0.0
    set worst_x 0
    for {set i [$grid getXIdx $x_low]} {$i <= [$grid getXIdx [expr {$x_high - 1}]]} {incr i} {
        set capacity 0
        set usage 0
        for {set j [$grid getYIdx $y_low]} {$j <= [$grid getYIdx [expr {$y_high - 1}]]} {incr j} {
            set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
            set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        set share [expr {100.0 * $usage / max($capacity, 1)}]
        if {$share > $worst} {
            set worst $share
            set worst_x [lindex [$grid getGridX] $i]
        }
    }
    return [list $worst $worst_x]
}

proc report_congestion {stage} {
    set plan [outline_plan $::env(GROUP_LEF)]
    set block [ord::get_db_block]
    set dbu [ord::microns_to_dbu 1.0]
    set path $::env(REPORTS_DIR)/${stage}_congestion.rpt
    set file [open $path w]

    # OVER EACH GROUP
    # Only M7 is the top's over a group, and every gcell row of it is judged.
    foreach name {u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7} {
        set bbox [[$block findInst $name] getBBox]
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        lassign [gcell_sums $box M7] layer capacity usage overflow
        lassign [worst_row $box M7] worst worst_y
        puts $file [format "over %-8s M7 usage %5.1f%%, worst gcell row %5.1f%% at y %d dbu, overflow %.0f" \
            $name [expr {100.0 * $usage / max($capacity, 1)}] $worst $worst_y $overflow]
    }

    # WEST STRIP
    set west_x [expr {round([dict get $plan west_x] * $dbu)}]
    set die_height [expr {round([dict get $plan die_height] * $dbu)}]
    write_sums $file "west strip, whole height" [gcell_sums [list 0 0 $west_x $die_height] {M3 M5 M7}]

    # LOGIC ROW AND THE STRIP UNDER THE NOTCH
    set rows [dict get $plan rows]
    set group_height [expr {round([dict get $plan group_height] * $dbu)}]
    set row_low [expr {round([lindex $rows 2] * $dbu) + $group_height}]
    set row_high [expr {round([lindex $rows 4] * $dbu)}]
    set column_high [expr {$west_x + round([dict get $plan group_width] * $dbu)}]
    set box [list $west_x $row_low $column_high $row_high]
    write_sums $file "strip under the notch and logic row, over the west column" [gcell_sums $box {M5 M7}]
    foreach layer {M5 M7} {
        lassign [worst_row $box $layer] worst worst_y
        puts $file [format "  %s worst gcell row %5.1f%% at y %d dbu" $layer $worst $worst_y]
    }

    # CROSSING INTO THE EAST COLUMN
    # Every gcell column of the south strip from the hub's east edge to G3 is a cut of the crossing.
    set south [expr {round([lindex $rows 0] * $dbu)}]
    set east_x [expr {round([dict get $plan east_x] * $dbu)}]
    set hub_east [expr {round(150.0 * $dbu)}]
    set box [list $hub_east 0 $east_x $south]
    write_sums $file "south strip from the hub to G3" [gcell_sums $box {M2 M4 M6}]
    foreach layer {M2 M4 M6} {
        lassign [worst_column $box $layer] worst worst_x
        puts $file [format "  %s worst cut %5.1f%% at x %d dbu" $layer $worst $worst_x]
    }
    puts $file "nets crossing the cut at G3's west edge: [nets_across $east_x $south]"
    close $file
    puts "Wrote $path"
}
