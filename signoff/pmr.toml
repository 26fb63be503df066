# Ruff-PMR sign-off configuration
include = "signoff/pmr.limits.toml"
design = "eco/reset_design.json"
patience = 4

# The flow's work folder: signoff run ... -D work=FOLDER judges another build
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/pmr/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/pmr/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/pmr/base/6_final.gds"

# Power budget of this release on the workload (doc/plan.rst)
[[goal]]
figure = "power_mw"
max = 60.0

[[mode]]
name = "func"
sdc = ["constraints/pmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Reset ports enter only the synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted and released through a synchronizer in each domain (two stages on clk_cfg, four on clk_core)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in scan mode the reset ports bypass the synchronizers and are held static while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Lockup latches where a scan chain passes from clk_cfg to clk_core
# registers (flow/scan_stitch.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied off), open while the launching clock is low, so that a chain keeps half a cycle of hold where it changes clock"

# Bit 0 of each AXI4-Lite response is 0 in both responses the block gives,
# OKAY (0) and SLVERR (2)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the control port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of BRESP and RRESP is always 0 (doc/interface.rst)"

# Registers are 32-bit words: the byte offset within a word is not decoded
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register and table entry is a 32-bit word, so the two byte-offset bits of each address are ignored (rtl/pmr_regs.sv decodes [11:2])"

# Scan ports in functional mode carry nothing; the SDC gives them 30% of
# the core period outside so that the stitched chains' ends stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
