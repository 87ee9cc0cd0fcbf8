foreach name {VIEW_DB VIEW_CORNER VIEW_LIBS VIEW_GROUP_LIB VIEW_SDC VIEW_LIB SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(VIEW_DB) $::env(VIEW_GROUP_LIB) $::env(VIEW_SDC)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_GROUP_LIB)
read_db $::env(VIEW_DB)
source $::env(SET_RC)

# PARASITICS
set spef ""
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics read from $spef"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
puts $source

# CONSTRAINTS
# The functional mode, on the built tree. The constraints give every input a driving cell, which
# write_timing_model would fold into each arc, so set_driving_cell is left out while they are read.
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
set ::driving_cells_left_out 0
proc ::set_driving_cell {args} {
  incr ::driving_cells_left_out
}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "set_driving_cell left out $::driving_cells_left_out times"
set_clock_latency -source 0 [all_clocks]

# VIEW
write_timing_model -library_name glen_spm_$corner -cell_name glen_spm $::env(VIEW_LIB)
set note [open $::env(VIEW_LIB).source w]
puts $note "functional mode from [file tail $::env(VIEW_SDC)] with its derates and without driving cells, $source"
close $note
