# The group's functional constraints as the SDC view carried them before: the port delays count from a
# reference register that sdc.tcl of the sign-off installation picks at run time.
source /opt/signoff/sdc.tcl

create_clock -name clk_core -period 938 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 700 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 120 [get_ports spine_out_*]
