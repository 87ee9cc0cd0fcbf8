source /opt/signoff/sdc.tcl

# CLOCKS
if {![info exists clk_period]} {
  set clk_period 938
}
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays and checks take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# TEST MODE
# The sign-off modes hold scan_en and test_mode here. The flow leaves them free, so shift paths get hold
# repair too.
if {[info exists scan_value]} {
  set_case_analysis $scan_value [get_ports scan_en]
  set_case_analysis $scan_value [get_ports test_mode]
} else {
  # scan_en switches only between shift and capture, and shift runs at 10 ns, so in the flow its setup
  # is taken over ten core cycles while its hold stays at the same edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# PORT ENVIRONMENT
# Abstract views are written without input drivers, because write_timing_model would fold the driver into every arc.
if {![info exists ideal_drivers] || !$ideal_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# REQUEST AND DMA INPUTS
if {![info exists port_delay]} {
  set port_delay 700
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# RETURN OUTPUTS
set spine_outputs [get_ports spine_out_*]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SPINE OUTPUTS
# The feed-through from a spine input to its output is budgeted on its own, the input arriving at the
# port budget. 938 - 700 - 28 ps leaves 210 ps for the feed-through and the hop to the next group,
# and the hop is given 120 of them.
if {![info exists spine_out_delay]} {
  set spine_out_delay 120
}
set_output_delay {*}$outside -max $spine_out_delay $spine_outputs
