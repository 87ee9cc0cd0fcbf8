set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $microns}]
set die_height [expr {double([[$block getDieArea] yMax]) / $microns}]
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
# Spine inputs, return outputs and control pins are on the south edge, spread over its whole width so
# that the top's trunks over a group are no denser than its free M7 tracks. Each request lane sits beside
# its own return lane, with the return bits interleaved evenly among the request bits, lanes 0 to 7 to
# the west and 8 to 15 to the east, and the DMA lanes, clock, reset and test pins between them. Every
# spine output is on the north edge straight above its input.
proc bits {port low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Both lists in their own order, the second spread evenly through the first.
proc interleave {first second} {
  set total [expr {[llength $first] + [llength $second]}]
  set merged {}
  set taken 0
  for {set index 0} {$index < $total} {incr index} {
    if {$taken < [llength $second] && ($index + 1) * [llength $second] >= ($taken + 1) * $total} {
      lappend merged [lindex $second $taken]
      incr taken
    } else {
      lappend merged [lindex $first [expr {$index - $taken}]]
    }
  }
  return $merged
}

proc lane_pins {lane} {
  set request [concat \
    [bits req_valid $lane $lane] \
    [bits req_write $lane $lane] \
    [bits req_bank [expr {$lane * 5}] [expr {$lane * 5 + 4}]] \
    [bits req_addr [expr {$lane * 9}] [expr {$lane * 9 + 8}]] \
    [bits req_wdata [expr {$lane * 64}] [expr {$lane * 64 + 63}]]]
  return [interleave $request [bits rsp_rdata [expr {$lane * 64}] [expr {$lane * 64 + 63}]]]
}

proc dma_pins {half} {
  set request [concat \
    [bits dma_wr_valid $half $half] \
    [bits dma_wr_pair [expr {$half * 4}] [expr {$half * 4 + 3}]] \
    [bits dma_wr_addr [expr {$half * 9}] [expr {$half * 9 + 8}]] \
    [bits dma_wr_data [expr {$half * 64}] [expr {$half * 64 + 63}]] \
    [bits dma_rd_valid $half $half] \
    [bits dma_rd_pair [expr {$half * 4}] [expr {$half * 4 + 3}]] \
    [bits dma_rd_addr [expr {$half * 9}] [expr {$half * 9 + 8}]]]
  return [interleave $request [bits dma_rdata [expr {$half * 64}] [expr {$half * 64 + 63}]]]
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

set spine_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match spine_out_* [$bterm getName]]} {
    lappend spine_outputs [$bterm getName]
  }
}
set ordered [llength $order]
set ports [llength [$block getBTerms]]
if {$ordered + [llength $spine_outputs] != $ports || [llength [lsort -unique $order]] != $ordered} {
  error "pin order lists $ordered pins and [llength $spine_outputs] spine outputs, the design has $ports ports"
}

# SOUTH EDGE
# Each pin takes the M3 track nearest its even share of the edge, at least two tracks from the next, and
# both ends stay a macro halo inside the die. The clock keeps its slot in the row but is drawn on M6.
# The macros' pin channels are full of the banks' own wires, and a spine input under one would send its
# feed-through up the channel or make it jog over the macros, where M6 is the only horizontal layer, so the
# slots under the channels go to return and control pins.
set ::channels {}
foreach x $pair_x {
  lappend ::channels [list [expr {$x + $macro_width - 0.5}] [expr {$x + $macro_width + $channel + 0.5}]]
}
proc under_channel {x} {
  foreach span $::channels {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set edge_tracks {}
foreach track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX] {
  if {$track_x >= $halo_x * $microns && $track_x <= ($die_width - $halo_x) * $microns} {
    lappend edge_tracks $track_x
  }
}
set track_step [expr {double([llength $edge_tracks] - 1) / ($ordered - 1)}]
if {$track_step < 2.0} {
  error "$ordered pins need two M3 tracks each, the edge has [llength $edge_tracks]"
}
set slots {}
for {set index 0} {$index < $ordered} {incr index} {
  lappend slots [expr {[lindex $edge_tracks [expr {round($index * $track_step)}]] / double($microns)}]
}

# The spine inputs, in their order, take an even share of the slots outside the channels, and the other pins,
# in theirs, take the rest, so both stay spread and keep the lanes' order.
set spine_inputs [lmap name $spine_outputs {string range $name [string length spine_out_] end}]
set spine_list {}
set other_list {}
foreach name $order {
  if {$name in $spine_inputs} {
    lappend spine_list $name
  } else {
    lappend other_list $name
  }
}
set open_slots [llength [lsearch -all -not [lmap x $slots {under_channel $x}] 1]]
if {[llength $spine_list] > $open_slots} {
  error "[llength $spine_list] spine inputs, only $open_slots slots outside the pin channels"
}
set order {}
set open_seen 0
set spine_taken 0
set other_taken 0
foreach x $slots {
  if {![under_channel $x]} {
    incr open_seen
    if {$spine_taken < [llength $spine_list] && $open_seen * [llength $spine_list] >= ($spine_taken + 1) * $open_slots} {
      lappend order [lindex $spine_list $spine_taken]
      incr spine_taken
      continue
    }
  }
  lappend order [lindex $other_list $other_taken]
  incr other_taken
}
if {$spine_taken != [llength $spine_list] || $other_taken != [llength $other_list]} {
  error "pin slots: $spine_taken of [llength $spine_list] spine inputs and $other_taken of [llength $other_list] others placed"
}

set south_x [dict create]
foreach name $order x $slots {
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  dict set south_x $name $x
  if {$name eq "clk_core"} {
    set clock_x $x
  } else {
    place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.3} -force_to_die_boundary
  }
}
puts [format "%d south pins from x %.3f to %.3f um, %.2f M3 tracks apart, %d slots outside the pin channels" \
  $ordered [expr {[lindex $edge_tracks 0] / double($microns)}] [expr {[lindex $edge_tracks end] / double($microns)}] \
  $track_step $open_slots]

# NORTH EDGE
# A spine output takes the free M5 track nearest its input's x. M5 is free over the macros, whose
# obstructions end at M4, but the supply straps take some of its tracks, and M5 is the only way up there,
# so the pins are kept off the straps' tracks and nothing more. A margin of 0.45 um round each pair
# crowded the outputs into the rest and left 190 gcells of M5 overflow over the macros.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set strap_pitch [expr {round($::env(GROUP_STRAP_PITCH) * $microns)}]
set strap_offset [expr {round(($::env(GROUP_STRAP_OFFSET) - $::env(GROUP_STRAP_WIDTH) / 2) * $microns)}]
set strap_span [expr {round((2 * $::env(GROUP_STRAP_WIDTH) + $::env(GROUP_STRAP_SPACING)) * $microns)}]
set strap_keepout [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
set used [dict create]
set moved 0
set farthest 0
foreach name [lsort -dictionary $spine_outputs] {
  set input [string range $name [string length spine_out_] end]
  if {![dict exists $south_x $input]} {
    error "spine output $name has no input pin $input"
  }
  set want [expr {round([dict get $south_x $input] * $microns)}]
  set nearest [expr {round(double($want - [lindex $m5_tracks 0]) / $m5_pitch)}]
  set found ""
  for {set step 0} {$step < 200 && $found eq ""} {incr step} {
    foreach candidate [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$candidate < 0 || $candidate >= [llength $m5_tracks]} continue
      set track_x [lindex $m5_tracks $candidate]
      if {$track_x < $halo_x * $microns || $track_x > ($die_width - $halo_x) * $microns} continue
      set phase [expr {($track_x - $strap_offset) % $strap_pitch}]
      if {$phase > $strap_pitch - $strap_keepout || $phase < $strap_span + $strap_keepout} continue
      if {[under_channel [expr {$track_x / double($microns)}]]} continue
      if {[dict exists $used $candidate]} continue
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    error "no free M5 track near x [expr {$want / double($microns)}] um for $name"
  }
  dict set used $found 1
  set shift [expr {abs([lindex $m5_tracks $found] - $want)}]
  if {$shift > $m5_pitch} {
    incr moved
  }
  set farthest [expr {max($farthest, $shift)}]
  set x [expr {[lindex $m5_tracks $found] / double($microns)}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.3} -force_to_die_boundary
}
puts [format "%d spine outputs on the north edge, %d more than one M5 track off their input, at most %.3f um" \
  [llength $spine_outputs] $moved [expr {$farthest / double($microns)}]]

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
