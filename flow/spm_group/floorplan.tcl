set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $microns}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $microns}]

# MACROS
# Each bank is a facing pair around a 7 um pin channel, the left macro mirrored so that both pin edges
# face the channel and the two share address and data wires straight across it. Banks 0 and 1 stand at
# the west end of the north edge and banks 2 and 3 at the east end, backs together inside each block.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set path [split [$inst getName] ./]
    dict lappend banks [join [lrange $path 0 end-2] .] [$inst getName]
    set master [$inst getMaster]
  }
}
if {[dict size $banks] != 4} {
  error "expected four banks of two fakeram_256x64, found [dict size $banks]: [dict keys $banks]"
}

set macro_width [expr {double([$master getWidth]) / $microns}]
set macro_height [expr {double([$master getHeight]) / $microns}]
set channel 7.0
set pair_width [expr {2 * $macro_width + $channel}]
set block_width [expr {2 * $pair_width}]
# The macro origin sits on the M4 track pitch, so its pins land on tracks, with the top just under the last row.
set macro_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set pair_x [list 0.0 $pair_width [expr {$die_width - $block_width}] [expr {$die_width - $pair_width}]]

set bank 0
foreach key [lsort -dictionary [dict keys $banks]] {
  lassign [lsort -dictionary [dict get $banks $key]] left right
  if {$right eq ""} {
    error "bank $key has one macro"
  }
  set x [lindex $pair_x $bank]
  lassign [lrange $::env(MACRO_ORIENTATIONS) [expr {2 * $bank}] [expr {2 * $bank + 1}]] left_orient right_orient
  place_macro -macro_name $left -location [list $x $macro_y] -orientation $left_orient
  place_macro -macro_name $right -location [list [expr {$x + $macro_width + $channel}] $macro_y] -orientation $right_orient
  puts "Bank $bank: $left ($left_orient), $right ($right_orient) at x $x um"
  incr bank
}

# HALOS AND CHANNELS
# The halo is wider than half a pin channel, so tapcell leaves no row segment inside a channel, and the
# blockage over each block keeps the channels clear of cells for the shared wires and read outputs.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach {x_low x_high} [list 0.0 $block_width [expr {$die_width - $block_width}] $die_width] {
  create_blockage -region [list [expr {max($x_low - $halo_x, 0.0)}] [expr {$macro_y - $halo_y}] \
    [expr {min($x_high + $halo_x, $die_width)}] $core_top]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [expr {round($halo_x * $microns)}] [expr {round($halo_y * $microns)}] \
      [expr {round($halo_x * $microns)}] [expr {round($halo_y * $microns)}]
  }
}

# PINS
# Every pin is on the south edge. Each request lane sits beside its own return lane, lanes 0 to 7 to the
# west and 8 to 15 to the east, with the DMA lanes, clock, reset and test pins between them.
proc bits {port low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc lane_pins {lane} {
  return [concat \
    [bits req_valid $lane $lane] \
    [bits req_write $lane $lane] \
    [bits req_bank [expr {$lane * 5}] [expr {$lane * 5 + 4}]] \
    [bits req_addr [expr {$lane * 9}] [expr {$lane * 9 + 8}]] \
    [bits req_wdata [expr {$lane * 64}] [expr {$lane * 64 + 63}]] \
    [bits rsp_rdata [expr {$lane * 64}] [expr {$lane * 64 + 63}]]]
}

proc dma_pins {half} {
  return [concat \
    [bits dma_wr_valid $half $half] \
    [bits dma_wr_pair [expr {$half * 4}] [expr {$half * 4 + 3}]] \
    [bits dma_wr_addr [expr {$half * 9}] [expr {$half * 9 + 8}]] \
    [bits dma_wr_data [expr {$half * 64}] [expr {$half * 64 + 63}]] \
    [bits dma_rd_valid $half $half] \
    [bits dma_rd_pair [expr {$half * 4}] [expr {$half * 4 + 3}]] \
    [bits dma_rd_addr [expr {$half * 9}] [expr {$half * 9 + 8}]] \
    [bits dma_rdata [expr {$half * 64}] [expr {$half * 64 + 63}]]]
}

set order {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend order {*}[lane_pins $lane]
}
lappend order {*}[dma_pins 0]
lappend order {*}[bits scan_in 0 3] scan_en test_mode rst_core_n {*}[bits group_id 0 2] clk_core
lappend order {*}[bits scan_out 0 3]
lappend order {*}[dma_pins 1]
for {set lane 8} {$lane < 16} {incr lane} {
  lappend order {*}[lane_pins $lane]
}

set ordered [llength $order]
set ports [llength [$block getBTerms]]
if {$ordered != $ports || [llength [lsort -unique $order]] != $ports} {
  error "pin order lists $ordered pins, the design has $ports ports"
}

# Two M3 tracks a pin, centred on the edge. The clock keeps its slot in the row but is drawn on M6.
set track 0.036
set pin_pitch [expr {2 * $track}]
set x [expr {0.009 + round(($die_width - $ordered * $pin_pitch) / 2 / $track) * $track}]
foreach name $order {
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  if {$name eq "clk_core"} {
    set clock_x $x
  } else {
    place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.3} -force_to_die_boundary
  }
  set x [expr {$x + $pin_pitch}]
}

# CLOCK PIN
# The top's trunk stays on M6 and M7 and drops onto the clock pin from M7 by V6, so the pin lies on the
# second M6 track from the south edge, the first one that is not reserved. It spans five M7 tracks.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set clock_y [lindex $m6_tracks [expr {$::env(RESERVED_PHASE) == 1 ? 2 : 1}]]
set half_width [expr {[$m6 getWidth] / 2}]
set clock_half_length [expr {round(0.16 * $microns)}]
set clock_center [expr {round($clock_x * $microns)}]
set clock_port [$block findBTerm clk_core]
foreach bpin [$clock_port getBPins] {
  odb::dbBPin_destroy $bpin
}
set clock_pin [odb::dbBPin_create $clock_port]
odb::dbBox_create $clock_pin $m6 [expr {$clock_center - $clock_half_length}] [expr {$clock_y - $half_width}] \
  [expr {$clock_center + $clock_half_length}] [expr {$clock_y + $half_width}]
$clock_pin setPlacementStatus FIRM
puts "clk_core on M6 at x [expr {$clock_center / double($microns)}] um, track y [expr {$clock_y / double($microns)}] um"
