# SRAM CLOCK PINS
# Each bank gets a buffer of its own at the mouth of its pin channel, fed from the tree above the leaf
# of the nearest flop, so the leaf keeps its load.
# Hung straight on a leaf, the 44 um climb to the pins and their 25 fF each made that leaf 147 ps late
# at FF.
# A leaf qualifies only if buffers alone lead back to clk_core, so a macro never hangs behind a clock gate.
proc ungated_leaf {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend flops [list $inst $x $y]
  }
}

set banks {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  dict lappend banks [join [lrange [split $name ./] 0 end-2] .] [$block findInst $name]
}

# The two clock pins of a bank load 50 fF, so the buffer is the tree's own leaf buffer.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set bank 0
foreach key [lsort -dictionary [dict keys $banks]] {
  set macros [dict get $banks $key]
  set mouth_x 0
  set mouth_y [[$block getCoreArea] yMax]
  foreach macro $macros {
    lassign [[$macro findITerm clk] getAvgXY] found x y
    set mouth_x [expr {$mouth_x + $x / [llength $macros]}]
    set mouth_y [expr {min($mouth_y, [[$macro getBBox] yMin] - [[$macro getHalo] yMin])}]
  }
  set mouth_y [expr {$mouth_y - round(0.27 * $microns)}]

  set ranked {}
  foreach flop $flops {
    lassign $flop inst flop_x flop_y
    lappend ranked [list [expr {abs($flop_x - $mouth_x) + abs($flop_y - $mouth_y)}] $inst]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[ungated_leaf $net]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "no ungated clock leaf for bank $key"
  }

  # The buffer and the climb to the pins take about 90 ps, so a buffer on the leaf itself clocked the
  # macros 60 ps after their flops. The hold buffers that this forced into the select chains cost the
  # lane to macro paths up to 150 ps, so the buffer is fed from two levels nearer the root.
  set feed $leaf
  for {set level 0} {$level < 2 && ![llength [$feed getBTerms]]} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set feed [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$bank]
  $buffer setLocation [expr {round($mouth_x)}] $mouth_y
  $buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block sram_clk_$bank]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_clock
  foreach macro $macros {
    [$macro findITerm clk] connect $sram_clock
  }
  global_connect
  puts "Bank $key: [llength $macros] SRAM clock pins on [$sram_clock getName], fed from [$feed getName] above [$leaf getName]"
  incr bank
}

# RETURN DRIVERS
# A return register's QN inverter drives the wire to its output buffer at the pin, up to 60 um away.
# Timing repair left these at INVx1 (run N: dma_rdata[117] at -38.8 ps on the global route, +24.1 ps
# with an INVx4), so they are sized before repair, ahead of the parasitics estimate, which an
# odb swap would leave inconsistent (EST-0104).
set sized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match spine_out_* [$bterm getName]]} continue
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set driver [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[regexp {^INVx1_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> flavour]} {
    $driver swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_$flavour]
    incr sized
  }
}
puts "Return drivers: $sized inverters sized to INVx4"

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
estimate_parasitics -placement

# LANE REQUEST CLOCKS
# The bank decode ahead of each lane request register misses its port budget while the arbiter paths
# that the register starts keep slack (run U: -52.5 ps against +34.8 ps on lane_req_q[30], -44.1
# against +68.8 on lane_req_q[62]). Where the two differ by more than 30 ps, the registers of a leaf
# get a clock buffer of their own, which moves them about 35 ps later.
proc arbiter_slack {pin} {
  set slack 1e9
  foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}
set late {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set name [get_full_name $pin]
  if {![regexp {^(lane_req_q|dma_wr_req_q|dma_rd_req_q)\[} $name]} continue
  set register [file dirname $name]
  set input_slack [get_property [get_pins $register/D] slack_max]
  set output_slack [arbiter_slack $pin]
  if {$input_slack < 0 && $output_slack - $input_slack > 30} {
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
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
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name request_clkbuf_$inserted -net_name request_clk_$inserted
  puts "[llength $pins] lane request registers on $leaf clocked later"
  incr inserted
}
puts "Lane request clocks: $inserted buffers"
if {$inserted} {
  read_sdc $::env(GROUP_SDC)
  estimate_parasitics -placement
}

# The lane request registers take input port paths, and the sign-off holds every port register within
# 5% of the period (46.9 ps) of the mean register arrival at each corner. A buffer on a leaf that was
# already late put eight of them 56.2 ps after the mean at SS (run Z2, routed, after one ECO round), and
# their later clock also drew hold buffers onto their input paths. A buffer whose registers end more than
# GROUP_USEFUL_SKEW_PS after the mean at any corner of this estimate is taken out again; the registers
# then go back on their leaf, and repair works on their input paths instead.

# {register clock iterm: ps}, the latest of its latency less the mean at each corner.
proc after_mean {} {
  lassign [::clock_arrival::measure clk_core] name latencies means
  set found {}
  dict for {register corners} $latencies {
    set worst -1e9
    dict for {corner time} $corners {
      set worst [expr {max($worst, ($time - [dict get $means $corner]) * 1e12)}]
    }
    dict set found [sta::sta_to_db_pin $register] $worst
  }
  return $found
}
set bound $::env(GROUP_USEFUL_SKEW_PS)
set removed 0
set offsets [after_mean]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match request_clkbuf_* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] != $inserted} {
  error "[llength $buffers] lane request clock buffers found, $inserted inserted"
}
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  set late -1e9
  set pins 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    if {![dict exists $offsets $iterm]} {
      error "no clock latency at [$iterm getName /]"
    }
    set late [expr {max($late, [dict get $offsets $iterm])}]
    incr pins
  }
  if {$late <= $bound} {
    puts [format "%s: %d registers %.1f ps after the mean, kept" [$buffer getName] $pins $late]
    continue
  }
  set name [$buffer getName]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  puts [format "%s: %d registers %.1f ps after the mean, taken out" $name $pins $late]
  incr removed
}
puts "Lane request clocks: $removed of $inserted buffers taken out at a bound of $bound ps"
if {$removed} {
  read_sdc $::env(GROUP_SDC)
  estimate_parasitics -placement
}
report_clock_skew

# TIMING REPAIR
# Hold is repaired with the LVT delay cells too, which the platform bars with every *xp* cell. The SRAM
# pins want 50 ps of hold, and buffers alone ran into the resizer's buffer limit (RSZ-0060).
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
