include = "signoff/glen_spm.limits.toml"
design = "designs/glen_spm.json"
patience = 4

[files]
synth = "build/glen_spm/results/asap7/glen_spm/base/1_2_yosys.v"
odb = "build/glen_spm/results/asap7/glen_spm/base/6_final.odb"
gds = "build/glen_spm/results/asap7/glen_spm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/glen_spm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glen_spm/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "spm_group"
lef = "build/spm_group/views/spm_group.lef"
gds = "build/spm_group/results/asap7/spm_group/eco/6_final.gds"
lib = { slow = "build/spm_group/views/spm_group_slow.lib", fast = "build/spm_group/views/spm_group_fast.lib", typical = "build/spm_group/views/spm_group_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "a lockup latch stands where a scan chain passes from clk_core registers to the hclk registers"
