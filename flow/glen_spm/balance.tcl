source /opt/signoff/sdc.tcl

# Clock latency of the group's own registers, from its view of one corner.
proc group_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "no clock tree path on clk_core in $lib"
    }
    return $value
}

# Register clock pins below a tap, through the leaf tree and its clock gates.
proc registers_below {net} {
    set pins {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DLL)} $master]} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# Late latency of the clock's rising edge at a pin, in ps, at the slow corner. Arrival properties can't serve,
# because behind a clock gate they can report the falling edge's path.
proc late_latency {pin} {
    set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
    return [expr {[dict get $found [list clk_core slow rise]] * 1e12}]
}

proc clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend groups $inst
        }
    }
    return $groups
}

# BALANCING UNITS
# A unit is what the trunk feeds and the balancing can delay as one: a register or clock gate tap with any
# clones made of it, or a group's tap. Each is {name input_pins registers}, and a group's registers are its
# clock pin.
proc clock_units {} {
    set block [ord::get_db_block]
    set units {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clock_tap_(u_group\d+)$} $name -> group]} {
            lappend units [list $name [list [$inst findITerm A]] [list $group/clk_core]]
        } elseif {[regexp {^clock_tap_(register|gate)\d+$} $name]} {
            set inputs {}
            set pins {}
            foreach load [[[$inst findITerm A] getNet] getITerms] {
                set other [$load getInst]
                if {[$other getName] eq $name || [string match clone_*_$name [$other getName]]} {
                    lappend inputs $load
                    lappend pins {*}[registers_below [[$other findITerm Y] getNet]]
                }
            }
            lappend units [list $name $inputs $pins]
        }
    }
    return $units
}

# Late latency of a unit: the mean over its registers, or a group's clock pin plus the group's own insertion.
proc unit_arrival {unit} {
    lassign $unit name inputs pins
    if {[regexp {^clock_tap_u_group} $name]} {
        return [expr {[late_latency [lindex $pins 0]] + $::group_slow_insertion}]
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_latency $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers in series ahead of a unit's inputs. insert_buffer crashes on this hierarchical database, so
# they are built directly.
proc delay_unit {unit master_name count} {
    lassign $unit name inputs pins
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    for {set i 0} {$i < $count} {incr i} {
        set net [[lindex $inputs 0] getNet]
        set index 0
        while {[$block findInst "clock_delay_${base}_$index"] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master "clock_delay_${base}_$index"]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block "clock_delay_${base}_$index"]
        $output setSigType CLOCK
        foreach input $inputs {
            $input disconnect
            $input connect $output
        }
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# TAP BALANCING
# Units that arrive early get delay buffers at their inputs, up to the latest unit. The first buffer ahead of a
# tap and the ones before it cost differently, so the first round counts them apart, and later rounds use what
# each unit's buffers were measured to give. A delay that overshoots can't be taken back, so every round aims a
# little short. The buffers are legalized before each measure, because stacked on one spot they read too fast.
# A unit within the tolerance is left alone.
proc balance_taps {rounds tolerance} {
    set buffer BUFx2_ASAP7_75t_L
    set first 60.0
    set step 50.0
    set history {}
    for {set round 1} {$round <= $rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrivals {}
        foreach unit [clock_units] {
            lappend arrivals [list $unit [unit_arrival $unit]]
        }
        set times [lmap entry $arrivals {lindex $entry 1}]
        set target [tcl::mathfunc::max {*}$times]
        set added 0
        foreach entry $arrivals {
            lassign $entry unit arrival
            set name [lindex $unit 0]
            set gap [expr {$target - $arrival}]
            if {$gap < $tolerance} continue
            if {[dict exists $history $name]} {
                lassign [dict get $history $name] count earlier
                set unit_step [expr {min(60.0, max(15.0, ($arrival - $earlier) / $count))}]
                set count [expr {int(floor(($gap - $tolerance / 2) / $unit_step))}]
            } else {
                set count [expr {$gap < $first ? 0 : 1 + int(floor(($gap - $first) / $step))}]
            }
            if {$count < 1} continue
            delay_unit $unit $buffer $count
            dict set history $name [list $count $arrival]
            incr added $count
        }
        puts [format "Clock balance round %d: %d units from %.1f to %.1f ps, %d delay buffers" \
            $round [llength $arrivals] [tcl::mathfunc::min {*}$times] $target $added]
        if {!$added} {
            break
        }
    }
}

# CLOCK REPORT
# Insertion and skew of clk_core at each corner, over the top's registers and the groups' registers (clock pin
# plus the group's own insertion), with the spread of the taps.
proc report_clock {stage} {
    set path $::env(REPORTS_DIR)/${stage}_clock.rpt
    set file [open $path w]
    lassign [::clock_arrival::measure clk_core] name pins means
    set corners [dict keys $means]
    foreach corner $corners {
        set times {}
        set named {}
        dict for {pin values} $pins {
            if {[dict exists $values $corner]} {
                lappend times [expr {[dict get $values $corner] * 1e12}]
                lappend named [list [sta::get_full_name $pin] [lindex $times end]]
            }
        }
        set named [lsort -real -index 1 $named]
        set insertion [dict get $::group_insertion $corner]
        set group_times {}
        foreach group [clock_groups] {
            set pin [get_pins [$group getName]/clk_core]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            lappend group_times [expr {[dict get $arrival clk_core $corner] * 1e12 + $insertion}]
        }
        set all [concat $times $group_times]
        puts $file [format "%s top registers %d: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [expr {[dict get $means $corner] * 1e12}] \
            [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        puts $file [format "%s earliest %s %.1f ps, latest %s %.1f ps" $corner {*}[lindex $named 0] {*}[lindex $named end]]
        puts $file [format "%s group registers (pin + %.1f ps): min %.1f max %.1f ps" $corner $insertion \
            [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times]]
        puts $file [format "%s skew through the hierarchy %.1f ps" $corner \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    sta::worst_slack_cmd max
    foreach unit [clock_units] {
        puts $file [format "  %-56s %5d registers, late latency %.1f ps" [lindex $unit 0] [llength [lindex $unit 2]] \
            [unit_arrival $unit]]
    }
    close $file
    puts "Wrote $path"
}
