source $::env(GROUP_ROOT)/flow/common/rules.tcl

# M6 SUPPLY PINS
# Every fifth group of four M6 tracks carries VDD on its second track and VSS on its fourth. Only a line
# of minimum width fits beside a reserved track, and each line meets every M5 strap of its net by VIA56.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set tracks [[$block findTrackGrid $m6] getGridY]
set core [$block getCoreArea]
set half_width [expr {[$m6 getWidth] / 2}]
set line_pitch [expr {5 * $::env(RESERVED_EVERY)}]

foreach name {VDD VSS} track_offset {1 3} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  set swire [odb::dbSWire_create $net ROUTED]
  set lines 0
  set vias 0
  for {set index [expr {$::env(RESERVED_PHASE) + $track_offset}]} {$index < [llength $tracks]} {incr index $line_pitch} {
    set y [lindex $tracks $index]
    if {$y - $half_width < [$core yMin] || $y + $half_width > [$core yMax]} continue
    set joined {}
    foreach strap $straps {
      lassign $strap x low high
      if {$y - $half_width > $low && $y + $half_width < $high && $x ni $joined} {
        lappend joined $x
      }
    }

    # A line above the last rail of its net meets no strap and would be a floating pin.
    if {![llength $joined]} continue
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    odb::dbBox_create $bpin $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    foreach x $joined {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    incr lines
    incr vias [llength $joined]
  }
  $bpin setPlacementStatus FIRM
  puts "$name: $lines M6 lines, $vias vias to M5"
}

# SUPPLY STACKS IN THE EAST MOUTH
# Every M2 rail meets each M5 strap of its net by a stack of VIA23, VIA34 and VIA45 with a patch on M3 and
# M4. Under the east block's inner edge the global route asks the most of M2 to M5 (run Z5's guides: 1,450
# to 1,620 um2 of M2 and 1,390 to 1,460 of M3 in each 10 um square at x 140 to 160 um, against 1,050 to
# 1,350 elsewhere in the south rows), and runs Z2 and Z5 left their last detailed-route violations there,
# a sixth of them against such a stack. In the listed regions every second stack is taken out, alternating
# along each rail and each strap, so each rail there is fed at 5.4 um in place of 2.7 um and keeps every
# stack outside the region.
proc supply_stack_key {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set microns [$block getDbUnitsPerMicron]
foreach {thin_x0 thin_y0 thin_x1 thin_y1} $::env(GROUP_THIN_STACK_REGIONS) {
  set rx0 [expr {round($thin_x0 * $microns)}]
  set ry0 [expr {round($thin_y0 * $microns)}]
  set rx1 [expr {round($thin_x1 * $microns)}]
  set ry1 [expr {round($thin_y1 * $microns)}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    # The stacks by their VIA23: its centre names the stack, and its x and y give the strap and the rail.
    set centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[regexp {^VIA23} [$via getName]]} {
          lappend centres [supply_stack_key $box]
        }
      }
    }
    set xs [lsort -integer -unique [lmap centre $centres {lindex $centre 0}]]
    set ys [lsort -integer -unique [lmap centre $centres {lindex $centre 1}]]
    set chosen {}
    foreach centre $centres {
      lassign $centre cx cy
      if {$cx < $rx0 || $cx > $rx1 || $cy < $ry0 || $cy > $ry1} continue
      if {([lsearch -exact -integer $xs $cx] + [lsearch -exact -integer $ys $cy]) % 2 == 1} {
        dict set chosen $centre 1
      }
    }
    # Every VIA23, VIA34 and VIA45 and every M3 or M4 patch centred within 5 nm of a chosen stack goes.
    set shapes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {![regexp {^VIA(23|34|45)} [$via getName]]} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
          continue
        }
        lassign [supply_stack_key $box] bx by
        if {$bx < $rx0 - 5 || $bx > $rx1 + 5 || $by < $ry0 - 5 || $by > $ry1 + 5} continue
        foreach centre [dict keys $chosen] {
          lassign $centre cx cy
          if {abs($bx - $cx) <= 5 && abs($by - $cy) <= 5} {
            odb::dbSBox_destroy $box
            incr shapes
            break
          }
        }
      }
    }
    if {[dict size $chosen] == 0} {
      error "No $name supply stack lies in the thinned region $thin_x0 $thin_y0 $thin_x1 $thin_y1"
    }
    puts [format "Supply stacks: %d of %s taken out in x %.1f to %.1f um, y %.1f to %.1f um (%d shapes)" \
      [dict size $chosen] $name $thin_x0 $thin_x1 $thin_y0 $thin_y1 $shapes]
  }
}

# RESERVED TRACKS
reserve_tracks $::env(RESERVED_LAYER) $::env(RESERVED_EVERY) $::env(RESERVED_PHASE)
