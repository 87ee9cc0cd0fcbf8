source $::env(GROUP_ROOT)/flow/common/scan.tcl

# SCAN CHAINS
# Bands of 5 um, about eighteen rows, keep each serpentine pass short.
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out 5.0

# SCAN PORT BUFFERS
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  incr buffered [buffer_scan_port "scan_in\[$chain\]" $buffer_master]
  incr buffered [buffer_scan_port "scan_out\[$chain\]" $buffer_master]
}
puts "Buffered $buffered scan ports"

# PORT BUFFERS
# Each port buffer is moved onto its pin before legalization. The placer had pulled input buffers up to
# 100 um toward their loads, which left the outside BUFx2 driving the whole wire, and the lane registers
# have only 210 ps from the pin.
set block [ord::get_db_block]
set row_bottom [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_bottom
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Moved $moved port buffers onto their pins"
