source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_swap.odb 5_route.sdc
set block [ord::get_db_block]

# HOLD FLAVOUR SWAPS ON THE ROUTED DATABASE
# The ECO's hold repair leaves a few lane request inputs a ps or two short at FF (RSZ-0064): their registers
# are clocked about 43 ps after the port budgets' reference at FF, and a hold buffer at their D pins would
# break setup at SS, where they have 1 to 3 ps. Their shortest paths run through SLVT gates on the one
# port bit of each path (an XOR of the bank number and its input buffer), which the setup swaps made fast
# and which have setup slack to spare. This stage gives such gates back their LVT flavour. LVT and SLVT
# cells share one layout, so no wire changes and nothing is routed again.
#
# A gate is swapped only if it lies on the data path of an end that misses hold, is SLVT, drives no clock
# net and is no register, and the paths through it still meet setup after the swap at every loaded
# corner. A swap that fails that test, or that lowers the worst setup slack, is taken back.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_before_swap.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
read_parasitics

proc slower {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
}

proc output_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

set before [figures]
puts [format "Before the swaps: setup %.1f ps, hold %.1f ps on %d ends" {*}$before]
set swapped 0
set refused 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  # The paths are read out before any swap, since a swap makes the timer's paths stale.
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set insts {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set insts [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
  }
  set count 0
  foreach inst [dict keys $insts] {
    if {[dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set master [slower $inst]
    if {$master eq "NULL"} continue
    set old [$inst getMaster]
    set worst_setup [sta::worst_slack_cmd max]
    if {![$inst swapMaster $master]} {
      error "[$inst getName] refused [$master getName]"
    }
    if {[output_setup_slack $inst] < 0 || [sta::worst_slack_cmd max] < $worst_setup} {
      $inst swapMaster $old
      incr refused
      continue
    }
    puts "Swapped [$inst getName] to [$master getName]"
    incr count
  }
  incr swapped $count
  puts "Hold swap round $round: [llength $ends] ends under 0 ps, $count cells to LVT"
  if {!$count} break
}
set after [figures]
puts [format "After the swaps: setup %.1f ps, hold %.1f ps on %d ends; %d swapped, %d taken back" \
  {*}$after $swapped $refused]

write_db $::env(RESULTS_DIR)/5_route.odb
set file [open $::env(RESULTS_DIR)/5_5_hold_swap.txt w]
puts $file "swaps $swapped"
puts $file [format "setup %.1f %.1f hold %.1f %.1f ends %d %d" [lindex $before 0] [lindex $after 0] \
  [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
close $file
