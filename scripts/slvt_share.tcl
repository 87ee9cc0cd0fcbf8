set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "slvt_share: $failures failures"
    exit 1
  }
  puts "slvt_share: all checks passed"
  exit 0
}

# INPUTS
# SLVT_GROUP_DB is always judged. With SLVT_TOP_DB the top and the whole chip are judged too.
if {![info exists ::env(SLVT_GROUP_DB)] || ![info exists ::env(SLVT_LIMIT)]} {
  fail "SLVT_GROUP_DB and SLVT_LIMIT must be set"
  finish
}
set limit $::env(SLVT_LIMIT)
set group_copies [expr {[info exists ::env(SLVT_GROUP_COPIES)] ? $::env(SLVT_GROUP_COPIES) : 8}]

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

# Fill, decap, tap and end cells carry no logic and are left out, as are macros and hardened blocks.
proc count_flavours {block} {
  set counts [dict create cells 0 SL 0 L 0 R 0 other 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    set type [$master getType]
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return [list $counts $blocks]
}

proc judge {level counts} {
  global limit
  set cells [dict get $counts cells]
  if {!$cells} {
    fail "$level has no logic cells"
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set message [format "%s: %d SLVT of %d cells, %.2f%% (at most %s%%); LVT %d, RVT %d, other %d" $level \
    [dict get $counts SL] $cells $share $limit [dict get $counts L] [dict get $counts R] [dict get $counts other]]
  if {$share > $limit} {
    fail $message
  } else {
    puts "PASS $message"
  }
}

# GROUP
set group [open_block $::env(SLVT_GROUP_DB)]
lassign [count_flavours $group] group_counts
judge "[$group getName] ($::env(SLVT_GROUP_DB))" $group_counts

# TOP AND WHOLE CHIP
if {![info exists ::env(SLVT_TOP_DB)] || $::env(SLVT_TOP_DB) eq ""} {
  puts "NOTE the top and the whole chip were not judged, because SLVT_TOP_DB is not set"
  finish
}
set top [open_block $::env(SLVT_TOP_DB)]
lassign [count_flavours $top] top_counts top_blocks
judge "[$top getName] ($::env(SLVT_TOP_DB))" $top_counts

set copies [expr {[dict exists $top_blocks [$group getName]] ? [dict get $top_blocks [$group getName]] : 0}]
if {$copies != $group_copies} {
  fail "the top holds $copies instances of [$group getName], the floorplan has $group_copies"
} else {
  set chip [dict create]
  foreach key [dict keys $top_counts] {
    dict set chip $key [expr {[dict get $top_counts $key] + $copies * [dict get $group_counts $key]}]
  }
  judge "whole chip (top and $copies groups)" $chip
}
finish
