source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GROUP_ROOT)/flow/spm_group/reroute.tcl
load_design 5_route_before_eco.odb 5_route_before_eco.sdc
set block [ord::get_db_block]
set start [clock seconds]

# ROUTED PARASITICS
# The extraction runs in a session of its own (flow/spm_group/extract.tcl). extract_parasitics rewrites
# every wire of the database in tree order, and detailed route then found about 700,000 violations in
# its first iteration over those wires, although none of them had moved.
# The SPEF is read into each corner, because a single read_spef annotates only the first one.
proc read_routed_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_before_eco.spef
  }
}
read_routed_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which is measured when the constraints are read, so
# they are read on the routed parasitics: read before them, the reference register was chosen on
# arrivals without wires. The SPEF is read once more after them, for the loads that they set.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
read_routed_parasitics

# The edits of eco_edits.tcl leave cells of these names, and are made only in a round that finds none.
proc eco_edits_made {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_clkdly_* [$inst getName]] || [string match request_clkbuf_eco_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc report_eco {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

report_eco "Before the ECO"
set before [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]

# FLAVOUR SWAPS
# LVT and SLVT cells share one layout, so these swaps keep every wire. They are made before incremental
# global routing starts, because the global router removes the wires of every net that it sees change.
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
report_eco "After the flavour swaps"

# The swapped database keeps every wire, so it is written before the repair, whose detailed route may
# not finish in time.
write_db $::env(RESULTS_DIR)/5_route_swapped.odb

# STATE BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# REPAIR
# Only what the swaps left failing is repaired, each kind only where it fails, at no margin: on run N the
# repair changed the pins of 2,783 nets in the crowded south rows, and their detailed route had 2,737
# violations left after ten rounds. With nothing left, the swapped database is written as it is.
set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
set hold_left [expr {[sta::worst_slack_cmd min] < 0}]
set electrical_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
puts "Left after the swaps: setup $setup_left, hold $hold_left, slew or capacitance $electrical_left"
set repair [expr {$setup_left || $hold_left || $electrical_left}]

if {$repair} {
  # The resizer estimates the nets that it changes from incremental global routes, and every other net
  # keeps its routed parasitics (eco_edits.tcl). Flavour swaps are left out here, since they were made
  # above without losing wires.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  # In a repairing round the routed wires already take their tracks, so the capacity that layers.tcl holds
  # back on M2 to M4 for the first detailed route is not held back again from the changed nets. With it,
  # run Z10's second round rerouted the net from u_return/_3380_ to output2111 (pins 53 um apart) on 196 um
  # of wire, against 85 um before the round, and read rsp_rdata[537] at -87.9 ps with 10 slew pins; without
  # it the same round routed that net on 89 um and read -18.0 ps, hold -1.8 ps and no slew pin. The round
  # that makes the edits (20 nets) keeps the adjustment, with which run Z10's signed database was routed;
  # without it that round's detailed route started from 1,403 violations instead of 2,323, so it gives
  # another database.
  if {[eco_edits_made]} {
    set_global_routing_layer_adjustment M2-M6 0
  }
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(GROUP_ROOT)/flow/spm_group/eco_edits.tcl
  if {$edits} {
    puts "$edits edits, routed without repairs"
    set setup_left 0
    set hold_left 0
    set electrical_left 0
  }

  # What the driver sizes left. With a slew margin of 10% on run Z6 it buffered a return select net and left
  # a return path at -100.5 ps, so it works at none.
  if {$electrical_left} {
    repair_design -slew_margin 0 -cap_margin 0
  }

  # Pin swaps are left out. Judged on estimated wires, they moved the late input of two gates on a lane
  # request path to slower pins, and the routed path lost 5 ps. Buffer removal is left out too: it merges
  # two nets, which the incremental global router does not follow (GRT-0013 on run Z2's routes).
  if {$setup_left} {
    repair_timing -setup -setup_margin 0 -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap -skip_buffer_removal
  }
  if {$hold_left} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  report_eco "After the repair, with estimates for the changed nets"

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Unchanged cells are locked, so detailed placement moves only what the repair added or resized.
  set inserted 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
      incr inserted
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Repair: $inserted cells inserted, $resized resized"

  source $::env(GROUP_ROOT)/flow/spm_group/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  # Every net whose pins changed or moved loses its wires. The global router has already removed those of
  # the nets that the resizer touched, and new nets have none. pin_access must not run here: it marks
  # every net changed, and global_route -end_incremental then removed all 21,128 routed wires.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set border_nets [reroute_border_nets]
  puts "Rerouting $changed changed or new nets and $border_nets at window borders"

  # The incremental route may leave gcells over capacity, and the detailed route below then has to clear
  # them: a round whose detailed route and clean-up leave a violation stops the ECO. Run Z10's second
  # round (116 hold buffers, 500 nets) stopped here with GRT-0116 without the flag. The gcells over capacity
  # on the routed layers are counted for the log.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set grid [$block getGCellGrid]
  set over 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 6} continue
    for {set i 0} {$i < [llength [$grid getGridX]]} {incr i} {
      for {set j 0} {$j < [llength [$grid getGridY]]} {incr j} {
        if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
          incr over
        }
      }
    }
  }
  puts "Incremental global route: $over gcells over capacity on M2 to M6"

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr unrouted
    }
  }
  puts "Nets without wires before detailed route: $unrouted"

  # DETAILED ROUTE
  # Violations that the router leaves go to the same clean-up rounds as those of the first detailed route
  # (clean_up in flow/spm_group/reroute.tcl), each round written to 5_4_eco_route.odb.
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  route_with_retries $report $::env(DETAILED_ROUTE_END_ITERATION) "ECO route"
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    set violations [clean_up $report $::env(GROUP_CLEAN_ROUNDS) $::env(GROUP_CLEAN_ITERATIONS) \
      $::env(RESULTS_DIR)/5_4_eco_route.odb $::env(REPORTS_DIR)/5_4_eco_clean]
  }
  if {$violations > 0 || ![design_is_routed]} {
    error "Detailed route left $violations violations or unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

}

# FILL AND SUPPLIES
if {$repair} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb

# RESULT
# Extracted again only now that the database is written. The port budgets keep the clock arrivals that
# the constraints measured on the database before the ECO. Flops that became SLVT load the tree
# differently, so a session of its own on the result reads the port paths about 2 ps apart from this.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

report_eco "After the ECO"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set left [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
  || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
# The round's edits, and its worst setup and hold slack and its count of slew and capacitance misses,
# before and after, both read here on this session's extractions, for the make loop to judge the round
# (flow/spm_group.mk).
set after [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
set file [open $::env(RESULTS_DIR)/5_4_eco.txt w]
puts $file "repaired $repair left $left"
puts $file "edits [expr {[info exists edits] ? $edits : 0}]"
puts $file [format "setup %.1f %.1f hold %.1f %.1f electrical %d %d" [lindex $before 0] [lindex $after 0] \
  [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
close $file
puts "ECO took [expr {([clock seconds] - $start) / 60}] minutes"
