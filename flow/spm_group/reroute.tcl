# Procedures shared by the stages that route again on a routed database (route_clean.tcl, eco.tcl).

# WINDOW BORDERS
# In its first iteration the detailed router keeps every net that still has wires, and works in windows
# of 7 x 7 gcells. A wire that ends on a pin exactly at a window border, with the pin's access point
# across it, stops the router with DRT-1231 (an SE pin's M2 strap on a scan flop did). Those nets lose
# their wires too, and the number of them is returned.
proc windows {coord window} {
  set index [expr {$coord / $window}]
  if {$coord % $window == 0 && $index > 0} {
    return [list [expr {$index - 1}] $index]
  }
  return $index
}

proc reroute_border_nets {} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set window [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set decoder [odb::dbWireDecoder]
  set border_nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set ends {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ($x % $window == 0 || $y % $window == 0)} {
          lappend ends $x $y
        }
      }
    }
    set stranded 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      foreach {x y} $ends {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach column [windows $x $window] {
          foreach row [windows $y $window] {
            set reached 0
            foreach access [$iterm getPrefAccessPoints] {
              lassign [$access getPoint] access_x access_y
              if {$column in [windows [expr {$inst_x + $access_x}] $window]
                  && $row in [windows [expr {$inst_y + $access_y}] $window]} {
                set reached 1
              }
            }
            if {!$reached} {
              set stranded 1
            }
          }
        }
      }
    }
    if {$stranded} {
      puts "Rerouting [$net getName] as well, for a wire end on a pin across a window border"
      odb::dbWire_destroy $wire
      incr border_nets
    }
  }
  return $border_nets
}

# VIOLATIONS
# The nets and instances named in a detailed route report (-output_drc), with the database's escapes. A report that cannot be
# read, or a violation whose sources are not understood, stops the stage.
proc report_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  set nets {}
  set insts {}
  set boxes {}
  foreach line [split $text \n] {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          dict set insts $name 1
        } elseif {[regexp {^iterm:(.+)/[^/]+$} $source -> name]} {
          dict set insts $name 1
        } elseif {![regexp {^(obstruction|bterm|blockage|pin):} $source]} {
          error "$report: source '$source' not understood"
        }
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      error "$report: line '$line' not understood"
    }
  }
  if {[llength $boxes] != $count} {
    error "$report: $count violations but [llength $boxes] boxes"
  }
  return [list $count [dict keys $nets] [dict keys $insts] $boxes]
}

# SUPPLY PADS
# The violations in a detailed route report that have a supply net among their sources, on a layer
# between the rails and the straps (M2 to M4), as lists of net, layer and box in um.
proc supply_pad_violations {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  set supplies {}
  foreach line [split $text \n] {
    if {[regexp {^violation type: } $line]} {
      set supplies {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet [string map {\\ {}} $name]]
          if {$net eq "NULL"} {
            set net [$block findNet $name]
          }
          if {$net eq "NULL"} {
            error "$report: net $name not found"
          }
          if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
          }
        }
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      if {$layer in {M2 M3 M4}} {
        foreach name $supplies {
          lappend found [list $name $layer $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $found
}

# The rail-to-strap via stacks (VIA23, VIA34, VIA45 and their M3 and M4 patches, all centred on one
# point where an M2 rail crosses an M5 strap) put a 90 nm pad on M3 and M4 at every crossing. The
# router cannot always keep a signal's M3 wire clear of one next to a pin that it must reach there,
# and rerouting the signal alone does not clear it (run Z2: three such violations stayed through
# 41 rounds and a clean-up round). The stack whose shapes touch such a violation is taken out, if its
# rail keeps at least one other stack to a strap of its net; the signal is then rerouted. The static
# drop of the grid is judged again at sign-off. Returns the number of stacks taken out.
proc remove_supply_pad_stacks {violations} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set removed 0
  foreach violation $violations {
    lassign $violation name layer x0 y0 x1 y1
    set net [$block findNet $name]
    set vx0 [expr {round($x0 * $microns)}]
    set vy0 [expr {round($y0 * $microns)}]
    set vx1 [expr {round($x1 * $microns)}]
    set vy1 [expr {round($y1 * $microns)}]
    # The stack's shapes on the violation's layer that touch its box give the stack's centre.
    set centre {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > $vx1 || [$box xMax] < $vx0 || [$box yMin] > $vy1 || [$box yMax] < $vy0} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {![regexp {^VIA(23|34|45)} [$via getName]]} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
          continue
        }
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$centre eq ""} {
      puts "Supply pad: no via stack of $name touches the violation at $x0 $y0 on $layer"
      continue
    }
    lassign $centre cx cy
    # The stack: every VIA23, VIA34 and VIA45 and M3 or M4 patch of the net centred within 5 nm.
    set stack {}
    set others {}
    set rail {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set via_name [$via getName]
          if {![regexp {^VIA(23|34|45)} $via_name]} continue
          if {abs($bx - $cx) <= 5 && abs($by - $cy) <= 5} {
            lappend stack $box
          } elseif {[regexp {^VIA23} $via_name] && abs($by - $cy) <= 5} {
            lappend others $bx
          }
        } else {
          set box_layer [[$box getTechLayer] getName]
          if {$box_layer in {M3 M4} && abs($bx - $cx) <= 5 && abs($by - $cy) <= 5} {
            lappend stack $box
          } elseif {$box_layer eq "M2" && [$box yMin] <= $cy && [$box yMax] >= $cy \
                      && [$box xMin] <= $cx && [$box xMax] >= $cx} {
            set rail [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    if {$rail eq ""} {
      puts "Supply pad: the stack of $name at [expr {$cx / double($microns)}] [expr {$cy / double($microns)}] stands on no M2 rail, kept"
      continue
    }
    lassign $rail rail_x0 rail_x1
    set kept 0
    foreach x $others {
      if {$x >= $rail_x0 && $x <= $rail_x1} {
        incr kept
      }
    }
    if {$kept == 0} {
      puts "Supply pad: the stack of $name at [expr {$cx / double($microns)}] [expr {$cy / double($microns)}] is its rail's only one, kept"
      continue
    }
    foreach box $stack {
      odb::dbSBox_destroy $box
    }
    incr removed
    puts "Supply pad: the stack of $name at [expr {$cx / double($microns)}] [expr {$cy / double($microns)}] ([llength $stack] shapes) taken out; its rail keeps $kept"
  }
  return $removed
}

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


# DETAILED ROUTE WITH RETRIES
# The router can stop with DRT-1231 on a pin that it finds no access point for, on a net that this
# round did not touch (run Y: a scan enable pin, in the twelfth iteration). That net loses its wires
# as well and the route starts again, at most three times.
proc route_with_retries {report iterations label} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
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
    puts "$label: [$net getName] rerouted too after DRT-1231 on $pin_name, attempt [expr {$attempt + 1}]"
  }
}

# CLEAN-UP ROUNDS
# Each round takes the wires off the nets named in the last detailed route report, and in later rounds
# off every net with a wire near a violation, and routes them again with the rest of the layout fixed.
# A violation between a signal and the pad of a rail-to-strap via stack first takes that stack out
# (remove_supply_pad_stacks). The database is written to db_file after every round, so a round that
# stalls loses only itself. Each round's report is report_stem_ROUND.rpt. Returns the violations left.
proc clean_up {report rounds iterations db_file report_stem} {
  set block [ord::get_db_block]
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
    set report ${report_stem}_$round.rpt
    route_with_retries $report $iterations "Clean-up round $round"
    write_db $db_file
    set count [detailed_route_num_drvs]
    if {$count > 0} {
      lassign [report_violations $report] count nets insts boxes
    }
    puts "Clean-up round $round: $count violations left"
  }
  return $count
}
