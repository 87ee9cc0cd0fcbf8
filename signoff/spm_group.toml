include = ["signoff/spm_group.limits.toml", "signoff/spm_group_feed.toml"]
design = "designs/spm_group.json"

# The signed layout is the ECO variant's. A run's other layouts are judged with -D layout=FOLDER, as
# for a final stage run straight on the routed base variant.
[vars]
layout = "build/spm_group/results/asap7/spm_group/eco"

[files]
synth = "build/spm_group/results/asap7/spm_group/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spm_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_group/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# Derived from the top's spine and return budgets in the plan, section on port budgets. Each group's
# feed-through from a spine input to its output is budgeted on its own.
[[timing.port]]
name = ["spine_out_*"]
modes = ["func"]
output_ns = [0.0, 0.12]

[[timing.port]]
name = ["spine_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan interface is the same at both levels; the group's reset arrives registered from the top, whose reset synchronizer takes the test bypass"

# BENCHES
[[extra_bench]]
top = "spm_group_feed_tb"
files = ["tb/spm_group_feed_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
