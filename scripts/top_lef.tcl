set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {LEF_DB LEF_OUT LEF_RESERVED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(LEF_DB)]} {
  puts "FAIL no database $::env(LEF_DB)"
  exit 1
}
lassign $::env(LEF_RESERVED) reserved_layer every phase

read_db $::env(LEF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# OUTLINE
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [$point x] [$point y]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}

proc inside {x y} {
  global outline
  set crossings 0
  set count [expr {[llength $outline] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
    set next [expr {($index + 1) % $count}]
    lassign [lrange $outline [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# RESERVED TRACKS
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set centers [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set half_width [expr {[$layer getWidth] / 2}]
set bands {}
for {set index $phase} {$index < [llength $centers]} {incr index $every} {
  set center [lindex $centers $index]
  lappend bands [list [expr {$center - $half_width}] [expr {$center + $half_width}]]
}

# FLOW OBSTRUCTIONS
# The flow holds the notch with obstructions on every layer and the reserved tracks with one obstruction each.
# Both are left to the SoC, so they are deleted here, in memory only.
set die [$block getDieArea]
set notch_holds 0
set track_holds 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![inside $x $y]} {
    odb::dbObstruction_destroy $obstruction
    incr notch_holds
    continue
  }
  if {[$box getTechLayer] ne $layer} continue
  if {$horizontal} {
    set across [list [$box yMin] [$box yMax]]
    set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
  } else {
    set across [list [$box xMin] [$box xMax]]
    set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
  }
  if {$full && $across in $bands} {
    odb::dbObstruction_destroy $obstruction
    incr track_holds
  }
}
puts "Flow obstructions left out: $notch_holds over the notch, $track_holds over reserved $reserved_layer tracks"

# ABSTRACT
# The tool closes gaps narrower than twice its bloat (ten pitches by default), which would cover the reserved
# tracks between wires. The reserved layer is therefore taken from a second abstract without bloat.
write_abstract_lef $::env(LEF_OUT).bloated
write_abstract_lef -bloat_factor 0 $::env(LEF_OUT).exact

proc layer_section {file name} {
  set input [open $file]
  set lines {}
  set state before
  while {[gets $input line] >= 0} {
    if {$state eq "before"} {
      if {$line eq "  OBS"} {
        set state obstructions
      }
    } elseif {$state eq "obstructions"} {
      if {[regexp {^    LAYER (\S+) ;} $line -> found] && $found eq $name} {
        set state layer
      }
    } elseif {[regexp {^    LAYER } $line] || $line eq "  END"} {
      break
    } else {
      lappend lines $line
    }
  }
  close $input
  return $lines
}

set exact [layer_section $::env(LEF_OUT).exact $reserved_layer]
file delete $::env(LEF_OUT).exact

# The L outline goes on the overlap layer, so that the SoC may place into the notch.
set overlap "    LAYER OVERLAP ;\n      POLYGON "
foreach {x y} $outline {
  append overlap [format "%.11g %.11g " [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
}
append overlap ";"

set input [open $::env(LEF_OUT).bloated]
set output [open $::env(LEF_OUT) w]
set state before
while {[gets $input line] >= 0} {
  if {$state eq "before" && $line eq "  OBS"} {
    set state obstructions
  } elseif {$state eq "obstructions" && [regexp {^    LAYER (\S+) ;} $line -> found]} {
    if {$found eq $reserved_layer} {
      puts $output $line
      puts $output [join $exact \n]
      set state skip
      continue
    }
  } elseif {$state eq "skip"} {
    if {![regexp {^    LAYER } $line] && $line ne "  END"} continue
    set state obstructions
  }
  if {$state eq "obstructions" && $line eq "  END"} {
    puts $output $overlap
    set state after
  }
  puts $output $line
}
close $input
close $output
file delete $::env(LEF_OUT).bloated

# CHECK: OBSTRUCTIONS OVER THE NOTCH
proc to_dbu {value} {
  global microns
  return [expr {round($value * $microns)}]
}

set obstructions {}
set input [open $::env(LEF_OUT)]
set state before
while {[gets $input line] >= 0} {
  if {$line eq "  OBS"} {
    set state obstructions
  } elseif {$state eq "obstructions" && [regexp {^    LAYER (\S+) ;} $line -> current]} {
  } elseif {$state eq "obstructions" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend obstructions [list $current [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  } elseif {$line eq "  END"} {
    set state after
  }
}
close $input

set in_notch 0
foreach rect $obstructions {
  lassign $rect name x1 y1 x2 y2
  if {$name eq "OVERLAP"} continue
  foreach {x y} [list [expr {$x1 + 1}] [expr {$y1 + 1}] [expr {$x2 - 1}] [expr {$y1 + 1}] \
      [expr {$x1 + 1}] [expr {$y2 - 1}] [expr {$x2 - 1}] [expr {$y2 - 1}]] {
    if {![inside $x $y]} {
      if {!$in_notch} {
        set first "$name ([expr {$x1 / double($microns)}] [expr {$y1 / double($microns)}])"
      }
      incr in_notch
      break
    }
  }
}
if {$in_notch} {
  fail "obstructions reaching outside the L outline: $in_notch, first on $first"
} else {
  puts "PASS [llength $obstructions] obstructions, none outside the L outline"
}

# CHECK: RESERVED TRACKS
# Length of every reserved track under the abstract's obstructions, against the length that the design's own
# wires, supply lines and vias take in those tracks. The first may not exceed the second anywhere.
proc band_index {low} {
  global bands
  set first 0
  set last [expr {[llength $bands] - 1}]
  while {$first <= $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $bands $middle 1] <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last [expr {$middle - 1}]
    }
  }
  return $first
}

# covered: band index -> list of {along_low along_high}
proc add_cover {name x1 y1 x2 y2} {
  global bands horizontal $name
  if {$horizontal} {
    lassign [list $y1 $y2 $x1 $x2] low high along_low along_high
  } else {
    lassign [list $x1 $x2 $y1 $y2] low high along_low along_high
  }
  for {set index [band_index $low]} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] band_low band_high
    if {$band_low >= $high} break
    dict lappend $name $index [list $along_low $along_high]
  }
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $high)}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc length {intervals} {
  set total 0
  foreach interval $intervals {
    incr total [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  return $total
}

# Length of a that b does not cover, both merged.
proc beyond {a b} {
  set total 0
  foreach interval $a {
    lassign $interval low high
    foreach other $b {
      lassign $other other_low other_high
      if {$other_high <= $low || $other_low >= $high} continue
      incr total [expr {max(0, $other_low - $low)}]
      set low [expr {max($low, $other_high)}]
      if {$low >= $high} break
    }
    incr total [expr {max(0, $high - $low)}]
  }
  return $total
}

set obstructed [dict create]
foreach rect $obstructions {
  lassign $rect name x1 y1 x2 y2
  if {$name eq $reserved_layer} {
    add_cover obstructed $x1 $y1 $x2 $y2
  }
}

set used [dict create]
set layer_shapes 0
set via_boxes [dict create]
proc via_cover {via x y} {
  global via_boxes reserved_layer layer_shapes
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set bbox [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer eq "NULL" || [$box_layer getName] ne $reserved_layer} continue
      lappend boxes [list [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
        [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
    }
    dict set via_boxes $name $boxes
  }
  foreach box [dict get $via_boxes $name] {
    incr layer_shapes
    lassign $box x1 y1 x2 y2
    add_cover used [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          via_cover $via [$shape xMin] [$shape yMin]
        } elseif {[$shape getTechLayer] eq $layer} {
          incr layer_shapes
          add_cover used [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_cover $via [$box xMin] [$box yMin]
      } elseif {[$box getTechLayer] eq $layer} {
        incr layer_shapes
        add_cover used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

set covered 0
set design 0
set excess 0
set worst_excess 0
dict for {index intervals} $obstructed {
  set intervals [merged $intervals]
  set own {}
  if {[dict exists $used $index]} {
    set own [merged [dict get $used $index]]
  }
  incr covered [length $intervals]
  set extra [beyond $intervals $own]
  incr excess $extra
  if {$extra > $worst_excess} {
    set worst_excess $extra
    set worst_band $index
  }
}
set bare 0
dict for {index intervals} $used {
  set intervals [merged $intervals]
  incr design [length $intervals]
  set obstruction {}
  if {[dict exists $obstructed $index]} {
    set obstruction [merged [dict get $obstructed $index]]
  }
  incr bare [beyond $intervals $obstruction]
}
set message [format "%d reserved %s tracks (one in %d): obstructions cover %.3f um of them, the design's own shapes\
  %.3f um, obstructions beyond those %.3f um" [llength $bands] $reserved_layer $every [expr {$covered / double($microns)}] \
  [expr {$design / double($microns)}] [expr {$excess / double($microns)}]]
if {$excess > 0} {
  set center [expr {([lindex $bands $worst_band 0] + [lindex $bands $worst_band 1]) / 2.0 / $microns}]
  fail [format "%s, most (%.3f um) on the track at %.3f um" $message [expr {$worst_excess / double($microns)}] $center]
} else {
  puts "PASS $message"
}

# The design's own shapes in reserved tracks must stay obstructed, and a layer that it uses must have obstructions.
set layer_obstructions [llength [lsearch -all -index 0 $obstructions $reserved_layer]]
if {$bare > 0} {
  fail [format "%.3f um of the design's %s shapes in reserved tracks lie under no obstruction" \
    [expr {$bare / double($microns)}] $reserved_layer]
} elseif {$layer_shapes && !$layer_obstructions} {
  fail "the design has $layer_shapes $reserved_layer shapes, and the abstract no $reserved_layer obstruction"
} else {
  puts "PASS the design's $reserved_layer shapes in reserved tracks are obstructed ($layer_shapes $reserved_layer shapes,\
    $layer_obstructions obstructions in all)"
}

if {$failures} {
  file rename -force $::env(LEF_OUT) $::env(LEF_OUT).rejected
  puts "top_lef: $failures failures, the abstract is left as $::env(LEF_OUT).rejected"
  exit 1
}
puts "Wrote $::env(LEF_OUT)"
