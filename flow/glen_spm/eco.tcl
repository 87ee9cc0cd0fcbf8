source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_base.odb 6_final_base.sdc
source $::env(GLEN_FLOW)/padding.tcl
source $::env(GLEN_FLOW)/layers.tcl
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GLEN_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED PARASITICS
# One extraction, read into each corner, since a single read_spef annotates the first corner only.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final_base.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold

# LEGALIZATION
# Cells that repair left alone are locked, so only new and resized cells move.
set kept {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or changed cells"

# INCREMENTAL ROUTE
# Every net on a new, resized or moved cell loses its wires, and global route then plans only those nets again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
puts "ECO: $rerouted net wires routed again"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
