# The read grant of lane 3 in bank 0 keeps its own state in place of its synchronous reset, so
# lane 3 of rsp_rdata stays unknown after reset and the four-state check must fail on it.
set flop [$block findInst {g_bank\[0\].u_bank/lane_read_q\[3\]$_SDFF_PN0_}]
if {$flop eq "NULL"} {
  error "the read grant flop of lane 3 in bank 0 is not in the database"
}
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
