set failures 0
set listed 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# The first few offenders of each rule are named, then only counted.
proc offender {message} {
  global listed
  set limit [expr {[info exists ::env(RULE_LISTED)] ? $::env(RULE_LISTED) : 8}]
  if {[incr listed] <= $limit} {
    puts "  $message"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "rule_report: $failures failures"
    exit 1
  }
  puts "rule_report: all rules hold"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    fail "$path holds no block"
    finish
  }
  return $block
}

set path [setting RULE_DB]
set trunk_layers [setting TRUNK_LAYERS]
set clock_ports [setting CLOCK_PORTS]
set access_um [setting PIN_ACCESS_UM]
set padded_pins [setting PADDED_MIN_PINS]
set padded_sites [setting PADDED_SITES]
set reserved_tracks [setting RESERVED_TRACKS]

set block [open_block $path]
set tech [[$block getDataBase] getTech]
set microns [$block getDbUnitsPerMicron]
puts "Rule report on $path ([$block getName])"

proc um {value} {
  global microns
  return [format %.3f [expr {$value / double($microns)}]]
}

proc box_text {x_low y_low x_high y_high} {
  return "([um $x_low] [um $y_low]) to ([um $x_high] [um $y_high])"
}

proc physical {master} {
  set type [$master getType]
  return [expr {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]}]
}

# WIRE SHAPES
# Every shape of every net: {net layer x_low y_low x_high y_high is_via}. A via gives one shape on each of its
# metal layers.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set via_boxes [dict create]

proc via_layers {via} {
  global via_boxes
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set bbox [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
        [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
    }
    dict set via_boxes $name $boxes
  }
  return [dict get $via_boxes $name]
}

proc via_shapes {net via x_low y_low} {
  set shapes {}
  foreach box [via_layers $via] {
    lassign $box layer left bottom right top
    lappend shapes [list $net $layer [expr {$x_low + $left}] [expr {$y_low + $bottom}] [expr {$x_low + $right}] \
      [expr {$y_low + $top}] 1]
  }
  return $shapes
}

proc net_shapes {net} {
  global path_iterator wire_path path_shape
  set shapes {}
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
          lappend shapes {*}[via_shapes $net $via [$shape xMin] [$shape yMin]]
        } else {
          lappend shapes [list $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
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
        lappend shapes {*}[via_shapes $net $via [$box xMin] [$box yMin]]
      } else {
        lappend shapes [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $shapes
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "no signal net of $path is routed, so clock trunk layers and reserved tracks cannot be judged"
}

# CLOCK TRUNKS
# A trunk net is a clock net above the leaf level: every load it drives is a buffer, an inverter or the clock pin
# of a hardened block. A net that drives a register, a clock gate or a macro directly is a leaf and may use any
# layer. Vias are not judged, and neither is a wire off the trunk layers that stays within PIN_ACCESS_UM of a pin
# of its own net, because the kit's cell pins lie on M1 and every trunk must come down to them.
proc is_repeater {master} {
  if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

set hardened [expr {[info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : ""}]
set access [expr {round($access_um * $microns)}]
set queue {}
foreach name $clock_ports {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock port $name is missing or unconnected"
  } else {
    lappend queue [$port getNet]
  }
}
set seen [dict create]
set trunks 0
set leaves 0
set access_length 0
set off_layer 0
set listed 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  set loads 0
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master] || [is_clock_gate $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      if {[is_clock_gate $master]} {
        set leaf 1
      }
    } elseif {[$master getName] ni $hardened} {
      set leaf 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
          [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
      }
    }
  }
  if {!$loads} continue
  if {$leaf} {
    incr leaves
    continue
  }
  incr trunks
  if {!$routed} continue
  if {[$net getWire] eq "NULL"} {
    fail "trunk net [$net getName] has no wire"
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape - layer x_low y_low x_high y_high is_via
    if {$is_via || $layer in $trunk_layers} continue
    set near 0
    foreach pin $pins {
      lassign $pin left bottom right top
      if {$x_low >= $left && $y_low >= $bottom && $x_high <= $right && $y_high <= $top} {
        set near 1
        break
      }
    }
    set length [expr {max($x_high - $x_low, $y_high - $y_low)}]
    if {$near} {
      incr access_length $length
    } else {
      incr off_layer
      offender "[$net getName]: [um $length] um of $layer at [box_text $x_low $y_low $x_high $y_high]"
    }
  }
}
if {!$trunks} {
  fail "no trunk net found from [join $clock_ports {, }]"
} elseif {!$routed} {
  puts "NOTE $trunks trunk nets and $leaves leaf nets found from [join $clock_ports {, }], not judged unrouted"
} else {
  set message "$trunks trunk nets (clock nets that drive only buffers, inverters or block clock pins; $leaves leaf\
    nets aside) from [join $clock_ports {, }] on [join $trunk_layers {, }], [um $access_length] um of pin access\
    within $access_um um of their pins"
  if {$off_layer} {
    fail "$message, but $off_layer wires lie off the trunk layers"
  } else {
    puts "PASS $message"
  }
}

# PADDING
# The flow pads every master with enough signal pins, and the detailed placer keeps padded footprints apart, so a
# padded cell needs its own sites clear plus those of a padded neighbour. Fill and decap may stand in the padding.
# A row end needs no padding, because nothing can stand beyond it.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$padded_sites * $site}]
set padded_masters [dict create]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$row getName] [list [$box yMin] [$box yMax] {}]
}
set row_of_y [dict create]
dict for {name row} $rows {
  dict set row_of_y [lindex $row 0] $name
}
set obstacles {}
set members_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master] && ![string match CORE_WELLTAP* [$master getType]]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    continue
  }
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set padded_masters $name [expr {$signals >= $padded_pins && ![physical $master]}]
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  if {![dict exists $row_of_y [$box yMin]]} {
    fail "[$inst getName] stands off every row"
    continue
  }
  dict lappend members_of [dict get $row_of_y [$box yMin]] [list [$box xMin] [$box xMax] [dict get $padded_masters $name] $inst]
}
dict for {name row} $rows {
  lassign $row y_low y_high
  foreach obstacle $obstacles {
    lassign $obstacle x_low bottom x_high top inst
    if {$bottom < $y_high && $top > $y_low} {
      dict lappend members_of $name [list $x_low $x_high 0 $inst]
    }
  }
}
set crowded 0
set padded_count 0
set listed 0
dict for {name members} $members_of {
  set previous {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x_low x_high padded inst
    incr padded_count $padded
    if {[llength $previous]} {
      lassign $previous - left_high left_padded left_inst
      set needed [expr {($left_padded + $padded) * $pad}]
      if {$needed && $x_low - $left_high < $needed} {
        incr crowded
        offender "[$left_inst getName] and [$inst getName] stand [expr {($x_low - $left_high) / double($site)}] sites\
          apart in $name, padding needs [expr {$needed / $site}]"
      }
    }
    set previous $member
  }
}
set masters_listed [llength [lsearch -all [dict values $padded_masters] 1]]
if {!$padded_count} {
  fail "no placed cell has $padded_pins or more signal pins, so padding cannot be judged"
} elseif {$crowded} {
  fail "$crowded neighbours stand inside the padding of cells with $padded_pins or more signal pins"
} else {
  puts "PASS $padded_count cells of $masters_listed masters with $padded_pins or more signal pins keep $padded_sites\
    site clear on each side"
}

# RESERVED TRACKS
# Each entry of RESERVED_TRACKS is a layer, a count and a phase: every count-th track of the database's own grid
# from the die origin, starting at the phase, over the whole die. RESERVED_BLOCK_DB names a hardened block whose
# tracks, read from its own database by RESERVED_BLOCK_TRACKS, are reserved over each of its instances.
# bands: {layer horizontal low high along_low along_high}
proc track_bands {block layer_name every phase} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name"
    return {}
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "[$block getName] has no $layer_name track grid"
    return {}
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set centers [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_width [expr {[$layer getWidth] / 2}]
  set bands {}
  for {set index $phase} {$index < [llength $centers]} {incr index $every} {
    set center [lindex $centers $index]
    lappend bands [list $layer_name $horizontal [expr {$center - $half_width}] [expr {$center + $half_width}]]
  }
  return $bands
}

set die [$block getDieArea]
set bands {}
foreach {layer every phase} $reserved_tracks {
  foreach band [track_bands $block $layer $every $phase] {
    lassign $band name horizontal low high
    if {$horizontal} {
      lappend bands [list $name $horizontal $low $high [$die xMin] [$die xMax]]
    } else {
      lappend bands [list $name $horizontal $low $high [$die yMin] [$die yMax]]
    }
  }
}
set block_note ""
if {[info exists ::env(RESERVED_BLOCK_DB)] && $::env(RESERVED_BLOCK_DB) ne ""} {
  set hard_block [open_block $::env(RESERVED_BLOCK_DB)]
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$hard_block getName]} continue
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient]; only R0 instances are mapped to their reserved tracks"
      continue
    }
    incr instances
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    foreach {layer every phase} [setting RESERVED_BLOCK_TRACKS] {
      foreach band [track_bands $hard_block $layer $every $phase] {
        lassign $band name horizontal low high
        if {$horizontal} {
          lappend bands [list $name 1 [expr {$y + $low}] [expr {$y + $high}] [$box xMin] [$box xMax]]
        } else {
          lappend bands [list $name 0 [expr {$x + $low}] [expr {$x + $high}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {!$instances} {
    fail "no instance of [$hard_block getName] in $path"
  }
  set block_note " and over $instances instances of [$hard_block getName]"
}

# Bands of one layer are sorted, so each shape is looked up by bisection.
set by_layer [dict create]
foreach band $bands {
  lassign $band layer horizontal low high along_low along_high
  dict lappend by_layer $layer [list $low $high $along_low $along_high $horizontal]
}
dict for {layer list} $by_layer {
  dict set by_layer $layer [lsort -integer -index 0 $list]
}

proc in_band {sorted low high along_low along_high} {
  set first 0
  set last [expr {[llength $sorted] - 1}]
  while {$first <= $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $sorted $middle 1] <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last [expr {$middle - 1}]
    }
  }
  for {set index $first} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted $index] band_low band_high band_along_low band_along_high
    if {$band_low >= $high} break
    if {$band_along_low < $along_high && $along_low < $band_along_high} {
      return 1
    }
  }
  return 0
}

set in_reserved 0
set shapes_seen 0
set listed 0
if {$routed && [dict size $by_layer]} {
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      lassign $shape - layer x_low y_low x_high y_high is_via
      if {![dict exists $by_layer $layer]} continue
      incr shapes_seen
      set sorted [dict get $by_layer $layer]
      if {[lindex $sorted 0 4]} {
        set hit [in_band $sorted $y_low $y_high $x_low $x_high]
      } else {
        set hit [in_band $sorted $x_low $x_high $y_low $y_high]
      }
      if {$hit} {
        incr in_reserved
        offender "[$net getName]: [expr {$is_via ? "via on" : "wire on"}] $layer at [box_text $x_low $y_low $x_high $y_high]"
      }
    }
  }
  set summary [lmap {layer every phase} $reserved_tracks {format "%s one in %s" $layer $every}]
  set message "[llength $bands] reserved tracks ([join $summary {, }] over the die$block_note), $shapes_seen shapes on those layers"
  if {!$shapes_seen} {
    fail "$message, so the reserved tracks were not tested"
  } elseif {$in_reserved} {
    fail "$message, $in_reserved of them in a reserved track"
  } else {
    puts "PASS $message, none in a reserved track"
  }
}
finish
