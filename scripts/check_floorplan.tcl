set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

# SETTINGS
# Plain assignments are read from each file in turn, so a later file overrides an earlier one.
set settings [dict create]
if {![info exists ::env(CHECK_SETTINGS)] || ![info exists ::env(CHECK_DB)]} {
  puts "FAIL CHECK_DB and CHECK_SETTINGS must name the database and the flow's settings"
  exit 1
}
foreach path $::env(CHECK_SETTINGS) {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL setting $name is missing from $::env(CHECK_SETTINGS)"
    exit 1
  }
  return [dict get $settings $name]
}

set planned_utilization [setting GROUP_UTILIZATION]
set utilization_margin [setting GROUP_UTILIZATION_MARGIN]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set orientations [setting MACRO_ORIENTATIONS]
set pin_side [setting PIN_SIDE]
set north_ports [setting NORTH_PORTS]
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set clock_low [setting MIN_CLK_ROUTING_LAYER]
set reserved_layer [setting RESERVED_LAYER]
set reserved_every [setting RESERVED_EVERY]
set reserved_phase [setting RESERVED_PHASE]
set padded_pins [setting PADDED_MIN_PINS]
set padded_sites [setting PADDED_SITES]
set chain_count [setting SCAN_CHAINS]
set chain_limit [setting SCAN_CHAIN_LIMIT]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $::env(CHECK_DB)"

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc net_type {net} {
  return [$net getSigType]
}

# CELL CLASSES
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set placed [expr {[llength $cells] > 0 && [[lindex $cells 0] isPlaced]}]

# UTILIZATION
# The die is sized for the synthesized cells and the macros at the planned utilization. Tap cells, port
# buffers and repair add to the cells after that, up to the stated margin.
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set die_area [expr {double([$die dx]) * [$die dy]}]
set utilization [expr {100.0 * ([area_of $cells] + [area_of $macros]) / $die_area}]
set message [format "utilization %.1f%% of the die (cells and macros), planned %s%%, allowed up to %s points above" \
  $utilization $planned_utilization $utilization_margin]
if {$utilization < $planned_utilization - 1.0 || $utilization > $planned_utilization + $utilization_margin} {
  fail $message
} else {
  pass $message
}

# MACRO ORIENTATION
set ordered {}
foreach inst $macros {
  lappend ordered [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
}
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]
if {[llength $ordered] != [llength $orientations]} {
  fail "[llength $ordered] macros, the settings plan [llength $orientations]"
} else {
  set wrong 0
  foreach entry $ordered planned $orientations {
    set inst [lindex $entry 2]
    if {[$inst getOrient] ne $planned} {
      fail "macro [$inst getName] at x [expr {[lindex $entry 0] / double($microns)}] um is [$inst getOrient], planned $planned"
      incr wrong
    } elseif {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "[llength $ordered] macros fixed, west to east as planned: $orientations"
  }
}

# KEEP-OUTS
# Each macro needs its halo and a hard blockage over macro and halo, and no cell may stand inside.
set halo_x_dbu [expr {round($halo_x * $microns)}]
set halo_y_dbu [expr {round($halo_y * $microns)}]
set keepouts {}
set bad_halos 0
foreach inst $macros {
  set box [$inst getBBox]
  set region [list [expr {max([$box xMin] - $halo_x_dbu, [$die xMin])}] [expr {max([$box yMin] - $halo_y_dbu, [$die yMin])}] \
    [expr {min([$box xMax] + $halo_x_dbu, [$die xMax])}] [expr {min([$box yMax] + $halo_y_dbu, [$die yMax])}]]
  lappend keepouts $region
  set own_halo [$inst getHalo]
  if {$own_halo eq "NULL" || [$own_halo xMin] < $halo_x_dbu || [$own_halo yMin] < $halo_y_dbu || \
      [$own_halo xMax] < $halo_x_dbu || [$own_halo yMax] < $halo_y_dbu} {
    fail "macro [$inst getName] has no halo of $halo_x um beside and $halo_y um above and below"
    incr bad_halos
    continue
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    lassign $region x_low y_low x_high y_high
    if {![$blockage isSoft] && [$bbox xMin] <= $x_low && [$bbox yMin] <= $y_low && [$bbox xMax] >= $x_high && \
        [$bbox yMax] >= min($y_high, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no hard placement blockage over its halo"
    incr bad_halos
  }
}
set intruders 0
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach region $keepouts {
    lassign $region x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      if {$intruders < 5} {
        fail "[$inst getName] stands inside a macro keep-out"
      }
      incr intruders
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all stand inside macro keep-outs"
}
if {!$bad_halos && !$intruders} {
  pass "every macro has its halo ($halo_x um beside, $halo_y um above and below) and blockage, no cell inside"
}

# PINS
# A pin on a layer that runs along its edge, such as the clock on M6, sits on a track just inside the
# edge, so a pin counts for an edge within 0.3 um of it, the depth of the M3 pins.
set edge_band [expr {round(0.3 * $microns)}]
set sides {}
set off_side 0
set unplaced 0
set high_pins 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port [$bterm getName] has no pin"
    incr unplaced
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $max_layer]} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        incr high_pins
      }
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set side ""
      if {[$box yMin] - [$die yMin] <= $edge_band} {
        set side south
      } elseif {[$die yMax] - [$box yMax] <= $edge_band} {
        set side north
      } elseif {[$box xMin] - [$die xMin] <= $edge_band} {
        set side west
      } elseif {[$die xMax] - [$box xMax] <= $edge_band} {
        set side east
      }
      set planned [expr {[string match $north_ports [$bterm getName]] ? "north" : $pin_side}]
      if {$side ne $planned} {
        if {$off_side < 5} {
          fail "port [$bterm getName] is on the [expr {$side eq "" ? "inside" : $side}], planned $planned"
        }
        incr off_side
      }
    }
  }
}
if {$off_side > 5} {
  fail "$off_side signal pins in all are off their planned edge"
}
if {!$off_side && !$unplaced && !$high_pins} {
  pass "all [llength [$block getBTerms]] ports have pins, $north_ports on the north edge and every other signal pin on the $pin_side edge"
}

# ROUTING LAYERS
# The partition routes M1 to M6, with clock trunks on M5 and M6 only.
set layer_errors 0
if {$max_layer ne "M6"} {
  fail "the top routing layer is $max_layer, the partition routes M1 to M6"
  incr layer_errors
}
if {$clock_low ne "M5"} {
  fail "clock trunks start on $clock_low, the rule is M5 and M6"
  incr layer_errors
}
if {[$block getMaxRoutingLayer] > [layer_number $max_layer] || [$block getMaxLayerForClock] > [layer_number $max_layer] || \
    [$block getMinLayerForClock] < [layer_number $clock_low]} {
  fail "the database routes signals to layer [$block getMaxRoutingLayer] and clocks on layers\
    [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
  incr layer_errors
}
set reserved [$tech findLayer $reserved_layer]
set reserved_bands {}
set tracks [[$block findTrackGrid $reserved] getGridY]
set half_width [expr {[$reserved getWidth] / 2}]
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved_bands [list [expr {[lindex $tracks $index] - $half_width}] [expr {[lindex $tracks $index] + $half_width}]]
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set obstructed [$box yMin] [$box yMax]
  }
}
set open_tracks 0
foreach band $reserved_bands {
  lassign $band low high
  if {![dict exists $obstructed $low] || [dict get $obstructed $low] < $high} {
    incr open_tracks
  }
}
if {$open_tracks} {
  fail "$open_tracks of [llength $reserved_bands] reserved $reserved_layer tracks have no obstruction"
  incr layer_errors
}

proc in_reserved_band {y_low y_high} {
  global reserved_bands
  foreach band $reserved_bands {
    if {$y_high > [lindex $band 0] && $y_low < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

set high_wires 0
set reserved_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [layer_number $max_layer]} {
        incr high_wires
      }
      if {$layer eq $reserved && [in_reserved_band [$box yMin] [$box yMax]]} {
        incr reserved_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > [layer_number $max_layer]} {
      incr high_wires
    }
    if {$layer eq $reserved && [in_reserved_band [$shape yMin] [$shape yMax]]} {
      incr reserved_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires wires above $max_layer"
  incr layer_errors
}
if {$reserved_wires} {
  fail "$reserved_wires wires on reserved $reserved_layer tracks"
  incr layer_errors
}
if {!$layer_errors} {
  pass "routing $min_layer to $max_layer, clocks $clock_low to $max_layer,\
    [llength $reserved_bands] reserved $reserved_layer tracks obstructed and free of wires"
}

# SCAN FLOPS
# A flop is any master with a clock pin other than a clock gate.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The sinks that a net reaches through buffers: {port NAME} or {pin ITERM}.
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set flops {}
set plain {}
set gates {}
foreach inst $cells {
  set master [$inst getMaster]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} continue
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } else {
    lappend plain $inst
  }
}
foreach inst [lrange $plain 0 4] {
  fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops"
} elseif {![llength $flops]} {
  fail "the design has no scan flops"
} else {
  pass "all [llength $flops] flops are SDFH scan flops"
}

set enabled {}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "no scan_en port"
} else {
  foreach sink [reached [$enable_port getNet]] {
    lassign $sink kind iterm
    if {$kind eq "pin"} {
      dict set enabled [[$iterm getInst] getName],[[$iterm getMTerm] getName] 1
    }
  }
  set loose 0
  foreach inst [concat $flops $gates] {
    if {![dict exists $enabled [$inst getName],SE]} {
      if {$loose < 5} {
        fail "[$inst getName] has SE off scan_en"
      }
      incr loose
    }
  }
  if {!$loose} {
    pass "SE of [llength $flops] flops and [llength $gates] clock gates on scan_en"
  }
}

# SCAN CHAINS
# Chains are stitched by location after global placement, so an unplaced database cannot be judged.
if {!$placed} {
  fail "the cells are not placed, so scan chains, stitched after global placement, cannot be judged"
} else {
  set chained {}
  set chain_errors 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$port eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      incr chain_errors
      continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      set next ""
      set sinks [reached $net]
      if {[list port $out_port] in $sinks} {
        set ended 1
        break
      }
      foreach sink $sinks {
        lassign $sink kind iterm
        if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SI"} {
          if {$next ne ""} {
            fail "chain $chain forks at [[$iterm getInst] getName]"
            incr chain_errors
          }
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      if {[dict exists $chained [$next getName]]} {
        fail "[$next getName] is linked twice, chain $chain loops"
        incr chain_errors
        break
      }
      dict set chained [$next getName] $chain
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain from scan_in\[$chain\] does not reach $out_port after $length flops"
      incr chain_errors
    } elseif {$length > $chain_limit} {
      fail "chain $chain has $length flops, more than $chain_limit"
      incr chain_errors
    } else {
      puts "  chain $chain: $length flops"
    }
  }
  set missing [expr {[llength $flops] - [dict size $chained]}]
  if {$missing} {
    fail "$missing scan flops are on no chain"
    incr chain_errors
  }
  if {!$chain_errors} {
    pass "$chain_count chains hold all [llength $flops] scan flops"
  }
}

# PADDING
# Every cell with enough signal pins keeps its padding free of other cells in its row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$padded_sites * $site_width}]
set padded_masters {}
set rows {}
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {![dict exists $padded_masters [$master getName]]} {
    dict set padded_masters [$master getName] [expr {[signal_pins $master] >= $padded_pins}]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters [$master getName]] $inst]
}
if {!$placed} {
  fail "the cells are not placed, so padding cannot be judged"
} else {
  set crowded 0
  set padded_count 0
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    set previous {}
    foreach member $members {
      lassign $member x_low x_high padded inst
      incr padded_count $padded
      if {[llength $previous]} {
        lassign $previous left_low left_high left_padded left_inst
        set needed [expr {($left_padded + $padded) * $pad}]
        if {$needed && $x_low - $left_high < $needed} {
          if {$crowded < 5} {
            fail "[$left_inst getName] and [$inst getName] stand [expr {($x_low - $left_high) / double($site_width)}]\
              sites apart, padding needs [expr {$needed / $site_width}]"
          }
          incr crowded
        }
      }
      set previous $member
    }
  }
  if {$crowded} {
    fail "$crowded neighbours in all stand inside padding"
  } else {
    set listed [llength [lsearch -all [dict values $padded_masters] 1]]
    pass "$padded_count cells of $listed masters with $padded_pins or more signal pins keep $padded_sites site each side"
  }
}

# MACRO LEGALITY
# Each macro lies inside the core, on the manufacturing grid, and overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] reaches outside the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
      incr illegal
    }
  }
}
if {!$illegal} {
  pass "[llength $macros] macros inside the core, on the grid, without overlap"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance, macros and taps included, is on a net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins in all are not connected"
} else {
  pass "every supply pin is on a net of its kind"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
