# GROUP SIZE
proc group_size {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+spm_group\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE for spm_group in $lef"
    }
    return [list $width $height]
}

# Groups sit on a 0.576 um by 0.192 um grid, so their M3 to M7 tracks line up with the top's.
proc snap {value step} {
    return [format %.3f [expr {round($value / $step) * $step}]]
}

# Rows snap down, so that no channel comes out wider than planned.
proc snap_down {value step} {
    return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc outline_plan {lef} {
    lassign [group_size $lef] group_width group_height

    # STRIPS AND CHANNELS
    # The spine is fed through the groups, so only the return bundle, the mover nets and a few others pass over a
    # group. The south strip carries the crossing into the east column, the stage inputs, the east return and the
    # DMA nets, at most 80% of its M4 and M6 after the rows of stage registers and merge ORs take their share.
    # The strip under the notch holds the repeaters of the hop from G2 to G6. At 100 um the worst cut, at the hub's
    # east edge, ran M4 at 99% and M6 at 91% in run J3, since the west stage's inputs east of the hub cross it too,
    # so the strip is a quarter taller.
    set west_strip 32.0
    set south_strip 125.0
    set notch_strip 36.0
    set channel 12.0
    set north_strip 22.0
    set east_strip 20.0

    # COLUMNS
    set west_x [snap $west_strip 0.576]
    set east_x [snap [expr {$west_x + $group_width + $channel}] 0.576]
    set die_width [snap [expr {$east_x + $group_width + $east_strip}] 0.054]

    # ROWS, SOUTH TO NORTH
    set rows {}
    set y $south_strip
    foreach gap [list $channel $channel $notch_strip $channel $channel $north_strip] {
        set y [snap_down $y 0.192]
        lappend rows $y
        set y [expr {$y + $group_height + $gap}]
    }
    set die_height [snap $y 0.270]
    set notch_y [lindex $rows 3]

    # G0-G2 and G6-G7 in the west column, G3-G5 in the east, the top logic row is row 3
    set groups [dict create]
    foreach index {0 1 2} row {0 1 2} {
        dict set groups u_group$index [list $west_x [lindex $rows $row]]
    }
    foreach index {3 4 5} row {0 1 2} {
        dict set groups u_group$index [list $east_x [lindex $rows $row]]
    }
    foreach index {6 7} row {4 5} {
        dict set groups u_group$index [list $west_x [lindex $rows $row]]
    }

    set polygon [list 0 0 $die_width 0 $die_width $notch_y $east_x $notch_y $east_x $die_height 0 $die_height]

    # The rows stay two rows inside every edge, so that no rail or strap end crosses the outline.
    set inset 0.54
    set core {}
    foreach {x y} $polygon {
        set x [expr {$x < $east_x ? $x + $inset : $x - $inset}]
        set y [expr {$y < $notch_y ? $y + $inset : $y - $inset}]
        lappend core [format %.3f $x] [format %.3f $y]
    }
    return [dict create polygon $polygon core $core groups $groups rows $rows \
        group_width $group_width group_height $group_height \
        west_x $west_x east_x $east_x die_width $die_width die_height $die_height \
        notch_x $east_x notch_y $notch_y logic_row [list $notch_y [expr {$notch_y + $group_height}]]]
}

# make reads the die and core polygons from here
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv lef outline
    puts [dict get [outline_plan $lef] $outline]
}
