set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "partition_outline: $failures failures"
    exit 1
  }
  puts "partition_outline: all checks passed"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    fail "$path holds no block"
    finish
  }
  return $block
}

proc um {value} {
  global microns
  return [expr {$value / double($microns)}]
}

set group_path [expr {[info exists ::env(OUTLINE_GROUP_DB)] ? $::env(OUTLINE_GROUP_DB) : ""}]
set top_path [expr {[info exists ::env(OUTLINE_TOP_DB)] ? $::env(OUTLINE_TOP_DB) : ""}]
if {$group_path eq "" && $top_path eq ""} {
  fail "name OUTLINE_GROUP_DB, OUTLINE_TOP_DB or both"
  finish
}

# GROUP UTILIZATION
# Logic cells and macros over the core, as the outline was sized. Fill, decap and taps are left out.
if {$group_path ne ""} {
  set target [setting UTILIZATION_TARGET]
  set margin [setting UTILIZATION_MARGIN]
  set block [open_block $group_path]
  set microns [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![string match CORE_SPACER* $type] && ![string match CORE_WELLTAP* $type] && ![string match ENDCAP* $type]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0 || !$cells} {
    fail "$group_path has no core area or no cells"
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set square [expr {double($microns) * $microns}]
    set message [format "%s utilization %.1f%%: %d cells %.0f um2 and %d macros %.0f um2 over a core of %.0f um2 (%.3f x %.3f um),\
      planned %s%% and at most %s points above" [$block getName] $utilization $cells [expr {$cell_area / $square}] $macros \
      [expr {$macro_area / $square}] [expr {$core_area / $square}] [um [$core dx]] [um [$core dy]] $target $margin]
    if {$utilization < $target || $utilization > $target + $margin} {
      fail $message
    } else {
      puts "PASS $message"
    }
  }
}

if {$top_path eq ""} {
  puts "NOTE the top's channels were not judged, because OUTLINE_TOP_DB is not set"
  finish
}

# TOP CHANNELS
set limit [setting CHANNEL_LIMIT]
set names [setting GROUP_INSTANCES]
set block [open_block $top_path]
set microns [$block getDbUnitsPerMicron]
set limit_dbu [expr {round($limit * $microns)}]
set boxes [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    fail "$name is not placed in $top_path"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $boxes] != [llength $names]} {
  finish
}

# The notch is the die corner that is neither at the origin nor on the outer edges. The top logic row sits on its
# south edge and is as tall as a group.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch_y ""
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_y [$point y]
  }
}
if {$notch_y eq ""} {
  fail "the die of $top_path has no notch, so the top logic row cannot be found"
  finish
}

# Groups that share their west edge form a column, south to north.
set columns [dict create]
dict for {name box} $boxes {
  dict lappend columns [lindex $box 0] [list [lindex $box 1] $name]
}
set column_edges [lsort -integer [dict keys $columns]]

proc judge_channel {label gap} {
  global limit limit_dbu
  set message [format "%s: channel %.3f um (at most %s)" $label [um $gap] $limit]
  if {$gap < 0 || $gap > $limit_dbu} {
    fail $message
  } else {
    puts "PASS $message"
  }
}

foreach edge $column_edges {
  set column [lsort -integer -index 0 [dict get $columns $edge]]
  set previous ""
  foreach entry $column {
    set name [lindex $entry 1]
    lassign [dict get $boxes $name] x_low y_low x_high y_high
    if {$previous ne ""} {
      lassign [dict get $boxes $previous] - - - below_top
      if {$below_top <= $notch_y && $y_low > $notch_y} {
        set row_top [expr {$notch_y + ($y_high - $y_low)}]
        puts [format "NOTE %s to %s: strip under the notch %.3f um, top logic row %.3f um" $previous $name \
          [um [expr {$notch_y - $below_top}]] [um [expr {$y_high - $y_low}]]]
        judge_channel "top logic row to $name" [expr {$y_low - $row_top}]
      } else {
        judge_channel "$previous to $name" [expr {$y_low - $below_top}]
      }
    }
    set previous $name
  }
}

# Between the columns, each group faces the group of the next column that shares its rows.
foreach west $column_edges east [lrange $column_edges 1 end] {
  if {$east eq ""} break
  foreach entry [dict get $columns $east] {
    set name [lindex $entry 1]
    lassign [dict get $boxes $name] x_low y_low x_high y_high
    foreach other [dict get $columns $west] {
      set neighbour [lindex $other 1]
      lassign [dict get $boxes $neighbour] other_x_low other_y_low other_x_high other_y_high
      if {$other_y_low < $y_high && $y_low < $other_y_high} {
        judge_channel "$neighbour to $name" [expr {$x_low - $other_x_high}]
      }
    }
  }
}

# EDGE STRIPS
set south [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 1}]]
set west [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 0}]]
set east [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 2}]]
set north [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 3}]]
puts [format "NOTE strips: south %.3f um, west %.3f um, east %.3f um, north %.3f um" [um [expr {$south - [$die yMin]}]] \
  [um [expr {$west - [$die xMin]}]] [um [expr {[$die xMax] - $east}]] [um [expr {[$die yMax] - $north}]]]
finish
