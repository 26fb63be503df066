# Ruff-PMR flow settings

export DESIGN_NAME = pmr
export PLATFORM = ihp-sg13g2

PMR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PMR_ROOT

# Design sources
export VERILOG_FILES ?= $(addprefix $(PMR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PMR_ROOT)/design.json))
export SDC_FILE = $(PMR_ROOT)/flow/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where setup is signed off, and
# every OpenROAD stage times the slow and the fast corner together.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire estimates
# Layer resistance and capacitance for placement, the clock tree, global
# route and their repairs, fitted to sign-off's extraction of run 19
# (runs/rc_01_layer_calibration.rst) in place of the platform's set.
export LAYER_PARASITICS_FILE = $(PMR_ROOT)/flow/layer_rc.tcl

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Outline, fixed at RTL freeze
# The frozen netlist (RTL last changed in commit 5a92303) measures 872,289 um2 of cells
# once every flip-flop is its scan twin and the ABC buffers are gone
# (make synth, 1_3_synth_report), and the macros take 701,752 um2 (seven
# banks of 784.48 x 118.78 um and the table of 416.64 x 118.78 um). At 54%
# the core needs 2,914,891 um2: 1,394.0 um high at 1.5:1, rounded up to 369
# rows of 3.78 um (1,394.82 um), and 1.5 times that wide, rounded up to
# 4,359 sites of 0.48 um (2,092.32 um), for 53.9%. A margin of 9.6 um in x
# and 11.34 um in y keeps rows and tracks on one grid and holds the pins.
export DIE_AREA = 0 0 2111.52 1417.50
export CORE_AREA = 9.6 11.34 2101.92 1406.16
export PMR_UTILIZATION = 54
export PMR_ASPECT_RATIO = 1.5

# Floorplan regions and keep-outs (um)
# The east region holds output scaling, about 250,000 um2 of cells, which
# fill just over half of its 320 um of rows. The side halo of 40 um at each
# end of the column is left free for the routes around it, and the register
# strip is the band of each channel along a pin edge that holds the bank
# registers.
export PMR_EAST_WIDTH = 360
export PMR_BANK_GAP = 7.56
export PMR_PIN_HALO = 10
export PMR_SIDE_HALO = 40
export PMR_REGISTER_STRIP = 35

# Register anchors
# Global placement here does not converge with regions (GPL-0305), and
# legalization with them took minutes a run, so the registers that need a
# place of their own are anchored instead (anchors.tcl). After the first
# placement, the groups named in PMR_ANCHORS move: each bank's capture
# registers by their A_DOUT pins (capture), its sum registers by A_DIN
# (sum), its address, enable and write registers by their pins (port), the
# logic that drives only the bank's address and enables beside them
# (control), all in the bank's register strip, and the scaling lanes'
# registers into a band along the east edge as wide as the lanes' cells need
# at PMR_LANE_DENSITY (lanes). The chains are stitched after that, and the
# main global placement holds the anchors (anchors_hold.tcl) and releases
# them at its end (anchors_release.tcl). Run 44 anchored every group: the
# capture registers stood a median 18 um from their pins (run 39: 115) and
# no SRAM output broke its capacitance limit, but the sum registers, which
# also feed the lanes, and the lanes in the east band cost 0.6 m of routed
# wire, and the routed block read 3.5 ns below its global route
# (runs/closure_04_anchors.rst). Sum registers and lanes are free again.
export PRE_GLOBAL_PLACE_TCL = $(PMR_ROOT)/flow/anchors_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(PMR_ROOT)/flow/place_done.tcl
export PMR_ANCHORS = capture port control
export PMR_LANE_DENSITY = 0.60

# Spare cells
# Created after the main global placement, before the anchors' release is
# legalized (spares.tcl, doc/plan.rst). Every row position must lie within
# 200 um of a cluster's flip-flop and gate mix; the centres are chosen for a
# radius of 185 um, which leaves 15 um for the cluster's own size and
# legalization. No centre outside a channel window comes within 65 um of an
# SRAM's pin edge, which keeps the clusters out of the register strips.
export PMR_SPARE_RADIUS = 185
export PMR_SPARE_PIN_CLEARANCE = 65
export PMR_SPARE_STEP = 10

# Floorplan stages
export POST_FLOORPLAN_TCL = $(PMR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PMR_ROOT)/flow/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(PMR_ROOT)/flow/pins.tcl
export PDN_TCL = $(PMR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PMR_ROOT)/flow/pdn_clean.tcl
export MAKE_TRACKS = $(PMR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PMR_ROOT)/flow/fastroute.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Clock nets route on Metal3 to Metal5, off the pin-access layer, where the
# tree's wires are longest and the signal nets most crowded. The tree's upper
# levels also get the tree builder's double-spacing rule (796 of 3,276 clock
# nets in run 39).
export PMR_CLOCK_MIN_LAYER = Metal3

# Placement
export PLACE_DENSITY = 0.60
# Repair slew and capacitance with 20% in hand: on run 19 sign-off read
# long nets up to 18% over the capacitance limit that the flow's estimates
# had met.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(PMR_ROOT)/flow/detail_place.tcl
# Spare cells are fixed (FIRM) once legalized (detail_place_done.tcl)
export POST_DETAIL_PLACE_TCL = $(PMR_ROOT)/flow/detail_place_done.tcl
# SRAM data pins whose driver or loads lie farther than this (um) get a
# buffer beside the pin before legalization (sram_pins.tcl). In release
# 1.3, 360 of the 448 bank A_DIN pins had their driver over 100 um away,
# and the worst read 98% of its slew limit at the slow corner.
export PMR_SRAM_PIN_REACH = 100
export PMR_SRAM_INPUT_BUFFER = sg13g2_buf_2
export PMR_SRAM_OUTPUT_BUFFER = sg13g2_buf_4

# Scan chains
# Eight chains, stitched by location once the cells have one
# (scan_stitch.tcl). Bands of 20 um, about five rows, keep each step of a
# chain short. The reset synchronizers' first stages may not end a chain.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PMR_ROOT)/flow/place_skip_io.tcl
export PMR_SCAN_CHAINS = 8
export PMR_SCAN_BAND = 20
export PMR_SYNC_FIRST_STAGES = u_cfg_reset.stage??0??* u_core_reset.stage??0??*

# Reports
# Skip the stock metrics, which cost about half a minute a stage.
export SKIP_REPORT_METRICS = 1

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks, and CTS_ARGS, which replaces CTS_CLUSTER_SIZE and
# CTS_BUF_DISTANCE, repeats them. The clock gates and SRAMs form the macro
# tree: its leaves take at most eight of them within 100 um, where the
# stock clusters of four reached 1,569 um and a split buffer after the tree
# then fed 52 gates. Buffers every 200 um shorten insertion by 0.4 ns
# (runs/cts_03_skew.rst). Timing repair waits for the tree, since the port
# budgets follow it, and runs in the post-tree hook.
# The tree builder's dummy loads carry no clock and took 0.6 mW in run 51
# (runs/power_01_clock_network.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -macro_clustering_size 8 -macro_clustering_max_diameter 100 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates whose registers span more than this (um, half-perimeter) or
# lie on both sides of an SRAM get copies, one for each group, and every
# gate stands by its registers before the tree is built (clock_gates.tcl).
export PRE_CTS_TCL = $(PMR_ROOT)/flow/clock_gates.tcl
export PMR_CLOCK_GATE_SPAN = 400
# Parts with fewer registers than this join the nearest part of the same
# gate: in run 39, 21 of 265 copies clocked a single register.
export PMR_CLOCK_GATE_MIN = 4
export POST_CTS_TCL = $(PMR_ROOT)/flow/post_cts.tcl
# Clock sinks farther than this (um, Manhattan) from their leaf buffer get a
# buffer of their own after the tree (clock_split.tcl): with 100 um no clock
# pin's slew at the typical corner exceeded 120 ps on placement wires, where
# the stock tree left 32 over 150 ps (runs/cts_02_clock_split.rst).
export PMR_CLOCK_REACH = 100
# Branches of a clock tree (gates, SRAMs, register-tree leaves) centred more
# than this (ns) ahead of the latest get a buffer after the split
# (pmr_align_clock_branches in clock_split.tcl)
export PMR_CLOCK_ALIGN_STEP = 0.05
# The tree builder's delay chains of sg13g2_buf_16 are taken out before the
# alignment, which delays the early branches with sg13g2_buf_2 instead: in
# run 51 the 174 delay buffers took 4.6 mW of the clock's 29.7 mW. Without
# the chains the register tree is about 1 ns early, so the alignment needs
# more than its usual ten passes (runs/cts_05_power_tree.rst).
export PMR_CLOCK_REMOVE_DELAY = 1
export PMR_CLOCK_ALIGN_CELL = sg13g2_buf_2
export PMR_CLOCK_ALIGN_PASSES = 20
# SRAM clock pins keep their own arrival instead of being aligned to the
# latest branch. An SRAM holds A_DIN 0.38 ns after its clock at the fast
# corner, so an aligned SRAM clock cost two delay cells on most data bits:
# from run 59's placed block, hold buffers before routing fell from 1,648 to
# 744 and the global-route repair met its 0.2 ns margin instead of stopping
# at 0.145 ns (runs 65 and 66, runs/cts_06_sram_clocks.rst).
export PMR_CLOCK_ALIGN_SRAMS = 0
# Leaf clock buffers take the smallest size that keeps their clock pins'
# slew within this (ns) at the slow corner on placement wires; the tree
# builder made every one sg13g2_buf_16 (flow/clock_sizes.tcl). Sign-off
# allows 150 ps at the typical corner, where run 51's clock pins read 0.61
# to 0.71 times their slow slew.
export PMR_CLOCK_SLEW_AIM = 0.150
export HOLD_SLACK_MARGIN = 0.05
# Repairs before routing keep 0.2 ns of setup in hand. On run 39, routed
# sign-off read up to 1.19 ns less than the global-route estimate on its 50
# worst endpoints, all of it in the data part; outside the bank gate
# enables, the bank ports and the scaling lanes, 90% of the worst 500
# endpoints lost at most 0.17 ns (runs/closure_02_gap.rst).
export SETUP_SLACK_MARGIN = 0.2
# Runs of this many rebuffer cells in series or more are taken out after
# the repair and the path repaired again (buffer_chains.tcl)
export PMR_BUFFER_RUN_LIMIT = 4

# Routing
# Global routing reserves more of Metal2 and Metal3 for pin access
# (global_route.tcl), with these adjustments on Metal2 to Metal5. Run 39,
# with no anchors, routed with 0.65 0.5 0.15 0.15. With the bank registers
# by their pins and the lanes in the east, the ends of the bank channels
# overflowed with those (GRT-0116, run 41), and with 0.4 on Metal3 the
# reroute after the hold repair stopped on a clock net with the tree's
# spacing rule (GRT-0183, run 43); 0.3 and 0.1 routed that tree clean
# through every repair (run 44). Fill is plain filler: no decoupling cells.
export PRE_GLOBAL_ROUTE_TCL = $(PMR_ROOT)/flow/global_route.tcl
export PMR_GRT_ADJUSTMENTS = 0.65 0.3 0.15 0.10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Global route repairs slew, capacitance and fanout and then timing on its
# own wire estimates: the long control nets along the bank column broke the
# slew limits at sign-off by up to 2.1 ns when this repair was skipped
# (runs/route_01_trial.rst). The routed block's last misses are repaired
# on sign-off's extracted wires (flow/eco.tcl, make eco), with these margins
# in ns. Each round's reroute gave back part of the repair's own estimate
# on sign-off's next extraction: 1.16 ns (run 44, first round), 0.36 and
# 0.55 ns (runs 45 and 46, first round, from +0.111 to -0.249 ns and from
# +0.074 to -0.471 ns); the setup margin covers the smaller of those.
export PMR_ECO_SETUP_MARGIN = 0.35
export PMR_ECO_HOLD_MARGIN = 0.05
# In the limits stage after the ECO rounds (make eco-limits), drivers of
# pins within this fraction of their slew or capacitance limit on
# sign-off's wires are sized up or buffered by name (flow/eco_limits.tcl):
# run 48's last misses were 1.5% to 7.7% over, on nets that the
# resize-only second round had left.
export PMR_ECO_LIMIT_MARGIN = 0.10
# On extracted parasitics the ECO's repair only resizes; a second repair on
# the global routes' estimates may insert buffers too (run 36, first round:
# -0.829 ns after the first repair, -0.025 ns after the second, on its own
# estimates).
export PMR_ECO_GUIDE_REPAIR = 1
# That second repair keeps sign-off's wires on every net but those the
# first repair added: estimating every net from the global routes read long
# kept nets low, and on run 55's first round the reroute gave back
# 0.468 ns of the estimate against 0.239 ns with this (run 58,
# runs/eco_03_estimate.rst).
export PMR_ECO_ESTIMATE = changed
# Register duplication (flow/clone_registers.tcl) is off: in run 20 the
# copies kept their register's leaf clock net, so their clock pins' slew
# reached 1,027 ps and setup fell to -3.94 ns (runs/signoff_02_copies.rst).
# With PMR_CLONE_REGISTERS = 1, a register that starts a failing setup path
# and whose buffer tree ends on more than 32 pins gets a copy for each
# further group of 32 end pins.
export PMR_CLONE_REGISTERS = 0
export PMR_CLONE_MIN_PATHS = 1
export PMR_CLONE_GROUP = 32
