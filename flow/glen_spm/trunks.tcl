# SPINE HOPS AND RETURN CHAINS
# The spine is fed through the groups, each bit straight up its column, so the nets between groups are straight
# drops across a channel. Repair would otherwise buffer them as it likes, so they are kept from it, as is each net
# from a spine stage register to G0 or G3, which must carry no hold buffer. The one long hop, from G2 across the
# strip under the notch and the logic row to G6, gets a repeater at its pin's x in the strip. Each column merge
# OR is split into two-input ORs under the groups' pins, so a return bit comes down its column as one wire, and
# the hub's three-input ORs sit under G0's pins, so that one net a bit goes on west to the hub.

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
            place_in_channel $or $group $x $skip
            incr count
        }
        foreach iterm [$gate getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $gate
    }
    puts "Chained [llength $gates] $merge bits with $count two-input ORs"
}

# HUB MERGE
# Each of the hub's three-input ORs is held under G0's pin of its bit during global placement, below the rows of
# the spine stage, and released for legalization. The east bundle then turns west there, not at the hub.
proc anchor_hub_merge {stage_rows} {
    set block [ord::get_db_block]
    set group [$block findInst u_group0]
    set ::hub_merge_gates {}
    foreach inst [$block getInsts] {
        if {![string match u_hub/u_return/* [$inst getName]] || ![string match OR3* [[$inst getMaster] getName]]} continue
        set x ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $group} {
                    lassign [$other getAvgXY] found x y
                }
            }
        }
        if {$x eq ""} {
            error "[$inst getName] has no input from u_group0"
        }
        lassign [channel_slot $group [[$inst getMaster] getWidth] $x $stage_rows] x y
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::hub_merge_gates [$inst getName]
    }
    puts "Held [llength $::hub_merge_gates] hub merge ORs under u_group0's pins"
}

proc release_hub_merge {} {
    foreach name $::hub_merge_gates {
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
}
