set clk_period 10000
set port_delay 5000
set spine_out_delay 4000
set scan_value 1
source constraints/spm_group/spm_group.sdc
