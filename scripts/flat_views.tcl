foreach name {VIEW_DB VIEW_NETLIST VIEW_SPEF VIEW_LIBS RCX_RULES SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(VIEW_DB)]} {
  puts "FAIL no database $::env(VIEW_DB)"
  exit 1
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# NETLIST
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# PARASITICS
# A routed database is extracted. One that is only placed gets the placement estimate, and the file says so
# in a line of its own beside it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
  set source extracted
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  set source "estimated from placement"
}
set note [open $::env(VIEW_SPEF).source w]
puts $note "$source from $::env(VIEW_DB)"
close $note
puts "Wrote $::env(VIEW_NETLIST) and $::env(VIEW_SPEF), parasitics $source"
