include = ["signoff/glen_spm.limits.toml", "signoff/glen_spm_feed.toml"]
design = "designs/glen_spm.json"
patience = 4

[files]
synth = "build/glen_spm/results/asap7/glen_spm/base/1_2_yosys.v"
odb = "build/glen_spm/results/asap7/glen_spm/eco/6_final.odb"
gds = "build/glen_spm/results/asap7/glen_spm/eco/6_final.gds"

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

# The top is laid out with a copy of the group's LEF that has no M6 obstruction, and blocks M6 over each group
# with obstructions of its own, since the global router copies a block's M6 obstruction onto M7
# (flow/glen_spm.mk). The group's GDS keeps its own M6 wiring for the layout checks.
[[macro]]
name = "spm_group"
lef = "build/glen_spm/spm_group_route.lef"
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

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "only register bits 15:0 exist, and the interface specifies that bits 31:16 read zero"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_wstrb", "axi_arsize", "axi_arburst"]
reason = "every burst is INCR of 16-byte beats with all bytes written, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned and 16 bits wide, and only NONSEQ and SEQ are told from IDLE and BUSY by htrans[1], as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "SLVERR and DECERR, the two responses that end a descriptor with an error, are the two with bit 1 set"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge", "u_regs.u_core.ready", "u_regs.u_slave.recovering", "u_regs.u_slave.request"]
reason = "the four-phase handshake between hclk and clk_core, each signal through a two-flop glen_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1"]
reason = "the core reset enters through glen_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_word"]
to = ["u_regs.u_slave.read_data"]
reason = "read data held by the core side until the acknowledge, which the bus side takes through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.hold_data", "u_regs.u_slave.hold_address", "u_regs.u_slave.hold_write"]
reason = "the access held by the bus side until the request, which the core side takes through its synchroniser"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_group*.scan_in"]
reason = "scan inputs reach the groups' chains, which shift only in shift mode; in the functional mode scan_en holds every scan flop on its data input"

[[crossing]]
scheme = "static"
from = ["u_regs.u_slave.read_data[11]"]
to = ["scan_out"]
reason = "the last flop of a chain drives its scan output, which carries data only in shift mode"
