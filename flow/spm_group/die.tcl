source $::env(GROUP_ROOT)/flow/common/scan.tcl
source $::env(GROUP_ROOT)/flow/common/vt.tcl

# SCAN FLOPS
swap_scan_flops scan_en

# THRESHOLD VOLTAGE
# The specification allows SLVT on at most a quarter of the cells. Synthesis alone gave about that
# share, so every cell starts as LVT and repair puts SLVT back on the paths that need it.
swap_flavour SL L

# DIE SIZE
# The outline holds cells and macros at the planned utilization, scan flops counted. The height is the
# top's row pitch and a multiple of four M6 tracks, so the reserved tracks keep their phase from group
# to group. The width is a multiple of 0.432 um, which both the site and the M5 pitch divide.
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
set height $::env(GROUP_HEIGHT)
set grid 0.432
set width [expr {ceil($area / ($::env(GROUP_UTILIZATION) / 100.0) / $height / $grid) * $grid}]
puts [format "Cells and macros %.0f um2, die %.3f x %.3f um" $area $width $height]

# The rows stop two rows short of both edges. pdngen leaves out every rail via that would touch a pin,
# so a ground rail beside the south edge's M3 pins was fed only from its ends and dropped 17% in the
# middle, and with the spine outputs on the north edge the last row's ground rail got no via at all.
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0.54 $width [expr {$height - 0.54}]"
