# Dumps the global route's use of one layer, gcell by gcell, and the macro outlines, for scripts/gcell_map.py.
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set layer [[ord::get_db_tech] findLayer $::env(MAP_LAYER)]
set file [open $::env(MAP_CSV) w]
puts $file "kind,i,j,usage,capacity"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    puts $file "gcell,$i,$j,[$grid getUsage $layer $i $j],[$grid getCapacity $layer $i $j]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file "macro,[$grid getXIdx [$box xMin]],[$grid getYIdx [$box yMin]],[$grid getXIdx [expr {[$box xMax] - 1}]],[$grid getYIdx [expr {[$box yMax] - 1}]]"
  }
}
close $file
