source $::env(GLEN_COMMON)/rules.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RESERVED M7 TRACKS
# One M7 track in four over the whole outline belongs to the SoC's nets. They are obstructed before the grid is
# drawn, and every M7 supply line below sits on a free track, one track wide, so none of them touches a reserved one.
reserve_tracks M7 4 0

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# VDD and VSS alternate on M5 every 5.4 um too. As a pair, their M2 to M5 via stacks left two M4 pads in every
# 0.54 um of one gcell column, and those columns were the worst cuts of the south strip (98% of M4 against 85% beside
# them) and held its M4 overflow (run J9).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 0.3
# VDD and VSS alternate on M6 every 5.4 um. Drawn as a pair, they blocked all M6 of one gcell row every 10.8 um,
# and the clock nets in those rows, which route on M6 and M7 only, made about 160 of run J7b's 327 gcells of
# overflow.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
# One net on track 2 and the other on track 6 of every 68, midway between reserved tracks, which pdngen needs to keep both
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.224 -pitch 4.352 -offset 0.144
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6 and V7 45 nm apart and V8 as the layout deck wants, wider than the LEF's defaults.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
