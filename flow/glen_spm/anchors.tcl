source $::env(GLEN_FLOW)/outline.tcl

# DMA ISSUE LANES
# The issue registers and their skids are the replica's 17th requester, but the placer pulls them towards the
# movers in the top logic row, which stretches the hold loop far past one cycle. They are held in the south strip
# beside the replica during global placement only, and released for legalization and repair.
# The read unit's lane registers (dmaw_valid, dmaw_beat, dmaw_data, dmaw_tag) drive the write lane's slot gates,
# so they are held in the same block, next to the write lane. Left free, they followed the AXI read buffer to the
# notch, and dmaw_valid missed by 233.1 ps into the slot gates (run J13).
proc dma_lane_flops {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(u_hub/u_dma_(read|write)/|u_xlat/u_read/dmaw_(valid|beat|data|tag))} [$inst getName]] &&
            [string match SDFH* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc anchor_dma_lanes {x_low x_high y_low y_high} {
    set flops [dma_lane_flops]
    set column_step 3.24
    set row_step 1.08
    set columns [expr {int(($x_high - $x_low) / $column_step)}]
    set rows [expr {int(($y_high - $y_low) / $row_step)}]
    if {[llength $flops] > $columns * $rows} {
        error "[llength $flops] DMA lane flops do not fit $columns x $rows anchor sites"
    }
    set index 0
    foreach inst $flops {
        set x [expr {$x_low + ($index / $rows) * $column_step}]
        set y [expr {$y_low + ($index % $rows) * $row_step}]
        place_inst -name [$inst getName] -origin [list $x $y] -status FIRM
        incr index
    }
    puts "Anchored [llength $flops] DMA lane flops in ($x_low $y_low) ($x_high $y_high)"
}

# The read unit's lane registers load on beat_take, and synthesis folds that enable into each data bit's mux
# gate: the gate that drives the register's D through an AND-OR takes both the buffered data, whose registers
# stand north by the AXI read pins, and beat_take, which comes from the write lane's in_ready in the south strip.
# Left free, the gate follows its three northern inputs, and in_ready's path runs north to it and back (about
# 900 um of wire in one cycle, -78.3 ps at SS in run J20). The gate that drives D, and each gate of a single load
# that feeds it, are held on their register during global placement, so the enable stays in the south strip and
# only the data crosses, once.
proc dma_lane_gates {} {
    set gates {}
    foreach flop [dma_lane_flops] {
        if {![string match u_xlat/u_read/dmaw_* [$flop getName]]} continue
        set driver [single_load_driver [$flop findITerm D]]
        if {$driver eq "NULL"} continue
        lappend gates [list $driver $flop]
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set source [single_load_driver $iterm]
            if {$source ne "NULL"} {
                lappend gates [list $source $flop]
            }
        }
    }
    return $gates
}

# The combinational cell, named under the pattern (the read unit by default), that drives this input pin and
# nothing else, or NULL.
proc single_load_driver {iterm {pattern u_xlat/u_read/*}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads 0
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        } elseif {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$loads != 1 || $driver eq "NULL" || ![string match $pattern [$driver getName]] ||
        [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
        return NULL
    }
    return $driver
}

# ENABLES OF THE TRANSLATION UNIT'S LANE REGISTERS
# The lane registers of the read unit (dmaw_*) and of the write unit (dmar_*) load on one enable each (beat_take,
# read_issue), and synthesis gives that enable one gate, which also drives the unit's own tracking registers by
# the AXI buffers to the north. The lane registers stand in the south strip, so the gate sits between both and
# a path through it runs to the north and back: in run J22's placement, core_ready ran south to the write lane,
# north to read_issue's gate and south again to dmar_valid (-42.6 ps with ideal clocks). Each such gate gets a
# clone before global placement that drives only the lane side, and the original keeps the rest. A gate is
# cloned when it is combinational, drives at least two lane gates (the gates that drive a lane register's D,
# and the single-load gates behind them) and at least one other load.
proc lane_registers {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_xlat/u_(read/dmaw|write/dmar)_} [$inst getName]] &&
            [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc lane_side_gates {} {
    set gates [dict create]
    foreach flop [lane_registers] {
        set driver [single_load_driver [$flop findITerm D] u_xlat/*]
        if {$driver eq "NULL"} continue
        dict set gates $driver 1
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set source [single_load_driver $iterm u_xlat/*]
            if {$source ne "NULL"} {
                dict set gates $source 1
            }
        }
    }
    return [dict keys $gates]
}

# Synthesis splits a net of many loads into trees of BUFx2, so a lane gate's input is followed up through
# buffers to the gate that makes it (its root), and the clone of the root drives the lane gates directly; the
# repair after placement buffers the clone's net again. Buffers of the tree that are left without loads go.
proc is_tree_buffer {inst} {
    expr {[regexp {^BUFx} [[$inst getMaster] getName]] && [string match u_xlat/* [$inst getName]]}
}

proc tree_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_tree_buffer $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# The input pins at the leaves of the buffer tree under a net.
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend leaves {*}[tree_leaves $below]
            }
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc clone_lane_enables {} {
    set block [ord::get_db_block]
    set lane_set [dict create]
    foreach gate [lane_side_gates] {
        dict set lane_set $gate 1
    }
    # Every root that feeds a lane gate, with the lane gates' pins under it.
    set roots [dict create]
    dict for {gate -} $lane_set {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set root [tree_root [$iterm getNet]]
            if {$root ne "NULL"} {
                dict lappend roots $root $iterm
            }
        }
    }
    set clones 0
    set removed 0
    dict for {driver lane_pins} $roots {
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[llength $lane_pins] < 2 || ![string match u_xlat/* [$gate getName]] ||
            [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
        set others [expr {[llength [tree_leaves [$driver getNet]]] - [llength $lane_pins]}]
        if {$others < 1} continue
        set name "[$gate getName]_lane"
        set clone [odb::dbInst_create $block $master $name]
        set clone_net [odb::dbNet_create $block $name]
        foreach iterm [$gate getITerms] {
            set pin [$clone findITerm [[$iterm getMTerm] getName]]
            if {$iterm eq $driver} {
                $pin connect $clone_net
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                $pin connect [$iterm getNet]
            }
        }
        set buffers {}
        foreach iterm $lane_pins {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $clone_net
            lappend buffers [$old getName]
        }
        # Tree buffers left without loads go, from the leaves up.
        while {[llength $buffers]} {
            set net [$block findNet [lindex $buffers 0]]
            set buffers [lrange $buffers 1 end]
            if {$net eq "NULL"} continue
            set loads 0
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            if {$loads || $source eq "NULL" || ![is_tree_buffer $source]} continue
            set above [[$source findITerm A] getNet]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
            incr removed
            if {$above ne "NULL"} {
                lappend buffers [$above getName]
            }
        }
        puts "Cloned [$gate getName] ([$master getName]) for [llength $lane_pins] lane gates, $others other loads kept"
        incr clones
    }
    puts "Cloned $clones lane enable gates, removed $removed tree buffers left without loads"
}

# Synthesis folds beat_take into each dmaw_data bit's data mux as one OA211, (A1 | A2) & B & C, with the mux in
# A1, A2 and C and the enable in B. Held on its register, that gate pulls both entries of the AXI read buffer
# south, two wires a bit, and run J23's global route overflowed on 568 gcells in the channel they take. Each
# such gate whose AND input comes from a cloned lane enable is split into an OA21 of the mux inputs, left free
# to stand by the buffer, and an AND2 with the enable, which takes the gate's place in the lane: one wire a bit
# crosses, and the enable stays in the south strip.
proc split_lane_muxes {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set splits 0
    foreach gate [lane_side_gates] {
        set master [[$gate getMaster] getName]
        if {![regexp {^OA211x2_ASAP7_75t_(L|SL)$} $master - flavour]} continue
        set enable ""
        foreach pin {B C} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL" && [string match *_lane [$net getName]]} {
                set enable $pin
            }
        }
        if {$enable eq ""} continue
        set keep [expr {$enable eq "B" ? "C" : "B"}]
        set name [$gate getName]
        set mux [odb::dbInst_create $block [$db findMaster OA21x2_ASAP7_75t_$flavour] "${name}_mux"]
        set and [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$flavour] "${name}_enable"]
        set mux_net [odb::dbNet_create $block "${name}_mux"]
        [$mux findITerm A1] connect [[$gate findITerm A1] getNet]
        [$mux findITerm A2] connect [[$gate findITerm A2] getNet]
        [$mux findITerm B] connect [[$gate findITerm $keep] getNet]
        [$mux findITerm Y] connect $mux_net
        [$and findITerm A] connect $mux_net
        [$and findITerm B] connect [[$gate findITerm $enable] getNet]
        [$and findITerm Y] connect [[$gate findITerm Y] getNet]
        odb::dbInst_destroy $gate
        incr splits
    }
    puts "Split $splits lane data muxes into a free OA21 and an AND2 with the enable"
}

proc anchor_dma_lane_gates {} {
    set count 0
    foreach pair [dma_lane_gates] {
        lassign $pair gate flop
        lassign [$flop getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        incr count
    }
    puts "Anchored $count read unit lane gates on their registers"
}

proc release_dma_lanes {} {
    foreach inst [dma_lane_flops] {
        $inst setPlacementStatus PLACED
    }
    foreach pair [dma_lane_gates] {
        [lindex $pair 0] setPlacementStatus PLACED
    }
}

# SPINE STAGES
# Every spine register is held in the south strip straight under the pin of the group it feeds (G0 for the west
# copy, G3 for the east), so that its net climbs on to the other groups of the column as one straight trunk.
# The registers fill the strip's rows from the group's edge down, each at its pin's x or as near as it fits.
proc spine_flops {stage} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $stage/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The group pin that a register drives, through at most two buffers or inverters, as its x in dbu.
proc driven_pin_x {inst group} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {$load eq $group} {
                    lassign [$iterm getAvgXY] found x y
                    return $x
                }
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc anchor_spine_stage {stage group_name} {
    set block [ord::get_db_block]
    set group [$block findInst $group_name]
    set flops [spine_flops $stage]
    if {$group eq "NULL" || ![llength $flops]} {
        puts "No spine stage $stage to anchor"
        return
    }
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set top [expr {[[$group getBBox] yMin] - 2 * $row_height}]
    set bottom [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
    set rows [expr {($top - $bottom) / $row_height}]

    set placed {}
    foreach inst $flops {
        set x [driven_pin_x $inst $group]
        if {$x ne ""} {
            lappend placed [list $inst $x]
        }
    }
    set ends [lrepeat $rows 0]
    foreach entry [lsort -integer -index 1 $placed] {
        lassign $entry inst x
        set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
        set x [expr {$x - $width / 2}]
        set row -1
        for {set r 0} {$r < $rows} {incr r} {
            if {[lindex $ends $r] <= $x} {
                set row $r
                break
            }
        }
        if {$row < 0} {
            set row [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
            set x [lindex $ends $row]
        }
        lset ends $row [expr {$x + $width}]
        set x [expr {$x / $site_width * $site_width}]
        place_inst -name [$inst getName] -origin [list [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns [expr {$top - ($row + 1) * $row_height}]]] -status FIRM
    }
    puts "Anchored [llength $placed] of [llength $flops] $stage registers under $group_name's pins"
}

proc release_spine_stages {} {
    foreach stage {u_spine_west u_spine_east} {
        foreach inst [spine_flops $stage] {
            $inst setPlacementStatus PLACED
        }
    }
}

# PORT QUEUE CONTROL
# Each port's slot valid flags, pointers, ready, denial bit and the owned and bank fields of its slots are in the
# replica loop, so they are held in a block beside the DMA issue lanes, where the replica settles, while the
# slot data stays by the pins.
proc queue_control_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^u_hub/g_port\\?\[\d+\\?\]\.u_port/(slot_valid|head_pointer|write_pointer|acc_req_ready|denied|g_slot\\?\[\d\\?\]\.(owned_q|bank_q))} $name] &&
            [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc anchor_queue_control {x_low x_high y_low y_high} {
    set flops [queue_control_flops]
    if {![llength $flops]} {
        puts "No port queue control registers to anchor"
        return
    }
    set column_step 3.24
    set row_step 1.08
    set rows [expr {int(($y_high - $y_low) / $row_step)}]
    set columns [expr {int(($x_high - $x_low) / $column_step)}]
    if {[llength $flops] > $columns * $rows} {
        error "[llength $flops] queue control registers do not fit $columns x $rows anchor sites"
    }
    set block [ord::get_db_block]
    set index 0
    foreach name [lsort -dictionary [lmap inst $flops {$inst getName}]] {
        set inst [$block findInst $name]
        set x [expr {$x_high - $column_step - ($index / $rows) * $column_step}]
        set y [expr {$y_low + ($index % $rows) * $row_step}]
        place_inst -name [$inst getName] -origin [list $x $y] -status FIRM
        incr index
    }
    puts "Anchored [llength $flops] port queue control registers in ($x_low $y_low) ($x_high $y_high)"
}

proc release_queue_control {} {
    foreach inst [queue_control_flops] {
        $inst setPlacementStatus PLACED
    }
}

# BUS REGISTERS
# The AHB slave's registers are the whole hclk domain. Left free, the placer pulls the hold registers south to the
# owner table, and hclk's own tree then spans the die (a leaf wire of 200 ps on the first tree). They are held by
# their pins on the north edge during global placement, and released for legalization and repair.
proc bus_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $registers] {$block findInst $name}]
}

proc anchor_bus_registers {x_low x_high y_low y_high} {
    set flops [bus_registers]
    set column_step 3.24
    set row_step 1.08
    set columns [expr {int(($x_high - $x_low) / $column_step)}]
    set rows [expr {int(($y_high - $y_low) / $row_step)}]
    if {[llength $flops] > $columns * $rows} {
        error "[llength $flops] bus registers do not fit $columns x $rows anchor sites"
    }
    set index 0
    foreach inst $flops {
        set x [expr {$x_low + ($index % $columns) * $column_step}]
        set y [expr {$y_high - $row_step - ($index / $columns) * $row_step}]
        place_inst -name [$inst getName] -origin [list $x $y] -status FIRM
        incr index
    }
    puts "Anchored [llength $flops] bus registers in ($x_low $y_low) ($x_high $y_high)"
}

proc release_bus_registers {} {
    foreach inst [bus_registers] {
        $inst setPlacementStatus PLACED
    }
}

# NOTCH INPUT REGISTERS
# A register fed from an AXI4, MMU or descriptor pin is held in its pin's row at the notch's west edge during global
# placement, and released for legalization. Left free, the descriptor queue's entries sat by the movers, and
# desc_data missed its input budget by 48.6 ps in run I. A register whose load enable puts one gate between it and
# the pin counts too: the AXI read buffer's entries (an AO21 each) were left free, went to the south strip beside
# the DMA write lane, and axi_rdata then missed by 191.0 ps (run J11). A register that an earlier anchor holds
# keeps its place.
proc register_data_pin {iterm} {
    set inst [$iterm getInst]
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}]
}

proc notch_input_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp {^(axi|mmu|desc)_} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[register_data_pin $iterm]} {
                dict set registers [[$iterm getInst] getName] $pin_y
                continue
            }
            set gate [$iterm getInst]
            if {[[$gate getMaster] isSequential]} continue
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set loads {}
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
                if {[llength $loads] == 1 && [register_data_pin [lindex $loads 0]]} {
                    set name [[[lindex $loads 0] getInst] getName]
                    if {![dict exists $registers $name]} {
                        dict set registers $name $pin_y
                    }
                }
            }
        }
    }
    return [lmap {name pin_y} $registers {list $name $pin_y}]
}

proc anchor_notch_inputs {notch_x} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set right [expr {[ord::microns_to_dbu $notch_x] - 4 * $site_width}]
    set ends [dict create]
    set ::notch_registers {}
    foreach entry [lsort -integer -index 1 [notch_input_registers]] {
        lassign $entry name pin_y
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set row [expr {$pin_y / $row_height}]
        set end [expr {[dict exists $ends $row] ? [dict get $ends $row] : $right}]
        set x [expr {($end - [[$inst getMaster] getWidth] - 2 * $site_width) / $site_width * $site_width}]
        dict set ends $row $x
        place_inst -name $name -origin [list [ord::dbu_to_microns [expr {$x + $site_width}]] \
            [ord::dbu_to_microns [expr {$row * $row_height}]]] -status FIRM
        lappend ::notch_registers $name
    }
    puts "Anchored [llength $::notch_registers] notch input registers in their pins' rows"
}

proc release_notch_inputs {} {
    foreach name $::notch_registers {
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
}
