source $::env(GLEN_FLOW)/anchors.tcl

release_dma_lanes
release_spine_stages
release_queue_control
release_bus_registers
release_notch_inputs
release_hops
release_crossing
release_chains
release_climbs

# FLUSH REQUEST
# Every load of the TLB flush request is in the translation unit, but global placement leaves its register by the
# register block's core side in the hub. From there the request crossed about 480 um, the last 200 um on M3 in the
# channel between the columns, into TLB entry gates clocked 175 ps before the register, and missed setup by
# 90.5 ps (run J16). The register and its inverter move to the middle of their loads, and the buffers that the
# timing-driven placement put on the way are taken out, so that the crossing falls on the register's input, which
# has a whole cycle.
set block [ord::get_db_block]
set flush_register ""
foreach inst [$block getInsts] {
    if {[string match {u_regs/u_core/flush_req*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set flush_register $inst
    }
}
set moved [list $flush_register]
set buffers {}
set loads {}
set nets [list [[$flush_register findITerm QN] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend buffers $inst
        } elseif {[string match INV* $master] && [string match u_regs/* [$inst getName]]} {
            lappend moved $inst
        } else {
            lappend loads $inst
            continue
        }
        lappend nets [[$inst findITerm Y] getNet]
    }
}
set sum_x 0
set sum_y 0
foreach inst $loads {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set flush_x [expr {$sum_x / [llength $loads]}]
set flush_y [expr {$sum_y / [llength $loads]}]
foreach inst $moved {
    $inst setLocation $flush_x $flush_y
}

# remove_buffers takes every buffer of the design when its list matches nothing, so the names are escaped and counted.
set buffer_cells [get_cells -quiet [lmap inst $buffers {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$inst getName]]
}]]
if {[llength $buffer_cells] != [llength $buffers]} {
    error "flush request: [llength $buffers] buffers, [llength $buffer_cells] found by name"
}
if {[llength $buffers]} {
    remove_buffers {*}$buffer_cells
}
puts [format "Flush request: register and %d inverters moved to (%.1f, %.1f) um beside %d loads, %d buffers taken out" \
    [expr {[llength $moved] - 1}] [ord::dbu_to_microns $flush_x] [ord::dbu_to_microns $flush_y] [llength $loads] \
    [llength $buffers]]

source $::env(GLEN_FLOW)/chains.tcl
