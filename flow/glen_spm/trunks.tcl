# SPINE HOPS AND RETURN CHAINS
# The spine is fed through the groups, each bit straight up its column, so the nets between groups are straight
# drops across a channel. Repair would otherwise buffer them as it likes, so they are kept from it, as is each net
# from a spine stage register to G0 or G3, which must carry no hold buffer. The one long hop, from G2 across the
# strip under the notch and the logic row to G6, gets a repeater at its pin's x in the strip. Each column merge
# OR is split into two-input ORs under the groups' pins, so a return bit comes down its column as one wire, and
# the hub's three-input ORs sit at the x of G0's pins, so that one net a bit goes on west to the hub.

# Rows of each channel in use, by the group above the channel, as the next free x of every row.
set ::channel_rows [dict create]

proc channel_slot {group width x skip} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set name [$group getName]
    if {![dict exists $::channel_rows $name]} {
        dict set ::channel_rows $name [lrepeat 40 0]
    }
    set ends [dict get $::channel_rows $name]
    set x [expr {$x - $width / 2}]
    set row -1
    for {set r $skip} {$r < [llength $ends]} {incr r} {
        if {[lindex $ends $r] <= $x} {
            set row $r
            break
        }
    }
    if {$row < 0} {
        set free [lrange $ends $skip end]
        set row [expr {$skip + [lsearch -exact $free [tcl::mathfunc::min {*}$free]]}]
        set x [lindex $ends $row]
    }
    lset ends $row [expr {$x + $width + $site_width}]
    dict set ::channel_rows $name $ends
    set top [expr {[[$group getBBox] yMin] - $row_height}]
    return [list [expr {$x / $site_width * $site_width}] [expr {$top - ($row + 1) * $row_height}]]
}

proc place_in_channel {inst group x skip} {
    lassign [channel_slot $group [[$inst getMaster] getWidth] $x $skip] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc stage_driver {net stage} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $stage/* [[$iterm getInst] getName]]} {
            return $iterm
        }
    }
    return "NULL"
}

# SPINE
# Every net from a group's spine output to the next group's input, and from a stage register to the first group.
proc spine_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "spm_group"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {([$iterm isInputSignal] && [regexp {^(req|dma)_} $pin]) || [string match spine_out_* $pin]} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc build_hops {from to master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set lower [$block findInst $from]
    set upper [$block findInst $to]
    if {$lower eq "NULL" || $upper eq "NULL" || $master eq "NULL"} {
        error "hop from $from to $to: missing group or $master_name"
    }
    set bottom [expr {[[$lower getBBox] yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set hops {}
    foreach iterm [$lower getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match spine_out_* $pin]} continue
        set net [$iterm getNet]
        set input [$upper findITerm [string range $pin [string length spine_out_] end]]
        if {$net eq "NULL" || [$input getNet] ne $net} {
            error "$from/$pin does not drive $to/[$input getMTerm]"
        }
        lassign [$iterm getAvgXY] found x y
        lappend hops [list $net $input $x]
    }

    # The repeaters fill the strip's rows from G2's edge up, each at its pin's x or as near as it fits.
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set rows 12
    set ends [lrepeat $rows 0]
    set ::hop_repeaters {}
    foreach hop [lsort -integer -index 2 $hops] {
        lassign $hop net input x
        set name [string map {/ _ [ _ ] _} [$input getName]]
        set buffer [odb::dbInst_create $block $master hop_${name}]
        set branch [odb::dbNet_create $block hop_${name}_net]
        $input disconnect
        $input connect $branch
        [buffer_input $buffer] connect $net
        [buffer_output $buffer] connect $branch
        set width [expr {[$master getWidth] + $site_width}]
        set left [expr {$x - $width / 2}]
        set row -1
        for {set r 0} {$r < $rows} {incr r} {
            if {[lindex $ends $r] <= $left} {
                set row $r
                break
            }
        }
        if {$row < 0} {
            set row [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
            set left [lindex $ends $row]
        }
        lset ends $row [expr {$left + $width}]
        $buffer setLocation [expr {$left / $site_width * $site_width}] [expr {$bottom + $row * $row_height}]
        $buffer setPlacementStatus FIRM
        lappend ::hop_repeaters [$buffer getName]
    }
    puts "Placed [llength $::hop_repeaters] repeaters on the hop from $from to $to"
}

proc keep_spine_nets {} {
    set kept 0
    foreach net [spine_nets] {
        $net setDoNotTouch 1
        incr kept
    }
    foreach name $::hop_repeaters {
        [[ord::get_db_block] findInst $name] setDoNotTouch 1
    }
    puts "Kept $kept spine nets and [llength $::hop_repeaters] hop repeaters from repair"
}

proc release_hops {} {
    foreach name $::hop_repeaters {
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
}

# RETURNS
# The source of a merge input: a group, or the merge of the column above.
proc return_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "spm_group"} {
            return [list [$inst getName] $iterm]
        }
        return [list [lindex [split [$inst getName] /] 0] $iterm]
    }
    return {}
}

# The group gives the south-edge slots under its four macro pin channels only to return and control pins, so there
# it has 22 to 24 return pins in 2 um against 8 or 9 elsewhere. Chains that climb straight above their pins then
# fill M7 over the groups at x 194 to 212 um, where the DMA read data climbs as well, and in run J10 one chain net
# fell to M3 over G1 and G2 (129 gcells of overflow). Each OR therefore stands at its bit's place in an even spread
# of the group's return pins over their span, the same in every group of a column, and the jog from the pin to
# that place runs in the channel under the group. The ORs are held there during global placement, which would
# otherwise pull them back to the pins. Those under G0 and G3 go on to the crossing rows.
set ::return_spread {}
set ::chain_cells {}

proc spread_return_x {group x} {
    set name [$group getName]
    if {![dict exists $::return_spread $name]} {
        set xs {}
        foreach iterm [$group getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(rsp_rdata|dma_rdata)\[} [[$iterm getMTerm] getName]]} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                lappend xs $pin_x
            }
        }
        set xs [lsort -integer -unique $xs]
        if {[llength $xs] < 2} {
            error "$name has [llength $xs] return pins"
        }
        set ranks {}
        set first [lindex $xs 0]
        set step [expr {double([lindex $xs end] - $first) / ([llength $xs] - 1)}]
        set rank 0
        foreach pin_x $xs {
            dict set ranks $pin_x [expr {round($first + $rank * $step)}]
            incr rank
        }
        dict set ::return_spread $name $ranks
    }
    if {![dict exists $::return_spread $name $x]} {
        error "no return pin of $name at x $x"
    }
    return [dict get $::return_spread $name $x]
}

# Sources are named from the top of the column down, and the ORs are placed under each group after the first.
# Under G0 and G3 they keep below the rows that the spine stage takes.
proc chain_returns {merge sources master_name stage_rows} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $merge/* [$inst getName]]} {
            lappend gates $inst
        }
    }

    set count 0
    foreach gate $gates {
        set inputs {}
        set output "NULL"
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [return_source [$iterm getNet]] source driver
                dict set inputs $source $iterm
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {[lsort [dict keys $inputs]] ne [lsort $sources]} {
            error "[$gate getName] merges [dict keys $inputs], expected $sources"
        }

        set upper [[dict get $inputs [lindex $sources 0]] getNet]
        set name [string map {/ _ [ _ ] _} [$gate getName]]
        for {set level 1} {$level < [llength $sources]} {incr level} {
            set source [lindex $sources $level]
            set pin [dict get $inputs $source]
            set lower [$pin getNet]
            set or [odb::dbInst_create $block $master chain_${name}_$level]
            [$or findITerm A] connect $upper
            [$or findITerm B] connect $lower
            if {$level == [llength $sources] - 1} {
                set upper $output
            } else {
                set upper [odb::dbNet_create $block chain_${name}_${level}_net]
            }
            [$or findITerm Y] connect $upper

            set group [$block findInst $source]
            lassign [return_source $lower] - driver
            lassign [$driver getAvgXY] found x y
            set skip [expr {[$group getName] in {u_group0 u_group3} ? $stage_rows : 6}]
            place_in_channel $or $group [spread_return_x $group $x] $skip
            if {[$group getName] ni {u_group0 u_group3}} {
                $or setPlacementStatus FIRM
                lappend ::chain_cells [$or getName]
            }
            incr count
        }
        foreach iterm [$gate getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $gate
    }
    puts "Chained [llength $gates] $merge bits with $count two-input ORs"
}

proc release_chains {} {
    set block [ord::get_db_block]
    foreach name $::chain_cells {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

# CROSSING INTO THE EAST COLUMN
# Each stage register sits in the same row as its twin under G3, 242 um east, and each east return OR sits in the
# same row as the hub's OR that takes its output. Every such net then crosses as one straight wire along the rows
# under the groups, and the router cannot spread 2,600 of them there. Both ends of every crossing are therefore
# moved into one row of their own, spread over the free height of the strip, and repair then buffers each
# crossing along its row. A spine net gets a repeater under the east register, and the west register's branch
# leaves it at the west end of the row. A return keeps its two ORs at the x of G3's and G0's pins.
# The repeaters are not kept from repair, because a dont_touch load stops the placer's repair of the hub's net
# (RSZ-3006). Being FIRM keeps them from its remove_buffers. The crossing nets are kept from repair during global
# placement only, since the placer's buffers on them are free cells and gathered in the top 20 um of the strip.
set ::crossing_cells {}
set ::crossing_nets {}

proc build_crossing {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no $master_name for the crossing repeaters"
    }
    set crossings {}
    foreach net [$block getNets] {
        set west {}
        set east {}
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set register [expr {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}]
            if {[string match u_spine_west/* $name] && $register && [$inst getPlacementStatus] eq "FIRM"} {
                lappend west $iterm
            } elseif {[string match u_spine_east/* $name]} {
                set other [expr {$other || !$register}]
                lappend east $iterm
            }
        }
        if {[llength $west] && [llength $east] && !$other} {
            lassign [[lindex $west 0] getAvgXY] found west_x y
            lassign [[lindex $east 0] getAvgXY] found east_x y
            lappend crossings [list $net $east $west_x $east_x]
        }
    }

    set index 0
    foreach crossing $crossings {
        lassign $crossing net east west_x east_x
        set buffer [odb::dbInst_create $block $master crossing_repeater_$index]
        set branch [odb::dbNet_create $block crossing_net_$index]
        [buffer_input $buffer] connect $net
        [buffer_output $buffer] connect $branch
        foreach iterm $east {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend ::crossing_cells [list $west_x full [$buffer getName] $east_x]
        lappend ::crossing_nets [$net getName]
        incr index
    }
    puts "Built $index crossing repeaters for u_spine_east"
}

# HUB MERGE
# Each of the hub's three-input ORs is held at the x of G0's pin of its bit during global placement, and released
# for legalization. The east bundle then turns west there, not at the hub. The ORs of ports 4-7 and of DMA read
# data keep to the upper half of the crossing rows, since their outputs turn north again to the west edge or the
# movers.
# The DMA read return register goes beside its OR in the same row. Left free, the placer put all 128 of them by
# the movers in the top logic row, and a bit from the east column then climbed the west column inside the cycle
# that ends at the register (run J5, 1,160 um).
proc return_register {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
            [string match u_hub/u_return/dmar_rdata* [$load getName]] &&
            [string match SDFH* [[$load getMaster] getName]]} {
            return [$load getName]
        }
    }
    return ""
}

proc pin_x {inst group} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $group} {
                lassign [$other getAvgXY] found x y
                return [list $x [[$other getMTerm] getName]]
            }
        }
    }
    error "[$inst getName] has no input from [$group getName]"
}

proc anchor_hub_merge {} {
    set block [ord::get_db_block]
    set west_group [$block findInst u_group0]
    set east_group [$block findInst u_group3]
    set count 0
    set registers 0
    foreach inst [$block getInsts] {
        if {![string match u_hub/u_return/* [$inst getName]] || ![string match OR3* [[$inst getMaster] getName]]} continue
        lassign [pin_x $inst $west_group] west_x pin
        set east_or ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [driver_iterm [$iterm getNet]]
            if {$driver ne "NULL" && [string match chain_u_merge_east* [[$driver getInst] getName]]} {
                set east_or [$driver getInst]
                lappend ::crossing_nets [[$iterm getNet] getName]
            }
        }
        if {$east_or eq ""} {
            error "[$inst getName] has no input from the east merge"
        }
        set share upper
        if {[regexp {^rsp_rdata\[(\d+)\]$} $pin -> bit] && ($bit / 64 < 4 || $bit / 64 >= 8)} {
            set share full
        }
        set entry [list $west_x $share [$inst getName] $west_x [$east_or getName] \
            [lindex [pin_x $east_or $east_group] 0]]
        set register [return_register $inst]
        if {$register ne ""} {
            lappend entry $register $west_x
            incr registers
        }
        lappend ::crossing_cells $entry
        incr count
    }
    puts "Took $count hub merge ORs and the east merge's last ORs to the crossing rows, with $registers DMA read\
        return registers"
}

# First free x in a row at or east of left, for a cell of the given width.
proc row_slot {row left width} {
    if {![dict exists $::crossing_rows $row]} {
        dict set ::crossing_rows $row {}
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $::crossing_rows $row] {
            lassign $span low high
            if {$left < $high && $left + $width > $low} {
                set left $high
                set moved 1
            }
        }
    }
    dict lappend ::crossing_rows $row [list $left [expr {$left + $width}]]
    return $left
}

# Crossings go in order of their west end, each to the row that the golden-ratio sequence gives, so that at every
# cut the nets that cross are spread over all rows. The other crossings fill the lower half more, so that both
# halves hold as many.
proc place_crossing {low high} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set first [expr {int(ceil([ord::microns_to_dbu $low] / double($row_height)))}]
    set last [expr {[ord::microns_to_dbu $high] / $row_height - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set upper [llength [lsearch -all -index 1 $::crossing_cells upper]]
    set full [expr {[llength $::crossing_cells] - $upper}]
    set lower_share [expr {min(1.0, [llength $::crossing_cells] / 2.0 / max($full, 1))}]

    set ::crossing_rows [dict create]
    set index 0
    set cells 0
    foreach entry [lsort -integer -index 0 $::crossing_cells] {
        set share [lindex $entry 1]
        set fraction [expr {fmod($index * 0.6180339887, 1.0)}]
        if {$share eq "full" && $fraction < $lower_share} {
            set row [expr {$first + int($fraction / $lower_share * ($middle - $first))}]
        } else {
            if {$share eq "full"} {
                set fraction [expr {($fraction - $lower_share) / (1.0 - $lower_share)}]
            }
            set row [expr {$middle + int($fraction * ($last - $middle + 1))}]
        }
        foreach {name x} [lrange $entry 2 end] {
            set inst [$block findInst $name]
            set width [expr {[[$inst getMaster] getWidth] + $site_width}]
            set left [row_slot $row [expr {($x - $width / 2) / $site_width * $site_width}] $width]
            place_inst -name $name -origin [list [ord::dbu_to_microns $left] \
                [ord::dbu_to_microns [expr {$row * $row_height}]]] -status FIRM
            incr cells
        }
        incr index
    }
    foreach name $::crossing_nets {
        [$block findNet $name] setDoNotTouch 1
    }
    puts "Placed $cells cells of $index crossings in rows $first to $last ($low to $high um), $upper in the upper\
        half; [llength $::crossing_nets] nets kept from repair during global placement"
}

proc release_crossing {} {
    set block [ord::get_db_block]
    foreach entry $::crossing_cells {
        foreach {name x} [lrange $entry 2 end] {
            [$block findInst $name] setPlacementStatus PLACED
        }
    }
    foreach name $::crossing_nets {
        [$block findNet $name] setDoNotTouch 0
    }
}

# DMA READ RETURN CLIMBS
# The 128 DMA read return registers stand in the crossing rows at G0's pins, and their data climbs the west
# column to the write buffer in the top logic row. Over a group only M7 is free, and the return chains already
# take about three of its four to six tracks in each gcell column. Left to repair, the repeaters of these nets
# went wherever the placer put them, and in runs J12 to J14 one of them stood in a column whose M7 the chains
# had filled, so its climb fell to M3 or M5 over a whole group (129 or 130 gcells of overflow). Each bit now gets
# a repeater in the channel under G1, in the channel under G2 and in the strip above G2, all at one x: the
# nearest gcell column to its register whose M7 still has room. The nets between the repeaters are kept from
# repair. The repeaters are only held during global placement, because a dont_touch load stops the placer's
# repair of the register's net (RSZ-3006).
set ::climb_cells {}

# Global route's gcell width at this level, as its guides show.
set ::climb_column_width 570

# Free M7 tracks of every gcell column: neither reserved nor under a supply line, over the middle of the group.
proc m7_free_columns {group} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    set box [$group getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set closed {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] eq $m7 && [$shape yMin] <= $middle && [$shape yMax] >= $middle} {
            lappend closed [list [$shape xMin] [$shape xMax]]
        }
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $m7 &&
                    [$shape yMin] <= $middle && [$shape yMax] >= $middle} {
                    lappend closed [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    set closed [lsort -integer -index 0 $closed]
    set free [dict create]
    set index 0
    foreach track [[$block findTrackGrid $m7] getGridX] {
        if {$track < [$box xMin] || $track > [$box xMax]} continue
        while {$index < [llength $closed] && [lindex $closed $index 1] < $track - $half} {
            incr index
        }
        set blocked 0
        foreach span [lrange $closed $index [expr {$index + 2}]] {
            if {[lindex $span 0] < $track + $half && [lindex $span 1] > $track - $half} {
                set blocked 1
            }
        }
        if {!$blocked} {
            dict incr free [expr {$track / $::climb_column_width}]
        }
    }
    return $free
}

# Cell rows between low and high, each with the spans that held cells already take.
proc climb_rows {low high} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [dict create]
    for {set row [expr {($low + $row_height - 1) / $row_height}]} {($row + 1) * $row_height <= $high} {incr row} {
        dict set rows $row {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set shape [$inst getBBox]
        set row [expr {[$shape yMin] / $row_height}]
        if {[dict exists $rows $row]} {
            dict lappend rows $row [list [$shape xMin] [$shape xMax]]
        }
    }
    return $rows
}

proc climb_slot {rows_name x width} {
    upvar 1 $rows_name rows
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set left [expr {($x - $width / 2) / $site_width * $site_width}]
    dict for {row spans} $rows {
        set clear 1
        foreach span $spans {
            if {$left < [lindex $span 1] + $site_width && $left + $width + $site_width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            dict lappend rows $row [list $left [expr {$left + $width}]]
            return [list $left $row]
        }
    }
    error "no free row for a climb repeater at x $x"
}

proc build_return_climbs {groups master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [lmap name $groups {$block findInst $name}] lower middle upper
    set middle_box [$middle getBBox]

    # Room in each column over the middle group, after the return chains that climb it.
    set room [m7_free_columns $middle]
    foreach inst [$block getInsts] {
        if {![string match chain_u_merge_west* [$inst getName]]} continue
        set shape [$inst getBBox]
        if {[$shape yMin] > [[$lower getBBox] yMax] && [$shape yMax] < [$middle_box yMin]} {
            dict incr room [expr {([$shape xMin] + [$shape xMax]) / 2 / $::climb_column_width}] -1
        }
    }
    # Global route counts about two tracks fewer than are free, so a column with room r takes r - 3 bits and keeps
    # one track for other nets. The bits keep the order of their registers on the slots nearest the registers'
    # middle, so that no two climbs cross.
    set slots {}
    foreach column [lsort -integer [dict keys $room]] {
        for {set taken 3} {$taken < [dict get $room $column]} {incr taken} {
            lappend slots $column
        }
    }

    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_hub/u_return/dmar_rdata* [$inst getName]] &&
            [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [[$inst findITerm QN] getAvgXY] found x y
            lappend registers [list $inst $x]
        }
    }
    set registers [lsort -integer -index 1 $registers]
    if {[llength $slots] < [llength $registers]} {
        error "[llength $registers] DMA read return bits, but M7 has room for [llength $slots] over [$middle getName]"
    }
    set middle_column [expr {[lindex $registers [expr {[llength $registers] / 2}] 1] / $::climb_column_width}]
    set first 0
    while {$first < [llength $slots] && [lindex $slots $first] < $middle_column} {
        incr first
    }
    set first [expr {max(0, min($first - [llength $registers] / 2, [llength $slots] - [llength $registers]))}]

    # Three places a bit: the channels under the middle and upper groups, and the strip above the upper one,
    # clear of the hop repeaters' twelve rows there.
    set band_rows {}
    foreach {group low high} [list $lower 3 9 $middle 3 9 $upper 16 22] {
        set edge [[$group getBBox] yMax]
        lappend band_rows [climb_rows [expr {$edge + $low * $row_height}] [expr {$edge + $high * $row_height}]]
    }

    set count 0
    foreach entry $registers column [lrange $slots $first [expr {$first + [llength $registers] - 1}]] {
        set register [lindex $entry 0]
        set climb_x [expr {$column * $::climb_column_width + $::climb_column_width / 2}]

        set net [[$register findITerm QN] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$register findITerm QN]]
        set bit [regsub -all {[^0-9]} [lindex [split [$register getName] /] end] {}]
        set input $net
        for {set level 0} {$level < 3} {incr level} {
            set buffer [odb::dbInst_create $block $master return_climb_${bit}_$level]
            set output [odb::dbNet_create $block return_climb_${bit}_${level}_net]
            [buffer_input $buffer] connect $input
            [buffer_output $buffer] connect $output
            set rows [lindex $band_rows $level]
            lassign [climb_slot rows $climb_x [$master getWidth]] left row
            lset band_rows $level $rows
            $buffer setLocation $left [expr {$row * $row_height}]
            $buffer setPlacementStatus FIRM
            lappend ::climb_cells [$buffer getName]
            if {$level > 0} {
                $input setDoNotTouch 1
            }
            set input $output
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        incr count
    }

    global_connect
    set low [expr {[lindex $slots $first] * $::climb_column_width / 1000.0}]
    set high [expr {[lindex $slots [expr {$first + $count - 1}]] * $::climb_column_width / 1000.0}]
    puts "Climbed $count DMA read return bits over [llength $groups] groups with [llength $::climb_cells] repeaters,\
        at x $low to $high um, on [llength $slots] free M7 slots over [$middle getName]"
}

proc release_climbs {} {
    foreach name $::climb_cells {
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
}
