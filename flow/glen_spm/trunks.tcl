# SPINE TRUNKS AND RETURN CHAINS
# Repair buffers a spine net from its stage register as a tree with a branch to each group, and the placer puts a
# column merge's three-input OR wherever its pins pull it, so a bit climbed over a group two or three times and
# global route overflowed over every group. Before placement each stage net is therefore cut into a chain: the
# register drives the first group and a buffer in the channel under the next group, which drives that group and
# the next buffer, up the column. Each merge OR is split the same way into two-input ORs under the groups' pins,
# so a return bit comes down its column as one wire too. Each chain cell starts in the channel under its group,
# and the spine chains are kept from repair. Held there as fixed cells, the chains kept global placement from
# converging (overflow stuck at 0.137), while free cells settle in the channels by their own pins.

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
proc build_trunks {stage group_names master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set groups [lmap name $group_names {$block findInst $name}]
    if {"NULL" in $groups || $master eq "NULL"} {
        error "trunks for $stage: missing group or $master_name"
    }

    set chains {}
    foreach iterm [[lindex $groups 0] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[stage_driver $net $stage] eq "NULL"} continue
        set pins {}
        foreach group $groups {
            set pin [$group findITerm [[$iterm getMTerm] getName]]
            if {[$pin getNet] ne $net} {
                error "$stage net [$net getName] does not reach [$group getName]/[[$iterm getMTerm] getName]"
            }
            lappend pins $pin
        }
        lappend chains [list $net $pins]
    }
    if {![llength $chains]} {
        puts "No spine stage $stage to chain"
        return
    }

    set count 0
    set kept {}
    for {set level 1} {$level < [llength $groups]} {incr level} {
        set group [lindex $groups $level]
        set entries {}
        foreach chain $chains {
            lassign [[lindex [lindex $chain 1] $level] getAvgXY] found x y
            lappend entries [list $chain $x]
        }
        set next_chains {}
        foreach entry [lsort -integer -index 1 $entries] {
            lassign $entry chain x
            lassign $chain net pins
            set name [string map {/ _ [ _ ] _} [[lindex $pins $level] getName]]
            set buffer [odb::dbInst_create $block $master trunk_${name}]
            set branch [odb::dbNet_create $block trunk_${name}_net]
            [buffer_input $buffer] connect $net
            [buffer_output $buffer] connect $branch
            foreach pin [lrange $pins $level end] {
                $pin disconnect
                $pin connect $branch
            }
            place_in_channel $buffer $group $x 0
            lappend kept $buffer $net $branch
            lappend next_chains [list $branch $pins]
            incr count
        }
        set chains $next_chains
    }

    # A dont_touch net takes no new connection, so the chain is kept from repair only once it is complete.
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "Chained [llength $chains] $stage nets over [llength $groups] groups with $count buffers"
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
