source /opt/signoff/sdc.tcl

# The group's mean clock arrival at its registers, which its port budgets count from, written beside each view.
# The view's own clock tree paths give only the earliest and latest register, 60 ps apart on the feed-through
# layout, and balancing the spine stages to the earliest broke hold at every G0 and G3 input pin.
proc group_insertion {lib} {
    set path [file rootname $lib].insertion
    if {![file exists $path]} {
        error "no mean insertion delay $path beside $lib"
    }
    set file [open $path]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
        error "no insertion delay in $path"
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

# Late latency of the clock's rising edge at a pin, in ps, at one corner. Arrival properties can't serve,
# because behind a clock gate they can report the falling edge's path.
proc late_latency {pin {corner slow}} {
    set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
    return [expr {[dict get $found [list clk_core $corner rise]] * 1e12}]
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

# Whether a pin hangs on a gate tap, through any delay chain ahead of it.
proc on_gate_tap {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
                set net [[[$other getInst] findITerm A] getNet]
            }
        }
        if {![string match clock_delay_* $driver]} {
            return [regexp {^clock_tap_gate\d+$} $driver]
        }
    }
    return 0
}

# BALANCING UNITS
# A unit is what the trunk feeds and the balancing can delay as one: a register tap or a clone made of it, a
# clock gate on a gate tap, or a group's tap. Each is {name input_pins registers}, and a group's registers are
# its clock pin. A clone gets a delay chain of its own, since it may lie far from its tap.
proc clock_units {} {
    set block [ord::get_db_block]
    set units {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_tap_(u_group\d+)$} $name -> group]} {
            lappend units [list $name [list [$inst findITerm A]] [list $group/clk_core]]
        } elseif {[regexp {^(clone_\d+_)?clock_tap_register\d+$} $name]} {
            lappend units [list $name [list [$inst findITerm A]] [registers_below [[$inst findITerm Y] getNet]]]
        } elseif {[string match ICG* [[$inst getMaster] getName]] && [on_gate_tap [$inst findITerm CLK]]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend units [list $name [list [$inst findITerm CLK]] [registers_below $output]]
            }
        }
    }
    return $units
}

# Late latency of a unit at one corner: the mean over its registers, or a group's clock pin plus the group's own
# insertion.
proc unit_arrival {unit {corner slow}} {
    lassign $unit name inputs pins
    if {[regexp {^clock_tap_u_group} $name]} {
        return [expr {[late_latency [lindex $pins 0] $corner] + [dict get $::group_insertion $corner]}]
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_latency $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers in series ahead of a unit's inputs. insert_buffer crashes on this hierarchical database, so
# they are built directly. They stand in a line west of the unit, in chain order, because each link is a trunk net
# on M6 and M7: stacked on one spot and spread by the legalizer, the 12 links of one register tap crossed one
# another and overflowed M7 (run J10).
proc delay_unit {unit master_name count} {
    lassign $unit name inputs pins
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
    set step [$master getWidth]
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
        $buffer setLocation [expr {max(0, $x - ($count - $i) * $step)}] $y
        $buffer setPlacementStatus PLACED
    }
}

# The gate tap that a clock gate unit hangs on, through any delay chain ahead of the gate, or "" for other units.
proc unit_gate_tap {unit} {
    set input [lindex $unit 1 0]
    if {![string match ICG* [[[$input getInst] getMaster] getName]]} {
        return ""
    }
    set net [$input getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match clock_delay_* [$driver getName]]} {
            return [expr {[regexp {^clock_tap_gate\d+$} [$driver getName]] ? [$driver getName] : ""}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc measure_units {} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach unit [clock_units] {
        lappend arrivals [list $unit [unit_arrival $unit slow] [unit_arrival $unit fast]]
    }
    return $arrivals
}

# Register-weighted arrival below which the given share of the top's registers lies.
proc arrival_quantile {arrivals index share} {
    set ranked [lsort -real -index $index [lmap entry $arrivals {
        list [llength [lindex $entry 0 2]] [lindex $entry 1] [lindex $entry 2]
    }]]
    set total [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 0}]]
    set count 0
    foreach entry $ranked {
        incr count [lindex $entry 0]
        if {$count >= $share * $total} {
            return [lindex $entry $index]
        }
    }
    return [lindex $ranked end $index]
}

# The unit's own delay buffers, nearest its inputs first.
proc own_delays {unit} {
    lassign $unit name inputs pins
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set chain {}
    set net [[lindex $inputs 0] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp "^clock_delay_${base}_\\d+\$" [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Takes out the unit's own delay buffers nearest its inputs.
proc remove_delays {unit count} {
    set block [ord::get_db_block]
    foreach buffer [lrange [own_delays $unit] 0 [expr {$count - 1}]] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# TAP BALANCING
# The target is fixed once, from the natural latencies, at the arrival that nine tenths of the top's registers
# reach at each corner, or the latest group's registers if later, so the few latest clock gates set neither the
# insertion nor the padding of the rest.
# Delay buffers scale more between corners than the trunk, so each unit takes the count that splits its error
# evenly between the slow and the fast corner. Two more rounds correct with the steps measured before. They take
# out a unit's own buffers where it overshoots: in run J15, which took nothing back, units stood up to 27 ps past
# the target and the hub's slot registers spread from 21 ps before the mean to 27 ps after it.
# The buffers that every gate of a gate tap needs go once ahead of the tap. Each chain link is a trunk net on M6
# and M7, and one chain a gate put about 160 of them round the ownership table's gates (run J9).
proc balance_taps {tolerance} {
    set buffer BUFx2_ASAP7_75t_L
    set arrivals [measure_units]
    set target [dict create slow [arrival_quantile $arrivals 1 0.9] fast [arrival_quantile $arrivals 2 0.9]]

    # A group's registers can't be clocked earlier than its tap and its own tree allow, so the target is at least
    # the latest of them. Left at the top's own quantile, the spine stages were clocked 60 ps before the groups'
    # mean register arrival, and hold repair added 18,064 buffers at the group inputs.
    foreach entry $arrivals {
        lassign $entry unit slow fast
        if {[regexp {^clock_tap_u_group} [lindex $unit 0]]} {
            dict set target slow [expr {max([dict get $target slow], $slow)}]
            dict set target fast [expr {max([dict get $target fast], $fast)}]
        }
    }

    set default_steps [dict create slow 20.0 fast 9.7]
    set added {}
    for {set round 1} {$round <= 3} {incr round} {
        set total 0
        set removed 0
        set counts [dict create]
        foreach entry $arrivals {
            lassign $entry unit slow fast
            set name [lindex $unit 0]
            set steps $default_steps
            if {[dict exists $added $name]} {
                lassign [dict get $added $name] count before_slow before_fast
                set steps [dict create slow [expr {min(30.0, max(15.0, ($slow - $before_slow) / $count))}] \
                    fast [expr {min(15.0, max(7.0, ($fast - $before_fast) / $count))}]]
            }
            set gap_slow [expr {[dict get $target slow] - $slow}]
            set gap_fast [expr {[dict get $target fast] - $fast}]
            set best 0
            set best_error [expr {max(abs($gap_slow), abs($gap_fast))}]
            set first [expr {$round == 1 ? 1 : -[llength [own_delays $unit]]}]
            for {set count $first} {$count <= 30} {incr count} {
                if {!$count} continue
                set error [expr {max(abs($gap_slow - $count * [dict get $steps slow]), \
                    abs($gap_fast - $count * [dict get $steps fast]))}]
                if {$error < $best_error} {
                    set best $count
                    set best_error $error
                }
            }
            if {$best_error > max(abs($gap_slow), abs($gap_fast)) - $tolerance} {
                set best 0
            }
            dict set counts $name [list $unit $best]
            if {$best} {
                dict set added $name [list $best $slow $fast]
            }
        }

        # SHARED DELAY
        set tap_counts [dict create]
        dict for {name entry} $counts {
            set tap [unit_gate_tap [lindex $entry 0]]
            if {$tap ne ""} {
                dict lappend tap_counts $tap [lindex $entry 1]
            }
        }
        set shared [dict create]
        dict for {tap needs} $tap_counts {
            set common [tcl::mathfunc::min {*}$needs]
            if {$common > 0} {
                set tap_input [[[ord::get_db_block] findInst $tap] findITerm A]
                delay_unit [list $tap [list $tap_input] {}] $buffer $common
                dict set shared $tap $common
                incr total $common
            }
        }
        dict for {name entry} $counts {
            lassign $entry unit best
            set tap [unit_gate_tap $unit]
            if {[dict exists $shared $tap]} {
                set best [expr {$best - [dict get $shared $tap]}]
            }
            if {$best > 0} {
                delay_unit $unit $buffer $best
                incr total $best
            } elseif {$best < 0} {
                remove_delays $unit [expr {-$best}]
                incr removed [expr {-$best}]
            }
        }
        set times [lmap entry $arrivals {lindex $entry 1}]
        puts [format "Clock balance round %d: %d units from %.1f to %.1f ps at SS, target %.1f ps (%.1f at FF), %d delay buffers added, %d taken out" \
            $round [llength $arrivals] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [dict get $target slow] [dict get $target fast] $total $removed]
        if {!$total && !$removed || $round == 3} {
            break
        }
        set arrivals [measure_units]
    }
}

# LOCKUP LATCHES
# A lockup latch opens on the falling edge, which the balancing above never measures. Through the long M6 legs and
# a delay chain the fall comes later than the rise: in run J15 the latch after the AHB request synchronizer was
# clocked 62 ps after its own tap's registers and set the skew through the hierarchy (737.1 ps at global route
# against a mean of 641.9 ps). Each latch moves to the clock net nearby whose falling edge is closest to the mean
# of the registers at both corners.
proc balance_lockup_latches {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 30.0]
    lassign [::clock_arrival::measure clk_core] name pins means
    foreach latch [$block getInsts] {
        if {![string match DLL* [[$latch getMaster] getName]]} continue
        set clock [$latch findITerm CLK]
        if {[$clock getNet] eq "NULL" || [$clock getNet] eq [[$block findBTerm hclk] getNet]} continue
        lassign [$latch getLocation] x y
        set best ""
        foreach driver [$block getInsts] {
            set driver_name [$driver getName]
            if {![regexp {^(clock_|clkbuf_)[^/]*$} $driver_name] || ![string match BUF* [[$driver getMaster] getName]]} continue
            lassign [$driver getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
            set arrival [::clock_arrival::at_vertex [lindex [[get_pins $driver_name/Y] vertices] 0] fall 1]
            if {![dict exists $arrival clk_core]} continue
            set error 0.0
            dict for {corner time} [dict get $arrival clk_core] {
                set error [expr {max($error, abs($time - [dict get $means $corner]))}]
            }
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error [[$driver findITerm Y] getNet]]
            }
        }
        if {$best eq ""} continue
        set before [[$clock getNet] getName]
        $clock disconnect
        $clock connect [lindex $best 1]
        puts [format "Lockup latch %s: clock from %s to %s, falling edge %.1f ps from the mean" [$latch getName] \
            $before [[lindex $best 1] getName] [expr {[lindex $best 0] * 1e12}]]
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
