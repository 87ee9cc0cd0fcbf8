read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# A bad-input case edits the database in memory before the netlist is written.
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin and no model, so they stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
puts "Left out: [lsort $physical]"

# NAME CLASHES
# Verilog keeps instances and nets in one name space, and the top's clock trunk buffers share their output
# net's name, so such nets are renamed.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
