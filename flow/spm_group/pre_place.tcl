source $::env(GROUP_ROOT)/flow/spm_group/padding.tcl

# LANE REGISTERS
# Each register fed straight from a spine input is held by its pin during global placement, in the rows
# just above the port buffers, and released for legalization. Left free, the placer pulled them up to
# 118 um towards the banks, and the wire from the pin then took the whole input budget.
proc pin_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [list $inst $pin_x]
      }
    }
  }
  return $registers
}

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bottom [expr {[[$block getCoreArea] yMin] + $row_height}]
set rows 12
set ends [lrepeat $rows 0]
set ::held_registers {}
set farthest 0
foreach entry [lsort -integer -index 1 [pin_registers]] {
  lassign $entry inst pin_x
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  set x [expr {$pin_x - $width / 2}]
  set row -1
  for {set r 0} {$r < $rows} {incr r} {
    if {[lindex $ends $r] <= $x} {
      set row $r
      break
    }
  }
  if {$row < 0} {
    set row [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
    set x [lindex $ends $row]
  }
  lset ends $row [expr {$x + $width}]
  set farthest [expr {max($farthest, abs($x + $width / 2 - $pin_x))}]
  set x [expr {($x / $site_width + 1) * $site_width}]
  place_inst -name [$inst getName] -origin [list [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [expr {$bottom + $row * $row_height}]]] -status FIRM
  lappend ::held_registers [$inst getName]
}
puts [format "Held %d lane registers by their pins in %d rows, at most %.1f um off in x" \
  [llength $::held_registers] $rows [ord::dbu_to_microns $farthest]]

# MIDDLE GAP
# The rows between the two macro blocks are kept empty above the macros' lower edge. Bank read selects
# placed there drew the SRAM read data over the inner macros on M6, the only free horizontal layer over
# a macro, and global route overflowed 20 gcells at the blocks' inner corners (runs S and S2). The
# blockage is soft: repair buffers on long nets may still land there, and a hard one left 42 of them
# more than 100 rows from a legal site (DPL-0034).
set macro_floor [[$block getCoreArea] yMax]
set gap_left 0
set gap_right [[$block getCoreArea] xMax]
set middle [expr {[[$block getCoreArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_floor [expr {min($macro_floor, [$box yMin])}]
  if {[$box xMax] <= $middle} {
    set gap_left [expr {max($gap_left, [$box xMax])}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin])}]
  }
}
set gap [odb::dbBlockage_create $block $gap_left $macro_floor $gap_right [[$block getCoreArea] yMax]]
$gap setSoft
puts [format "Middle gap kept empty from %.2f to %.2f um, above %.2f um" \
  [ord::dbu_to_microns $gap_left] [ord::dbu_to_microns $gap_right] [ord::dbu_to_microns $macro_floor]]

# MOUTHS
# The south rows under each macro block's inner edge carry every wire between the outer rows and the
# middle of the die, since the macros obstruct M1 to M4 above them. Detailed route left its last
# violations there (run Y: 125 of 143 in x 70 to 90 um). A partial blockage caps the cells in each
# listed one during global placement, and global_place.tcl removes them before legalization.
set microns [$block getDbUnitsPerMicron]
set ::mouth_blockages {}
foreach {mouth_x0 mouth_y0 mouth_x1 mouth_y1} $::env(GROUP_MOUTH_REGIONS) {
  set mouth [odb::dbBlockage_create $block [expr {round($mouth_x0 * $microns)}] \
    [expr {round($mouth_y0 * $microns)}] [expr {round($mouth_x1 * $microns)}] [expr {round($mouth_y1 * $microns)}]]
  $mouth setMaxDensity $::env(GROUP_MOUTH_DENSITY)
  lappend ::mouth_blockages $mouth
  puts [format "Mouth from %.1f to %.1f um, %.1f to %.1f um, at most %s%% cells during global placement" \
    $mouth_x0 $mouth_x1 $mouth_y0 $mouth_y1 [$mouth getMaxDensity]]
}
