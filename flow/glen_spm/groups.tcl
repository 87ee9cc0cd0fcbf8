source $::env(GLEN_FLOW)/outline.tcl
set plan [outline_plan $::env(GROUP_LEF)]
set block [ord::get_db_block]

# BANK GROUPS
# All eight share orientation R0, so every group has its pins on its south edge.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spm_group"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $plan groups $name]} {
        error "spm_group instance $name has no place in the floorplan"
    }
    lassign [dict get $plan groups $name] x y
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend found $name
}
if {[llength $found] != [dict size [dict get $plan groups]]} {
    error "expected [dict size [dict get $plan groups]] bank groups, found [llength $found]: $found"
}

# M6 OVER THE GROUPS
# The groups' view leaves out its M6 obstruction (see flow/glen_spm.mk), so M6 is blocked here over each group,
# with a window of 0.32 um round the group's clock pin, which the top reaches from M7. Every group is in R0.
set m6 [[ord::get_db_tech] findLayer M6]
set window [ord::microns_to_dbu 0.32]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_half [expr {[$m6 getWidth] / 2}]
foreach name $found {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin [lindex [[lindex [[[$inst findITerm clk_core] getMTerm] getMPins] 0] getGeometry] 0]
    lassign [$inst getLocation] x y
    set low [expr {$x + [$pin xMin] - $window}]
    set high [expr {$x + [$pin xMax] + $window}]
    set top [expr {$y + [$pin yMax] + $window}]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] $low [$box yMax]
    odb::dbObstruction_create $block $m6 $high [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $m6 $low $top $high [$box yMax]

    # The window spans two of the group's reserved M6 tracks (one in four from its first track, which is the
    # top's first track above the group's origin), and run I routed signal nets along them, so they stay closed.
    set index 0
    foreach center $m6_tracks {
        if {$center < [$box yMin]} {
            continue
        }
        if {$center >= $top} {
            break
        }
        if {$index % 4 == 0} {
            odb::dbObstruction_create $block $m6 $low [expr {$center - $m6_half}] $high [expr {$center + $m6_half}]
        }
        incr index
    }
}
puts "Blocked M6 over [llength $found] bank groups"
