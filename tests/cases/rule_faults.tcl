# Three faults in a copy of the group: 10 um of M4 on the first trunk net below the root, far from its pins;
# the first padded cell in the list moved against its left neighbour; and an M6 wire on the 41st reserved track.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set trunk [$block findNet clknet_0_clk_core]
set wire [odb::dbSWire_create $trunk ROUTED]
odb::dbSBox_create $wire [$tech findLayer M4] 50000 40032 60000 40056 STRIPE

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set box [$inst getBBox]
set neighbour ""
foreach other [$block getInsts] {
  set master [$other getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || $other eq $inst} continue
  set near [$other getBBox]
  if {[$near yMin] == [$box yMin] && [$near xMax] <= [$box xMin] &&
      ($neighbour eq "" || [$near xMax] > [[$neighbour getBBox] xMax])} {
    set neighbour $other
  }
}
$inst setLocation [[$neighbour getBBox] xMax] [$box yMin]
puts "Moved [$inst getName] against [$neighbour getName]"

set m6 [$tech findLayer M6]
set track [lindex [[$block findTrackGrid $m6] getGridY] 160]
set wire [odb::dbSWire_create [[$block findBTerm {req_valid[0]}] getNet] ROUTED]
odb::dbSBox_create $wire $m6 100000 [expr {$track - 16}] 110000 [expr {$track + 16}] STRIPE
write_db $::env(CASE_OUT)
