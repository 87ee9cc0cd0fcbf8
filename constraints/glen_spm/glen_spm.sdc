source /opt/signoff/sdc.tcl

# MODE
# func.sdc and shift.sdc name their mode before sourcing this file. Read alone, it is the flow's constraint set,
# with scan enable and test mode left free so that shift and capture paths are repaired together.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}

# CLOCKS
if {$::sdc_mode eq "shift"} {
    set core_period 10000
    set bus_period 10000
} else {
    set core_period 938
    set bus_period 2500
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST MODE
if {$::sdc_mode eq "shift"} {
    # Shift mode: the tester holds scan enable and test mode high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$::sdc_mode eq "func"} {
    # Functional mode: scan enable and test mode are tied low at the SoC.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The groups' views carry no slew limit on their pins, so the kit's own 320 ps is applied to the whole design,
# and the spine gets repeaters before it reaches them.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Every instance at this level has a view per corner, the groups by their own Liberty, so none takes the 10%
# that a typical-only view would need.

# PORT DELAYS
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

set accelerator_in [get_ports -filter "direction == input" acc_*]
set accelerator_out [get_ports -filter "direction == output" acc_*]
set system_in [get_ports -filter "direction == input" {axi_* mmu_* desc_*}]
set system_out [get_ports -filter "direction == output" {axi_* mmu_* desc_*}]
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set test_in [get_ports scan_in*]
set test_out [get_ports scan_out*]
set test_controls [get_ports {scan_en test_mode}]

if {$::sdc_mode eq "shift"} {
    set_input_delay {*}$core_clock -max 5000 [concat $accelerator_in $system_in $test_in $test_controls]
    set_input_delay {*}$core_clock -min 0 [concat $accelerator_in $system_in $test_in $test_controls]
    set_output_delay {*}$core_clock -max 5000 [concat $accelerator_out $system_out $test_out]
    set_output_delay {*}$core_clock -min 0 [concat $accelerator_out $system_out $test_out]
    set_input_delay {*}$bus_clock -max 5000 $ahb_in
    set_input_delay {*}$bus_clock -min 0 $ahb_in
    set_output_delay {*}$bus_clock -max 5000 $ahb_out
    set_output_delay {*}$bus_clock -min 0 $ahb_out
} else {
    # accelerator ports
    set_input_delay {*}$core_clock -max 420 $accelerator_in
    set_input_delay {*}$core_clock -min 0 $accelerator_in
    set_output_delay {*}$core_clock -max 420 $accelerator_out
    set_output_delay {*}$core_clock -min 0 $accelerator_out

    # AXI4, MMU and descriptors
    set_input_delay {*}$core_clock -max 470 $system_in
    set_input_delay {*}$core_clock -min 0 $system_in
    set_output_delay {*}$core_clock -max 470 $system_out
    set_output_delay {*}$core_clock -min 0 $system_out

    # AHB-Lite, with ahb_hresetn
    set_input_delay {*}$bus_clock -max 1250 $ahb_in
    set_input_delay {*}$bus_clock -min 0 $ahb_in
    set_output_delay {*}$bus_clock -max 1250 $ahb_out
    set_output_delay {*}$bus_clock -min 0 $ahb_out

    # test ports
    # Scan enable and test mode settle long before a capture edge, so no test port takes an external delay.
    set_input_delay {*}$core_clock -max 0 [concat $test_in $test_controls]
    set_input_delay {*}$core_clock -min 0 [concat $test_in $test_controls]
    set_output_delay {*}$core_clock -max 0 $test_out
    set_output_delay {*}$core_clock -min 0 $test_out
    if {$::sdc_mode eq "func"} {
        # With scan enable held low the scan inputs reach only deselected scan pins, so their paths are not
        # functional. Shift mode times them, and the flow repairs them.
        set_false_path -from $test_in
    }
    if {$::sdc_mode eq "flow"} {
        # Scan enable and test mode switch only while both clocks run at the 10 ns shift period, which shift mode
        # times. At 938 ps their 36,000-pin trees would fail setup and the hclk crossing bound, and repair would
        # chase them, so the flow keeps only their hold and slew.
        set_false_path -setup -from $test_controls
    }
}

# CORE RESET
# rst_core_n is asynchronous at the pin and reaches only the reset synchronizer, or in test mode the bypass into
# the registered reset tree. Its wire is bounded to one clk_core period, and hold has no meaning for it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# REGISTER BLOCK CROSSING
# Requests and acknowledges cross between hclk and clk_core through two-flop synchronizers, and the address and
# data hold registers are stable while the request is high. Every crossing is bounded to one clk_core period, so
# data settles before the synchronized request is seen. Hold has no meaning between the two unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
