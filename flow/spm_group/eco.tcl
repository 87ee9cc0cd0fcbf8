source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_eco.odb 5_route_before_eco.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

# ROUTED PARASITICS
# The extraction runs in a session of its own (flow/spm_group/extract.tcl), because it reorders the
# wires of the database it works on, and a database written after it failed thousands of routing
# checks. The SPEF is read into each corner, because a single read_spef annotates only the first one.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_before_eco.spef
}

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# FLAVOUR SWAPS
# The ECO only moves cells from LVT to SLVT, whose layouts are the same, so every wire stays. A detailed
# route over the routed block redrew every net over its old wires, even with guides left only on the
# changed nets, and ran into hundreds of thousands of violations.
# Clock buffers keep their flavour, so that no swap moves the tree under a hold check.
proc faster {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
}

proc swap {inst master} {
  if {![$inst swapMaster $master]} {
    error "[$inst getName] refused [$master getName]"
  }
}

proc path_insts {ends} {
  set insts {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set insts [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
  }
  return [dict keys $insts]
}

set swapped {}
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  foreach inst [path_insts $ends] {
    set master [faster $inst]
    if {$master ne "NULL" && $master ne "" && ![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      swap $inst $master
      incr count
    }
  }
  puts "Setup round $round: [llength $ends] endpoints under $setup_margin ps, $count cells to SLVT"
  if {!$count} break
}

# Slew limits at the far ends of long nets are met by a faster driver where setup did not swap it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set count 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [faster $inst]
  if {$master ne "NULL" && $master ne "" && ![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    swap $inst $master
    incr count
  }
}
puts "Slew: $count drivers to SLVT"

# A swap that breaks hold is taken back, since the hold margin at FF is only a few ps.
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach inst [path_insts $ends] {
    if {[dict exists $swapped [$inst getName]]} {
      swap $inst [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      incr count
    }
  }
  puts "Hold round $round: [llength $ends] endpoints under $hold_margin ps, $count swaps taken back"
  if {!$count} break
}
puts "[dict size $swapped] cells moved to SLVT"

write_db $::env(RESULTS_DIR)/5_route.odb

puts "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
