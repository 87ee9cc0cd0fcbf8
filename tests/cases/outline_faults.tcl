# The group's outline grows by 15% in width, as a group sized for 40% would (below the planned 46%),
# and u_group1 moves 2.4 um north, which widens its channel to u_group0 to 14.3 um.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_GROUP_DB)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set wider [expr {round([$die xMax] * 0.15 / 54) * 54}]
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]
$block setDieArea $box
$box init [$core xMin] [$core yMin] [expr {[$core xMax] + $wider}] [$core yMax]
$block setCoreArea $box
odb::write_db $db $::env(CASE_GROUP_OUT)

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_TOP_DB)
set block [[$db getChip] getBlock]
set group [$block findInst u_group1]
lassign [$group getLocation] x y
$group setPlacementStatus PLACED
$group setLocation $x [expr {$y + 2400}]
$group setPlacementStatus FIRM
odb::write_db $db $::env(CASE_TOP_OUT)
