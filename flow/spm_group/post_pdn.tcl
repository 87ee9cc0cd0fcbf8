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

# RESERVED TRACKS
reserve_tracks $::env(RESERVED_LAYER) $::env(RESERVED_EVERY) $::env(RESERVED_PHASE)
