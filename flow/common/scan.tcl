# FLOP SWAP
# Every plain rising-edge flop becomes the SDFH of its drive strength. SDFH has only QN, as DFFHQN has,
# so the data path keeps its polarity and the chains invert at each stage.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> strength flavour]} {
      set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDF)} $name]} {
      if {[string match SDFH* $name]} continue
      error "[$inst getName] is a $name, which has no scan twin in the kit"
    } else {
      continue
    }
    set flop [replace_master $inst $scan_master]
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Swapped $swapped flops to SDFH, scan enable on $scan_enable"
  return $swapped
}

# swapMaster refuses a master with more pins (ODB-0045), so the flop is rebuilt with its old connections.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

# CHAIN STITCHING
# Flops are split into equal columns from west to east, one chain a column. Each chain climbs the west
# half of its column and comes down the east half in serpentines over bands of rows, so that every link
# is short and both ends lie near the scan pins on the south edge.
proc stitch_scan_chains {chain_count scan_in scan_out band_height} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set band [ord::microns_to_dbu $band_height]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set ordered {}
    foreach half [list [lrange $column 0 [expr {$middle - 1}]] [lrange $column $middle end]] direction {1 -1} {
      set keyed {}
      foreach flop $half {
        lassign $flop inst x y
        set row [expr {$direction * ($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $key]
      }
      set keyed [lsort -integer -index 2 $keyed]
      lappend ordered {*}[lsort -integer -index 1 $keyed]
    }

    set source [scan_source_net "$scan_in\[$chain\]"]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $source
      }
    }
    drive_scan_output "$scan_out\[$chain\]" $source
    puts "Chain $chain: [llength $ordered] flops from $scan_in\[$chain\] to $scan_out\[$chain\]"
  }
}

# The net that feeds the chain: the port's own net, or the output of the port buffer on it.
proc scan_source_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
      return [[buffer_output [$iterm getInst]] getNet]
    }
  }
  return $net
}

# A tied scan output is cut from its tie cell, through any port buffer, and joined to the last flop.
proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set load_net [$bterm getNet]
  set load $bterm
  while {$load_net ne "NULL"} {
    set driver [driver_iterm $load_net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set load [buffer_input $inst]
      set load_net [$load getNet]
      continue
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $load disconnect
      if {[llength [$load_net getITerms]] == 1 && [llength [$load_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $load_net
      }
    } else {
      error "$port is driven by [$inst getName], not by a tie cell"
    }
    break
  }
  $load connect $net
}

# PORT BUFFERS
# buffer_ports runs before the chains exist, while the scan inputs have no load and the scan outputs are
# tied, so it leaves the scan ports bare. A bare port puts its pin wire and the outside load on a flop.
proc buffer_scan_port {port_name master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set outer [$port getNet]
  set iterms [$outer getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    return 0
  }

  set stem [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set inner [odb::dbNet_create $block ${stem}_buffered]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $port disconnect
    $port connect $inner
  }
  [buffer_input $buffer] connect $outer
  [buffer_output $buffer] connect $inner
  return 1
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  return [$inst findITerm A]
}

proc buffer_output {inst} {
  return [$inst findITerm Y]
}
