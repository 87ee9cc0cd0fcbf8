source $::env(GLEN_COMMON)/reports.tcl
source $::env(GLEN_FLOW)/loops.tcl
source $::env(GLEN_FLOW)/balance.tcl

# GROUP INSERTION
# The group pins must lead the top's registers by the group's own tree, read from its views.
set ::group_slow_insertion [group_insertion $::env(GROUP_LIB_SLOW)]
set ::group_insertion [dict create slow $::group_slow_insertion fast [group_insertion $::env(GROUP_LIB_FAST)]]

# CLOCK CELLS OFF THE M6 SUPPLY LINES
# Non-leaf clock nets route on M6 and M7 only, and an M6 supply line takes most of the M6 tracks of the gcell row
# under it, so a clock cell whose pins lie in that row leaves its horizontal leg nothing to run on. On run J7b
# about 380 clock cells stood within 0.3 um of a line, and their rows held most of the M6 overflow. Each line,
# widened by 0.3 um, becomes a placement blockage while every other cell is held, the clock cells are legalized,
# and the blockages go again. Moving the cells alone does not work, since the legalizer puts them back.
proc is_clock_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [$master getName]]
}

proc clock_cells_off_supply_lines {} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 0.3]
    set blockages {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [ord::microns_to_dbu 5.0]} {
                    continue
                }
                lappend blockages [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $margin}] \
                    [$box xMax] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    set held {}
    set clock_cells 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[is_clock_cell $inst]} {
            incr clock_cells
            continue
        }
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    puts "Clock cells: $clock_cells legalized clear of [llength $blockages] M6 supply lines"
}

# TAP BALANCING
set_propagated_clock [all_clocks]
balance_taps 10.0
detailed_placement
clock_cells_off_supply_lines
estimate_parasitics -placement
balance_lockup_latches

# FLUSH REQUEST CLOCK
# The TLB flush request register stays in the hub by the AHB decode that feeds it, and its path to the TLB entry
# gates crosses 480 um into gates clocked about 105 ps before their own registers: -90.5 ps in run J16. Its input
# has about 95 ps to spare, so it is clocked from the first net below its tap, two leaf levels earlier. That is
# 96 ps earlier at SS, ahead of every other top register, and it takes the skew through the hierarchy after the
# tree from 54.3 to 98.2 ps (run J17).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_regs/u_core/flush_req*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set flush_clock [$inst findITerm CLK]
    }
}
set clock_net [$flush_clock getNet]
for {set level 0} {$level < 8} {incr level} {
    set driver [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set upper_net [[$driver findITerm A] getNet]
    set upper_driver [lindex [lmap iterm [$upper_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {[string match clock_tap_* [$upper_driver getName]]} break
    set clock_net $upper_net
}
set before [[$flush_clock getNet] getName]
$flush_clock disconnect
$flush_clock connect $clock_net
puts "Flush request: clock from $before to [$clock_net getName]"

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which is known only once the tree exists, and the
# SDC is read once only after the balancing, since OpenSTA can't replace a port delay that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(GLEN_FLOW_SDC)
estimate_parasitics -placement
report_clock 4_cts_tree
report_stage 4_cts_tree 10

# TIMING REPAIR
# Setup repair stops after 1,000 moves, as at placement, because the replica loop keeps it busy without gain.
repair_timing_helper -setup -max_iterations 1000

# INPUT BRANCHES FOR HOLD
# Hold repair delays an input's registers, but where their D pins share the input buffer's net with logic, the
# buffers go ahead of the split and delay the logic too. In run J15 desc_data[73] reached the descriptor queue's
# entries through seven hold buffers (242 ps at SS), and its check logic into stored[115] missed setup by
# 112.6 ps. The logic of such an input gets a buffer of its own from the pin, so that hold delay for the
# registers stays on their branch.
set block [ord::get_db_block]
set branches 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(acc|axi|mmu|desc)_} [$bterm getName]]} continue
    set pin_net [$bterm getNet]
    if {$pin_net eq "NULL"} continue
    set loads [lmap iterm [$pin_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set input_buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$input_buffer getMaster] getName]]} continue
    set logic {}
    set registers 0
    foreach iterm [[[$input_buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            incr registers
        } else {
            lappend logic $iterm
        }
    }
    if {!$registers || ![llength $logic]} continue
    set name "[$input_buffer getName]_logic"
    set branch [odb::dbInst_create $block [$input_buffer getMaster] $name]
    [$branch findITerm A] connect $pin_net
    set branch_net [odb::dbNet_create $block $name]
    [$branch findITerm Y] connect $branch_net
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $branch_net
    }
    $branch setLocation {*}[$input_buffer getLocation]
    $branch setPlacementStatus PLACED
    incr branches
}
puts "Input branches: $branches inputs drive their logic through a buffer of their own"
detailed_placement
estimate_parasitics -placement

repair_timing_helper -hold
detailed_placement
clock_cells_off_supply_lines
check_placement -verbose
estimate_parasitics -placement

report_clock 4_cts
report_stage 4_cts 20
report_budgets 4_cts
