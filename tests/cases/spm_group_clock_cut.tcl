# One lane data flop loses its clock pin, as if its clock gate stayed shut in shift. Its chain then
# passes nothing on, and the scan shift check must fail on that chain.
set flop [$block findInst {lane_wdata\[503\]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "the lane data flop is not in the database"
}
[$flop findITerm CLK] disconnect
