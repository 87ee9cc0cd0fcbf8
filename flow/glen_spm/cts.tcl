source $::env(GLEN_FLOW)/padding.tcl

# CLOCK LAYERS
# Clock nets at this level stay on M6 and M7, and the tree is sized with M6's resistance rather than the
# platform's default estimate.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set ::clock_trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_repeater_step [expr {200 * $dbu}]
set core [$block getCoreArea]

# GROUPS
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend groups $inst
    }
}
set ::clock_groups $groups

proc inside_group {x y} {
    foreach group $::clock_groups {
        set box [$group getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $box
        }
    }
    return ""
}

# A point over a group moves to the nearest edge of it, 6 um clear, which is the middle of a channel. Placed 1 um
# clear, a trunk node put its M6 leg along the row beside the group's pin edge, where the return and spine nets
# turn into the pins: under G6, that leg took one M6 track in each of the 17 gcells of G7's return detours that
# overflowed (run J9).
proc clear_of_groups {x y} {
    set box [inside_group $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    set margin [ord::microns_to_dbu 6.0]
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

# CLOCK GATE SPLITS
# A port's slot registers feed the replica and both spine stages, so one gate's registers can spread over 230 um.
# The tree builder then clones such a gate by itself, away from the gate's tap, and on run F the clones' registers
# came 220 ps late. Each gate is split here by halving its registers until a part spans at most 60 um. The gate
# moves to the center of the first part and a copy of it to the center of every other, and the sink points below
# give each a tap of its own.
proc gate_parts {members} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $::clock_gate_span || [llength $members] < 16} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]]] [gate_parts [lrange $sorted $half end]]]
}

set ::clock_gate_span [expr {60 * $dbu}]
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set members {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend members [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {![llength $members]} continue
    set parts [gate_parts $members]
    if {[llength $parts] < 2} continue
    set first [lindex $parts 0]
    set sum_x [tcl::mathop::+ {*}[lmap member $first {lindex $member 1}]]
    set sum_y [tcl::mathop::+ {*}[lmap member $first {lindex $member 2}]]
    $gate setLocation [expr {$sum_x / [llength $first]}] [expr {$sum_y / [llength $first]}]
    set base [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    set index 0
    foreach part [lrange $parts 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] ${base}_part$index]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${base}_part${index}_clk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $part {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr index
        incr gate_copies
    }
}
puts "Clock gates: $gate_copies copies placed by their registers"

# LEAF GATES
# A gate on a gate tap with at most 20 registers within 60 um drives them itself, without a tree. Given a tree,
# each such gate got three BUFx24 at its registers' centroid, and the 32 ownership bank gates, whose registers
# share one block, stacked about 96 clock nets in one M7 column (run J7b). On run J8's placement ICGx1 would reach
# 348 ps of slew at SS on such a net, so the gate is sized up to ICGx5 (50 ps on average).
set ::leaf_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set ::leaf_gate_span [expr {60 * $dbu}]
proc leaf_gate {gate} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    lassign [$gate getLocation] x_min y_min
    set x_max $x_min
    set y_max $y_min
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
        incr count
    }
    return [expr {$count <= 20 && $x_max - $x_min + $y_max - $y_min <= $::leaf_gate_span}]
}

# Each leaf gate stands in the middle of its registers' box. The placer put the ownership bank gates at one end of
# their 16 words, which spread over about 40 um. A leaf net is routed on M2 to M5, while the tree and its repair
# estimate it on M6, so at global route the far word was clocked 44 ps after its gate at FF, and a scan path into
# it from a word beside another bank's gate missed hold by 31.3 ps (run J14).
proc center_leaf_gate {gate} {
    set x_min ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x_min eq ""} {
            lassign [list $x $x $y $y] x_min x_max y_min y_max
        }
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {($x_min + $x_max - [$master getWidth]) / 2}] \
        [expr {($y_min + $y_max - [$master getHeight]) / 2}]
}

# SINK POINTS
# Registers and clock gates are gathered by tiles, each kind on taps of its own, so that a gated branch and a
# free one can be delayed apart. A tile with few sinks joins the nearest tap of its kind. Clock gates hang on
# their tap directly, and their tiles are small, because the gate's input slew sets much of its delay. Leaf gates
# and gates with a tree below them get taps of their own too, since a leaf gate reaches its registers about
# 60 ps sooner and needs three more delay buffers, and the delay that all gates of a tap share goes ahead of the
# tap (balance.tcl).
set clock_net [[$block findBTerm clk_core] getNet]
set sinks [$clock_net getITerms]
set tiles [dict create]
set centered 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
    set size [expr {($kind eq "gate" ? 40 : 50) * $dbu}]
    set leaf [expr {$kind eq "gate" && [leaf_gate $inst]}]
    if {$leaf} {
        center_leaf_gate $inst
        incr centered
    }
    lassign [$inst getLocation] x y
    dict lappend tiles [list $kind [expr {$x / $size}] [expr {$y / $size}] $leaf] [list $iterm $x $y]
}
puts "Clock gates: $centered leaf gates moved to the middle of their registers"
set taps {}
set strays {}
dict for {tile members} $tiles {
    if {[lindex $tile 0] eq "register" && [llength $members] < 12} {
        lappend strays [list [lindex $tile 0] $members]
        continue
    }
    lappend taps [list [lindex $tile 0] $members]
}
proc centroid {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# A stray joins a tap only within 60 um. Joined to a tap across the die, a tile of eight spine registers was
# clocked 79 ps early and broke hold, so a stray with no tap near keeps a tap of its own.
set reach [expr {60 * $dbu}]
foreach stray $strays {
    lassign $stray kind members
    lassign [centroid $members] x y
    set best ""
    set index 0
    foreach tap $taps {
        if {[lindex $tap 0] eq $kind} {
            lassign [centroid [lindex $tap 1]] tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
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

set points {}
set index 0
foreach tap $taps {
    lassign $tap kind members
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    lappend points [list clock_tap_${kind}$index $kind [expr {$sum_x / [llength $members]}] \
        [expr {$sum_y / [llength $members]}] $members]
    incr index
}

# Each group's clock pin gets a tap of its own just under the pin.
foreach group $groups {
    set iterm [$group findITerm clk_core]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend points [list clock_tap_[$group getName] group $x [expr {$y - 3 * $dbu}] [list [list $iterm $x $y]]]
}

# TRUNK
# An H-tree over the core, split five times, so that every tap sees the same number of stages and about the same
# length of wire, and the taps' latencies then move together between corners. Boxes without a tap are left out.
# The root leg runs from clk_core on the notch's west edge to the core's center.
proc inside {point box} {
    lassign $box x0 y0 x1 y1
    set x [lindex $point 2]
    set y [lindex $point 3]
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc build_level {name input box depth points} {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set net [extend $name $input [list $x $y]]
    set net [add_buffer $name $::clock_trunk_master $x $y $net]
    set node [list $net $x $y]
    if {$depth == 0} {
        foreach point $points {
            lappend ::clock_leaves [list $point $node]
        }
        return
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
        set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    set side 0
    foreach half $halves {
        set inner {}
        foreach point $points {
            if {[inside $point $half]} {
                lappend inner $point
            }
        }
        if {[llength $inner]} {
            build_level ${name}_$side $node $half [expr {$depth - 1}] $inner
        }
        incr side
    }
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [add_buffer clock_trunk_root $::clock_trunk_master $root_x $root_y $clock_net]
set ::clock_leaves {}
build_level clock_trunk_h [list $root $root_x $root_y] \
    [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]] 5 $points

# TAPS
set tap_nets {}
foreach leaf $::clock_leaves {
    lassign $leaf point node
    lassign $point name kind x y members
    set net [extend $name $node [list $x $y]]
    set net [add_buffer $name [expr {$kind eq "gate" ? $::clock_trunk_master : $tap_master}] $x $y $net]
    foreach member $members {
        [lindex $member 0] connect $net
    }
    if {$kind eq "register"} {
        lappend tap_nets [$net getName]
    }
}
puts "Clock trunk: [llength $::clock_leaves] taps on an H-tree of five levels"

# LEAF TREES
# The tree builder gets the tap nets and the other gated nets, and leaves the trunk as it is. hclk keeps its own
# tree. Its repair of long clock wires stays off, because it buffers the trunk's nets again and clones the taps.
# It splits the names at spaces and takes them as written in the database, so they go in as one plain string.
set gated_nets {}
set leaf_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clock_tap_gate* [$clock getName]] && [leaf_gate $inst]} {
        $inst swapMaster $::leaf_gate_master
        incr leaf_gates
    } else {
        lappend gated_nets [$net getName]
    }
}
puts "Clock gates: $leaf_gates drive their registers directly as [$::leaf_gate_master getName]"
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -clk_nets [join [concat $tap_nets $gated_nets [[[$block findBTerm hclk] getNet] getName]]]]
