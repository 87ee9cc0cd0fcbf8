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
