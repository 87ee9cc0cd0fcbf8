set corner $::env(GROUP_CORNER)
if {$corner eq "typical"} {
  # The flow itself runs two corners, so the typical list is made here.
  set kit_libs [file dirname [lindex $::env(TC_NLDM_LIB_FILES) 0]]
  set corner_libs "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $kit_libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
} else {
  set corner_libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(GROUP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The views are of the functional mode, with scan_en low, and without input drivers, because
# write_timing_model would count the driver into every arc.
set ::clock_tree_built 1
set scan_value 0
set ideal_drivers 1
read_sdc $::env(GROUP_SDC)
if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
  read_spef $::env(GROUP_SPEF)
} else {
  # Without a SPEF the clock wires take the M5 estimate that the group's tree was built with. The platform's
  # 51 ohm/um, the same at every corner, put the fast view's insertion at 178.6 ps against 228.0 ps slow, and
  # the top, balanced at the slow corner, then clocked its spine stages 40 ps before the groups at FF.
  set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The top balances its own leaves to this insertion delay, since the port budgets count from it.
set insertion [mean_clock_arrival clk_core]
puts [format "clk_core insertion delay at $corner: %.1f ps mean at the registers" $insertion]
set file [open $::env(GROUP_VIEWS)/spm_group_$corner.insertion w]
puts $file [format %.1f $insertion]
close $file

# VIEWS
write_timing_model -library_name spm_group_$corner -cell_name spm_group $::env(GROUP_VIEWS)/spm_group_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(GROUP_VIEWS)/spm_group.lef
}
