# Sourced by eco.tcl after global_route -start_incremental, so that the global router sees the changed nets.
# The edits are made in the first round only, on the routed parasitics, and that round routes them without
# repairs. Repairs judged after edits went wrong twice on run Z6: an estimate of changed SRAM clock nets was
# up to 30 ps off the routed one, and after the global route had been closed and opened again for the
# estimate, repair_design stopped with RSZ-0074 on a net that no edit had touched.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set setup_margin $::env(ECO_SETUP_MARGIN)
set edits 0
set earlier_round [eco_edits_made]

proc worst_slack {paths} {
  set slack 1e9
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}


if {$earlier_round} {
  puts "Edits made in an earlier round, none here"
} else {
  # FAR CLOCK SINKS
  # A register hung on a leaf buffer far away takes the leaf's long wire, and its clock slew at TT broke the
  # limit on run Z6 (61.2 ps against 60 ps at u_return/dma_rdata[94], 54 um from clkbuf_leaf_43). Such a
  # register moves to the nearest leaf buffer that drives registers and hangs behind no clock gate.
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
  set moves {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SINK_SLEW)} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} {
      puts "[get_full_name $pin]: clock slew [format %.1f [get_property $pin slew_max]] ps, not on a leaf buffer, left"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set distance 1e12
    foreach leaf $leaves {
      lassign $leaf leaf_net x y
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$length < $distance} {
        set distance $length
        set nearest $leaf_net
      }
    }
    if {$nearest eq $net} continue
    lappend moves [list $iterm $net $nearest $distance [get_property $pin slew_max]]
  }
  foreach move $moves {
    lassign $move iterm old_net new_net distance slew
    $iterm disconnect
    $iterm connect $new_net
    puts [format "%s: clock slew %.1f ps on %s, moved to %s %.1f um away" [$iterm getName /] $slew \
      [$old_net getName] [$new_net getName] [expr {$distance / double($microns)}]]
  }
  puts "Far clock sinks: [llength $moves] moved"

  # LANE REQUEST CLOCKS
  # As after the tree (post_cts.tcl), a lane request register whose input path misses while the paths that
  # it starts keep more than ECO_SKEW_SPREAD_PS over that miss is clocked later by a BUFx4 of its own leaf
  # group, about 35 ps at SS. The paths that it starts are judged before the SRAM clock delay, which can only
  # give them more. A register that would then stand more than GROUP_USEFUL_SKEW_PS after the mean
  # register arrival at any corner is left, because the sign-off bounds port register skew.
  proc launched_slack {pin} {
    return [worst_slack [find_timing_paths -from $pin -path_delay max -group_path_count 1]]
  }

  proc after_mean {} {
    lassign [::clock_arrival::measure clk_core] name latencies means
    set found {}
    dict for {register corners} $latencies {
      set worst -1e9
      dict for {corner time} $corners {
        set worst [expr {max($worst, ($time - [dict get $means $corner]) * 1e12)}]
      }
      dict set found [get_full_name $register] $worst
    }
    return $found
  }

  set offsets [after_mean]
  set late {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set name [get_full_name $pin]
    if {![regexp {^(lane_req_q|dma_wr_req_q|dma_rd_req_q)\[} $name]} continue
    set register [file dirname $name]
    set input_slack [get_property [get_pins $register/D] slack_max]
    if {$input_slack >= 0} continue
    set output_slack [launched_slack $pin]
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 1e9}]
    if {$output_slack - $input_slack <= $::env(ECO_SKEW_SPREAD_PS)
        || $offset + $::env(ECO_SKEW_STAGE_PS) > $::env(GROUP_USEFUL_SKEW_PS)} {
      puts [format "%s: input %.1f ps, launched %.1f ps, %.1f ps after the mean, left" $register $input_slack \
        $output_slack $offset]
      continue
    }
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set inserted 0
  dict for {leaf pins} $late {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name request_clkbuf_eco_$inserted -net_name request_clk_eco_$inserted
    puts "[llength $pins] lane request registers on $leaf clocked later"
    incr inserted
  }
  puts "Lane request clocks: $inserted buffers"

  # SRAM CLOCK DELAY
  # The SRAM clocks come from near the root, since hold at the macro inputs needs them early. Where a bank's
  # write data or address misses setup while its read paths keep slack, BUFx24 stages go between its clock
  # buffer and the macros. The trunk net above keeps its wires, because an estimate of a changed trunk net
  # moved half of the registers' clocks by about 45 ps on run Z6. A stage drives the climb to the pins, so it
  # costs hold at FF almost as much as it gives setup at SS (routed on run Z6: ECO_SRAM_STAGE_PS and
  # ECO_SRAM_STAGE_HOLD_PS). The count is the one that leaves the least of both misses under their margins;
  # two stages on bank 1 there left its inputs 31 ps short of hold, and the hold buffers overflowed the
  # incremental global route.
  set stage_delay $::env(ECO_SRAM_STAGE_PS)
  set stage_hold $::env(ECO_SRAM_STAGE_HOLD_PS)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set stage_master BUFx24_ASAP7_75t_L
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set delayed 0
  foreach buffer [$block getInsts] {
    if {![string match sram_clkbuf_* [$buffer getName]]} continue
    set name [$buffer getName]
    set macros {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros [$iterm getInst]
      }
    }
    set input_slack 1e9
    set hold_slack 1e9
    set read_slack 1e9
    set clock_pins {}
    foreach macro $macros {
      set macro_name [$macro getName]
      lappend clock_pins [get_pins $macro_name/clk]
      foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
        if {[get_name $pin] eq "clk"} continue
        set input_slack [expr {min($input_slack, [get_property $pin slack_max])}]
        set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
      }
      set read_slack [expr {min($read_slack, \
        [worst_slack [find_timing_paths -from [get_pins $macro_name/clk] -path_delay max -group_path_count 1]])}]
    }
    if {$input_slack >= $setup_margin} continue
    set stages 0
    set best 1e9
    for {set count 0} {$count <= 3 && $read_slack - $count * $stage_delay >= $setup_margin} {incr count} {
      set short [expr {max(0, $setup_margin - $input_slack - $count * $stage_delay)
        + max(0, $hold_margin - $hold_slack + $count * $stage_hold)}]
      if {$short < $best} {
        set best $short
        set stages $count
      }
    }
    puts [format "%s: macro inputs %.1f ps setup, %.1f ps hold, read paths %.1f ps, %d stages" $name \
      $input_slack $hold_slack $read_slack $stages]
    lassign [$buffer getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set stage_name sram_clkdly_[string range $name [string length sram_clkbuf_] end]_$stage
      set stage_y [expr {$y - ($stage + 1) * $row_height}]
      insert_buffer -buffer_cell $stage_master -load_pins $clock_pins \
        -location [list [expr {$x / double($microns)}] [expr {$stage_y / double($microns)}]] \
        -buffer_name $stage_name -net_name $stage_name
      incr delayed
    }
  }
  puts "SRAM clock delay: $delayed stages"

  # SLEW BY DRIVER SIZE
  # The nets that miss the slew limit carry an SRAM's read data to the return selects across the group, about
  # 50 fF of wire behind a BUFx2 or BUFx3. Each such buffer takes the smallest size whose loads then keep
  # ECO_SLEW_MARGIN percent under the limit, judged here on the routed wires, which a resize keeps. On run Z6
  # repair_design buffered these nets on estimated wires and left a return path at -100.5 ps. A size must fit
  # where the buffer stands, with the fillers removed: a BUFx8 that did not was moved one row by legalization,
  # and the return path through it read -80.0 ps once routed.
  # A neighbour with five or more signal pins keeps its one site of padding (padding.tcl).
  proc fits_in_place {inst master} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set box [$inst getBBox]
    set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    foreach shift [list 0 $grow [expr {$grow / 2 / $site * $site}]] {
      set x_low [expr {[$box xMin] - $shift}]
      set x_high [expr {$x_low + [$master getWidth]}]
      set free [expr {$x_low >= [[$block getCoreArea] xMin] && $x_high <= [[$block getCoreArea] xMax]}]
      foreach other $::row_insts([$box yMin]) {
        if {!$free} break
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set signals 0
        foreach mterm [[$other getMaster] getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        set pad [expr {$signals >= 5 ? $site : 0}]
        if {[$other_box xMin] - $pad < $x_high && [$other_box xMax] + $pad > $x_low} {
          set free 0
        }
      }
      if {$free} {
        return $x_low
      }
    }
    return ""
  }
  array unset ::row_insts
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend ::row_insts([[$inst getBBox] yMin]) $inst
  }
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slow_nets {}
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    dict lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin $limit]
  }
  proc worst_excess {loads margin} {
    set excess -1e9
    foreach load $loads {
      lassign $load pin limit
      set excess [expr {max($excess, [get_property [get_pins $pin] slew_max] - $limit * (1 - $margin / 100.0))}]
    }
    return $excess
  }
  set resized 0
  dict for {net loads} $slow_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set original [$inst getMaster]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} [$original getName] -> size flavour]} {
      puts "$net: driver [$original getName] is no buffer, left to repair_design"
      continue
    }
    set slack [get_property $driver slack_max]
    set chosen ""
    lassign [$inst getLocation] original_x original_y
    foreach candidate [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      set master [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$flavour]
      $inst swapMaster $original
      $inst setLocation $original_x $original_y
      set x [fits_in_place $inst $master]
      if {$x eq ""} break
      $inst swapMaster $master
      $inst setLocation $x $original_y
      if {[worst_excess $loads $::env(ECO_SLEW_MARGIN)] <= 0 && [get_property $driver slack_max] >= min($slack, $setup_margin)} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster $original
      $inst setLocation $original_x $original_y
      puts "$net: no buffer size that fits in place meets the slew, left to repair_design"
      continue
    }
    puts "$net: [$original getName] to [[$inst getMaster] getName], [llength $loads] loads"
    incr resized
  }
  puts "Slew: $resized drivers resized"

  set edits [expr {[llength $moves] + $inserted + $delayed + $resized}]
}

# PARASITICS
# Without edits every net keeps its routed parasitics, and the nets that the repairs change are estimated
# from the incremental global route.
if {!$edits} {
  estimate_parasitics -global_routing
  read_routed_parasitics
}
