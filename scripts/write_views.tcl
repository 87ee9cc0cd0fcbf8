foreach name {VIEW_DB VIEW_NETLIST VIEW_PG_NETLIST VIEW_SPEF RCX_RULES SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(VIEW_DB)]} {
  puts "FAIL no database $::env(VIEW_DB)"
  exit 1
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# NAME CLASHES
# Verilog keeps instances and nets in one name space. The final databases have none left, but a net that still
# shares an instance's name is renamed before either netlist or the parasitics are written.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# NETLISTS
# Taps, fillers and decaps have no signal pin, so they stay out of the plain netlist. The one with supply
# pins keeps every cell, as layout versus schematic reads it.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $master
  }
}
puts "Left out of $::env(VIEW_NETLIST): $physical"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)

# PARASITICS
# A routed database is extracted with the kit's rules. One that is only placed gets the placement estimate,
# and the note beside the file says which.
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
  set source "extracted with [file tail $::env(RCX_RULES)]"
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  set source "estimated from placement"
}
set note [open $::env(VIEW_SPEF).source w]
puts $note "$source from $::env(VIEW_DB)"
close $note
puts "Wrote $::env(VIEW_NETLIST), $::env(VIEW_PG_NETLIST) and $::env(VIEW_SPEF), parasitics $source"
