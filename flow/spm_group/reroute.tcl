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
