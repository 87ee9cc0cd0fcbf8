source $::env(GROUP_ROOT)/flow/common/scan.tcl

# LANE REGISTERS
# Held by their pins during global placement (flow/spm_group/pre_place.tcl), now free to legalize.
set block [ord::get_db_block]
foreach name $::held_registers {
  [$block findInst $name] setPlacementStatus PLACED
}

# MOUTHS
# The partial blockages of pre_place.tcl served global placement only.
foreach mouth $::mouth_blockages {
  odb::dbBlockage_destroy $mouth
}

# SCAN CHAINS
# Bands of 5 um, about eighteen rows, keep each serpentine pass short.
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out 5.0

# SCAN PORT BUFFERS
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  incr buffered [buffer_scan_port "scan_in\[$chain\]" $buffer_master]
  incr buffered [buffer_scan_port "scan_out\[$chain\]" $buffer_master]
}
puts "Buffered $buffered scan ports"

# FEED-THROUGH BUFFERS
# buffer_ports hangs each spine output's buffer on the input buffer, which also drives the bank decode and the
# lane register, so the feed-through took the decode's load. Each output buffer is fed from the input pin
# instead, and drives the wire up to the north edge itself. It stands at its pin's x in the rows just under the
# macros' halo, not by the pin: with all of them in the south rows beside the port buffers, lane registers and
# their hold buffers, detailed route was left with 5,279 violations there after nine rounds.
set feed_master [[ord::get_db] findMaster $::env(GROUP_FEED_BUFFER)]
set macro_floor [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_floor [expr {min($macro_floor, [[$inst getBBox] yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feed_top [expr {$macro_floor - round($::env(GROUP_FEED_CLEARANCE) * [$block getDbUnitsPerMicron])}]
set feed_ends [lrepeat 12 0]
set feeds {}
set fed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match spine_out_* $name]} continue
  set driver [[$bterm getNet] getFirstOutput]
  set input_net [[$block findBTerm [string range $name [string length spine_out_] end]] getNet]
  if {$driver eq "NULL" || $input_net eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "$name has no output buffer to feed from its input"
  }
  set buffer [$driver getInst]
  set feed_input [$buffer findITerm A]
  $feed_input disconnect
  $feed_input connect $input_net
  $buffer swapMaster $feed_master
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lappend feeds [list $buffer $pin_x]
  incr fed
}
foreach feed [lsort -integer -index 1 $feeds] {
  lassign $feed buffer pin_x
  set width [expr {[$feed_master getWidth] * 2}]
  set x [expr {$pin_x - $width / 2}]
  set row [lsearch -exact $feed_ends [tcl::mathfunc::min {*}$feed_ends]]
  for {set r 0} {$r < [llength $feed_ends]} {incr r} {
    if {[lindex $feed_ends $r] <= $x} {
      set row $r
      break
    }
  }
  set x [expr {max($x, [lindex $feed_ends $row])}]
  lset feed_ends $row [expr {$x + $width}]
  $buffer setLocation $x [expr {$feed_top - ($row + 1) * $row_height}]
  $buffer setPlacementStatus PLACED
}
puts "Fed $fed spine output buffers from their input pins"

# PORT BUFFERS
# Each port buffer is moved onto its pin before legalization. The placer had pulled input buffers up to
# 100 um toward their loads, which left the outside BUFx2 driving the whole wire, and the lane registers
# have only 210 ps from the pin. The port net of an input with a feed-through has two buffers, and only the
# input buffer moves to the pin.
set row_bottom [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match spine_out_* [$bterm getName]]} continue
  set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $buffers] > 2 || [lsearch -not -regexp [lmap inst $buffers {[$inst getMaster] getName}] {^BUF}] >= 0} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach inst $buffers {
    set driven [[[$inst findITerm Y] getNet] get1stBTerm]
    if {$driven ne "NULL" && [string match spine_out_* [$driven getName]]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_bottom
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Moved $moved port buffers onto their pins"
