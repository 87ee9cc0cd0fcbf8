source $::env(GLEN_FLOW)/padding.tcl

# CLOCK LAYERS
# Clock nets at this level stay on M6 and M7, and the tree is sized with M6's resistance rather than the
# platform's default estimate.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set die [$block getDieArea]
set ::clock_trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_repeater_step [expr {110 * $dbu}]

# FLOORPLAN BY QUERY
# The corridors are the gaps between the placed groups: the column channel, and the strips and channels under,
# between and over the rows of the west column.
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend groups $inst
    }
}
set west {}
set east {}
foreach group $groups {
    set box [$group getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
        lappend west [list [$box yMin] [$box yMax] [$box xMax]]
    } else {
        lappend east [list [$box yMin] [$box yMax] [$box xMin]]
    }
}
set ::clock_groups $groups
set west [lsort -integer -index 0 $west]
set east [lsort -integer -index 0 $east]
set column_x [expr {([lindex $west 0 2] + [lindex $east 0 2]) / 2}]
set notch_y [lindex $east end 1]

set corridors [list [expr {[lindex $west 0 0] / 2}]]
foreach lower [lrange $west 0 end-1] upper [lrange $west 1 end] {
    lappend corridors [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
lappend corridors [expr {([lindex $west end 1] + [$die yMax]) / 2}]

proc inside_group {x y} {
    foreach group $::clock_groups {
        set box [$group getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $box
        }
    }
    return ""
}

# A point over a group moves to the nearest edge of it.
proc clear_of_groups {x y} {
    set box [inside_group $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    set margin [ord::microns_to_dbu 1.0]
    set moves [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
}

proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lassign [clear_of_groups $x $y] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Drives (x, y) from a trunk node, with repeaters along the Manhattan path, vertical leg first, when it is long.
proc extend {name from to} {
    lassign $from net x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil(double($length) / $::clock_repeater_step))}]
    for {set i 1} {$i < $steps} {incr i} {
        set along [expr {$length * $i / $steps}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
            set y $y1
        }
        set net [add_buffer ${name}_repeater$i $::clock_trunk_master $x $y $net]
    }
    return $net
}

# TRUNK
# The root sits at clk_core on the notch's west edge. An express line runs down the column channel to the south
# strip, where the hub takes most of the registers, and a second line feeds the channels between the rows. Ribs
# run west and east along each corridor with a node every 100 um, and the groups above the notch are reached by
# a rib up the west column.
set clock_net [[$block findBTerm clk_core] getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nodes {}
set root [add_buffer clock_trunk_root $::clock_trunk_master $column_x $root_y $clock_net]
lappend nodes [list $root $column_x $root_y]

set rib_step [expr {100 * $dbu}]
set west_edge [expr {[$die xMin] + 10 * $dbu}]
set east_edge [expr {[$die xMax] - 10 * $dbu}]
set spine [list $root $column_x $root_y]
set south_y [lindex [lsort -integer $corridors] 0]
set index 0
foreach y [lsort -integer -decreasing $corridors] {
    incr index
    if {$y > $root_y} {
        continue
    }
    if {$y == $south_y} {
        set spine [list $root $column_x $root_y]
    }
    if {$y < $notch_y} {
        set net [extend clock_trunk_spine$index $spine [list $column_x $y]]
        set net [add_buffer clock_trunk_spine$index $::clock_trunk_master $column_x $y $net]
        set spine [list $net $column_x $y]
        lappend nodes $spine
        set ends [list $west_edge $east_edge]
    } else {
        set ends [list $west_edge]
    }
    foreach end $ends {
        set previous $spine
        set step [expr {$end < $column_x ? -$rib_step : $rib_step}]
        for {set x [expr {$column_x + $step}]} {($step < 0 && $x > $end - $step / 2) || ($step > 0 && $x < $end - $step / 2)} {incr x $step} {
            set net [add_buffer clock_trunk_rib${index}_[expr {($x - $column_x) / $rib_step}] $::clock_trunk_master $x $y [lindex $previous 0]]
            set previous [list $net $x $y]
            lappend nodes $previous
        }
    }
}

# Corridors above the root are reached by a rib up the west column, in line with the groups' clock pins.
set pin_x [lindex [[[lindex $groups 0] findITerm clk_core] getAvgXY] 1]
set previous ""
foreach node $nodes {
    if {[lindex $node 2] < $notch_y} continue
    if {$previous eq "" || abs([lindex $node 1] - $pin_x) < abs([lindex $previous 1] - $pin_x)} {
        set previous $node
    }
}
foreach y [lsort -integer $corridors] {
    if {$y <= $root_y} {
        continue
    }
    incr index
    set net [extend clock_trunk_north$index $previous [list $pin_x $y]]
    set net [add_buffer clock_trunk_north$index $::clock_trunk_master $pin_x $y $net]
    set previous [list $net $pin_x $y]
    lappend nodes $previous
}

# West strip beside the lowest row, from the south strip's last node.
set south [lsort -integer -index 1 [lsearch -all -inline -index 2 $nodes $south_y]]
set strip_x [expr {[$die xMin] + 10 * $dbu}]
set previous [lindex $south 0]
foreach group [lrange $west 0 0] {
    set y [expr {([lindex $group 0] + [lindex $group 1]) / 2}]
    set net [add_buffer clock_trunk_west[llength $nodes] $::clock_trunk_master $strip_x $y [lindex $previous 0]]
    set previous [list $net $strip_x $y]
    lappend nodes $previous
}

set ::clock_nodes $nodes

proc nearest_node {x y} {
    set best ""
    foreach node $::clock_nodes {
        set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$node]
        }
    }
    return [lrange $best 1 3]
}

# GROUP TAPS
# Each group's clock pin gets a tap of its own in the corridor just under the pin. The taps are balanced against
# the register taps once the leaf trees exist.
set tap_nets {}
foreach group $groups {
    set iterm [$group findITerm clk_core]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y - 3 * $dbu}]
    set name clock_tap_[$group getName]
    $iterm disconnect
    set net [extend $name [nearest_node $x $y] [list $x $y]]
    set net [add_buffer $name $tap_master $x $y $net]
    $iterm connect $net
}

# REGISTER TAPS
# Registers and clock gates are gathered by tiles, each kind on taps of its own, so that a gated branch and a
# free one can be delayed apart. A tile with few sinks joins the nearest tap of its kind. Clock gates hang on
# their tap directly, without a tree between, because their own branches are the deepest.
set tiles [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
    set size [expr {($kind eq "gate" ? 60 : 50) * $dbu}]
    lassign [$inst getLocation] x y
    dict lappend tiles [list $kind [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
}
set taps {}
set strays {}
dict for {tile members} $tiles {
    if {[lindex $tile 0] eq "register" && [llength $members] < 12} {
        lappend strays [list [lindex $tile 0] $members]
        continue
    }
    lappend taps [list [lindex $tile 0] $members]
}
foreach stray $strays {
    lassign $stray kind members
    lassign [lindex $members 0] iterm x y
    set best ""
    set index 0
    foreach tap $taps {
        if {[lindex $tap 0] eq $kind} {
            lassign [lindex $tap 1 0] other tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index]
            }
        }
        incr index
    }
    if {$best eq ""} {
        lappend taps $stray
    } else {
        set index [lindex $best 1]
        lset taps $index 1 [concat [lindex $taps $index 1] $members]
    }
}

set index 0
foreach tap $taps {
    lassign $tap kind members
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set name clock_tap_${kind}$index
    set net [extend $name [nearest_node $x $y] [list $x $y]]
    set net [add_buffer $name [expr {$kind eq "gate" ? $::clock_trunk_master : $tap_master}] $x $y $net]
    foreach member $members {
        [lindex $member 0] connect $net
    }
    if {$kind eq "register"} {
        lappend tap_nets [$net getName]
    }
    incr index
}
puts "Clock trunk: [llength $nodes] nodes, [llength $groups] group taps, [llength $taps] register and gate taps"

# LEAF TREES
# The tree builder gets the tap nets and every gated net, and leaves the trunk as it is. hclk keeps its own tree.
# Its repair of long clock wires stays off, because it buffers the trunk's nets again and clones the taps.
# It splits the names at spaces and takes them as written in the database, so they go in as one plain string.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -clk_nets [join [concat $tap_nets $gated_nets [[[$block findBTerm hclk] getNet] getName]]]]
