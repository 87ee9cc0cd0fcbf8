# Two faults in a copy of the top: an M7 obstruction 2 um wide and 50 um long over the west column, which covers
# eight reserved tracks, and an M5 obstruction that starts 4 um west of the notch and ends 1 um inside it.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] ni [list [$die xMin] [$die xMax]] && [$point y] ni [list [$die yMin] [$die yMax]]} {
    set notch_x [$point x]
    set notch_y [$point y]
  }
}

odb::dbObstruction_create $block [$tech findLayer M7] 100000 200000 102000 250000
odb::dbObstruction_create $block [$tech findLayer M5] [expr {$notch_x - 4000}] [expr {$notch_y + 50000}] \
  [expr {$notch_x + 1000}] [expr {$notch_y + 52000}]
write_db $::env(CASE_OUT)
