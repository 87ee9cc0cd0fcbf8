# DETAILED ROUTE, CLEAN-UP ROUNDS
# Detailed route stops after GROUP_DRT_ITERATIONS rounds (flow/spm_group.mk) and writes its database
# with what violations remain. Each round here takes the wires off the nets named in the last report,
# and in later rounds off every net with a wire near a violation, and routes them again with the rest
# of the layout fixed. A violation between a signal and the pad of a rail-to-strap via stack first
# takes that stack out (remove_supply_pad_stacks in flow/spm_group/reroute.tcl). The database is written after every round, so a round that stalls loses only
# itself. Violations left after the last round stop the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GROUP_ROOT)/flow/spm_group/reroute.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set rounds $::env(GROUP_CLEAN_ROUNDS)
set iterations $::env(GROUP_CLEAN_ITERATIONS)
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# Nets with a wire within margin um of a violation's box.
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set regions {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend regions [list [expr {round(($x0 - $margin) * $microns)}] [expr {round(($y0 - $margin) * $microns)}] \
      [expr {round(($x1 + $margin) * $microns)}] [expr {round(($y1 + $margin) * $microns)}]]
  }
  set near {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    set found 0
    set previous {}
    while {!$found && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {$previous eq ""} {
          set previous [list $x $y]
        }
        lassign $previous px py
        foreach region $regions {
          lassign $region rx0 ry0 rx1 ry1
          if {min($x, $px) <= $rx1 && max($x, $px) >= $rx0 && min($y, $py) <= $ry1 && max($y, $py) >= $ry0} {
            set found 1
            break
          }
        }
        set previous [list $x $y]
      } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
    }
    if {$found} {
      lappend near [$net getName]
    }
  }
  return $near
}

lassign [report_violations $report] count nets insts boxes
puts "Detailed route left $count violations on [llength $nets] nets and [llength $insts] instances"
for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
  set margin [expr {($round - 1) * 0.5}]
  set names $nets
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name of $report not found"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  if {$margin > 0} {
    lappend names {*}[nets_near $boxes $margin]
  }
  set stacks [remove_supply_pad_stacks [supply_pad_violations $report]]
  set ripped 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $report not found"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  set border [reroute_border_nets]
  puts "Clean-up round $round: $stacks rail-to-strap via stacks taken out, $ripped nets within $margin um of a violation and $border at window borders rerouted"
  set report $::env(REPORTS_DIR)/5_2_route_clean_$round.rpt
  # The router can stop with DRT-1231 on a pin that it finds no access point for, on a net that this
  # round did not touch (run Y: a scan enable pin, in the twelfth iteration). That net loses its wires
  # as well and the round starts again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $output - pin_name]} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin_name of DRT-1231 not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Clean-up round $round: [$net getName] rerouted too after DRT-1231 on $pin_name, attempt [expr {$attempt + 1}]"
  }
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  set count [detailed_route_num_drvs]
  if {$count > 0} {
    lassign [report_violations $report] count nets insts boxes
  }
  puts "Clean-up round $round: $count violations left"
}
set routed [design_is_routed]
set file [open $::env(RESULTS_DIR)/5_2_route_clean.txt w]
puts $file "violations [expr {$routed ? $count : "unrouted"}]"
close $file
if {$count > 0 || !$routed} {
  error "Detailed route left $count violations or unrouted nets after $rounds clean-up rounds"
}
