# Ruff-PMR sign-off configuration
include = "signoff/pmr.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder: signoff run ... -D work=FOLDER judges another build
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/pmr/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/pmr/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/pmr/base/6_final.gds"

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

# Reset ports enter only the two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted and released through a two-stage synchronizer in each domain"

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
