# Ruff-PMR build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT FLOW_HOME
NUM_CORES ?= 4
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pmr/base

# Release 1.4.1 is release 1.4's locked RTL with the control port's reset
# mend (eco/reset_rtl.patch), built by the locked flow from a patched copy
SRC := build/src
SRC_FILES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/reset_design.json))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(SRC_FILES)"

.PHONY: src metal-trial spare-picture spare-table ci synth floorplan place cts route finish eco eco-limits eco-wires route-picture place-report check-constraints check-floorplan \
  early placed-odb ci-flow scan-shift clock-report topmetal2 handoff handoff-views signoff clean

# Release 1.4.1 sources: the locked RTL, model and testbench copied to
# build/src with eco/reset_*.patch applied. The copy is replaced only when its
# content changes, so later stages keep their dates.
src:
	rm -rf $(SRC).new
	mkdir -p $(SRC).new
	cp -r rtl model tb $(SRC).new/
	for part in rtl model tb; do \
	  [ ! -s eco/reset_$$part.patch ] || patch -p1 -s --no-backup-if-mismatch -d $(SRC).new < eco/reset_$$part.patch || exit 1; \
	done
	if [ -d $(SRC) ] && diff -r -q $(SRC) $(SRC).new > /dev/null; then \
	  rm -rf $(SRC).new; \
	else \
	  rm -rf $(SRC) && mv $(SRC).new $(SRC); \
	fi

# Synthesis, with the cell count and the outline it needs
synth: src
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report

# Floorplan, scan flip-flops, macros and power grid
# The stock flow tracks none of its settings, so a change to them or to the
# constraints clears the floorplan and placement before they run again.
FLOW_SETTINGS := flow/config.mk flow/flow.sdc constraints/pmr_func.sdc flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_clean.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/detail_place.tcl flow/clock_split.tcl flow/post_cts.tcl flow/layer_rc.tcl flow/clock_gates.tcl \
  flow/anchors.tcl flow/anchors_hold.tcl flow/anchors_release.tcl flow/place_skip_io.tcl flow/buffer_chains.tcl flow/clock_sizes.tcl \
  flow/place_done.tcl flow/spares.tcl flow/spare_sites.py flow/sram_pins.tcl

floorplan: synth
	@if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
	    [ -n "$$(find $(FLOW_SETTINGS) -newer $(FLOW_RESULTS)/2_1_floorplan.odb)" ]; then \
	  echo "Flow settings changed: floorplan and placement run again"; \
	  $(ORFS) clean_floorplan clean_place; \
	fi
	$(ORFS) floorplan

# Global placement, pins, resizing and detailed placement
place: floorplan
	$(ORFS) place

# Clock trees with timing repair at both corners
cts: place
	$(ORFS) cts

# Global routing with antenna repair, detailed routing, fill
route: cts
	$(ORFS) route

# Final report, netlist and GDS
finish: route
	$(ORFS) finish

# Timing ECO on the routed block, on sign-off's extracted wires, in
# PMR_ECO_ROUNDS rounds: a sign-off timing run gives the parasitics (its
# verdict is read in `make signoff`), flow/eco.tcl repairs and routes the
# changed nets again, and the final report and GDS are written again from
# its database. The second round reads the wires that the first one routed,
# which its own estimates had missed by up to 1.5 ns in run 19; it leaves
# the block unchanged when nothing fails. Only the first round repairs on
# global-route estimates too: after a round the stored global routes of the
# changed nets can miss a pin, which stopped run 39's second round
# (RSZ-0074). The block is measured before each round and after the last,
# and the best measured state is kept (scripts/eco_keep.py): in run 44 the
# second round's reroute took setup from -0.987 to -3.070 ns. Release 1.4.1
# runs a third round, because its second left one bank enable 59 ps short
# (run 85).
PMR_ECO_ROUNDS ?= 3
eco: finish
	rm -rf build/eco-states
	for round in $$(seq 1 $$(($(PMR_ECO_ROUNDS) + 1))); do \
	  signoff run signoff/pmr.toml --only slack -j $(NUM_CORES) --out build/signoff-eco-$$round \
	    > build/signoff-eco-$$round.txt 2>&1; \
	  python3 scripts/eco_keep.py save build/eco-states/$$round $(FLOW_RESULTS) \
	    build/signoff-eco-$$round.txt || exit 1; \
	  [ $$round -le $(PMR_ECO_ROUNDS) ] || break; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$round \
	    PMR_ECO_SPEF=$(CURDIR)/build/signoff-eco-$$round/parasitics \
	    $$([ $$round -gt 1 ] && echo PMR_ECO_GUIDE_REPAIR=0) || exit 1; \
	  $(ORFS) do-6_report do-gds || exit 1; \
	done
	python3 scripts/eco_keep.py choose build/eco-states $(FLOW_RESULTS) > build/eco-choice.txt
	cat build/eco-choice.txt
	if grep -q '^restored' build/eco-choice.txt; then $(ORFS) do-6_report do-gds; fi
	rm -rf build/eco-states/*/6_1_fill.odb

# Limits stage: the drivers of pins still at or near a slew, capacitance or
# fanout limit on sign-off's wires sized up or buffered by name, kept only
# where it removes misses with the slack still passing (scripts/eco_limits.sh)
eco-limits: eco
	NUM_CORES=$(NUM_CORES) bash scripts/eco_limits.sh

# Wire stage: nets that sign-off's extraction leaves open on the finished
# block are routed again, with no cell changed (scripts/eco_wires.sh)
eco-wires: eco-limits
	NUM_CORES=$(NUM_CORES) bash scripts/eco_wires.sh

# Timing, regions, supplies, congestion and a picture of the placed block
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report

# Both modes' SDC on the placed block
check-constraints: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl PMR_MODE=func RUN_LOG_NAME_STEM=3_9_check_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl PMR_MODE=shift RUN_LOG_NAME_STEM=3_9_check_shift

# Floorplan and scan targets on the placed block
check-floorplan: place
	PMR_DB=$(FLOW_RESULTS)/3_place.odb PMR_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Sign-off constraint and tap checks before routing
early: place
	signoff run -j $(NUM_CORES) signoff/pmr.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early

# Path of the placed database
placed-odb:
	@echo $(FLOW_RESULTS)/3_place.odb

# Every check of a landing: sign-off function checks, NUM_UNITS builds,
# the flow through global placement and the early sign-off
ci:
	bash scripts/ci.sh

# Synthesis through global placement, as CI runs it
ci-flow: place-report check-constraints check-floorplan

# Picture of the routed block
route-picture: eco-wires
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_route_picture

# The project's own checks on the finished block
scan-shift: eco-wires
	PMR_DB=$(FLOW_RESULTS)/6_final.odb PMR_OUT=build/scan_chains.txt PMR_CHAINS=8 \
	  PMR_SYNC_FIRST_STAGES='u_cfg_reset.stage??0??* u_core_reset.stage??0??*' \
	  openroad -no_init -no_splash -exit scripts/scan_chains.tcl
	bash tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.v build/scan_chains.txt

clock-report: eco-wires
	bash scripts/clock_report.sh $(FLOW_RESULTS)/6_final.odb build/clock_report $(CLOCK_SPEF)

topmetal2: eco-wires
	$(PYTHON_EXE) scripts/check_topmetal2.py --self-test $(FLOW_RESULTS)/6_final.gds

# Hand-off views of the finished block, from the flow's results and
# signoff's extracted parasitics, as in scripts/signoff.sh: PMR_WORK names
# another flow work folder, PMR_SIGNOFF_OUT another signoff folder
PMR_WORK ?= build/flow
PMR_SIGNOFF_OUT ?= build/signoff/pmr
PMR_HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(PMR_WORK)/results/ihp-sg13g2/pmr/base
HANDOFF_ENV = PMR_RESULTS=$(HANDOFF_RESULTS) PMR_PARASITICS=$(PMR_SIGNOFF_OUT)/parasitics PMR_HANDOFF=$(PMR_HANDOFF)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PYTHON_EXE ?= python3

handoff-views:
	rm -rf $(PMR_HANDOFF)
	mkdir -p $(PMR_HANDOFF)/logs
	$(HANDOFF_ENV) PMR_CORNER=slow $(HANDOFF_OPENROAD) -log $(PMR_HANDOFF)/logs/liberty_slow.log flow/handoff_liberty.tcl
	$(HANDOFF_ENV) PMR_CORNER=fast $(HANDOFF_OPENROAD) -log $(PMR_HANDOFF)/logs/liberty_fast.log flow/handoff_liberty.tcl
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(PMR_HANDOFF)/logs/abstract.log flow/handoff_abstract.tcl
	cp $(HANDOFF_RESULTS)/6_final.gds $(PMR_HANDOFF)/pmr.gds
	cp $(PMR_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(PMR_HANDOFF)/pmr_slow.spef
	cp $(PMR_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(PMR_HANDOFF)/pmr_fast.spef
	$(HANDOFF_ENV) PMR_MODE=func $(HANDOFF_OPENROAD) -log $(PMR_HANDOFF)/logs/sdc_func.log flow/handoff_sdc.tcl
	$(HANDOFF_ENV) PMR_MODE=shift $(HANDOFF_OPENROAD) -log $(PMR_HANDOFF)/logs/sdc_shift.log flow/handoff_sdc.tcl

handoff: handoff-views
	$(PYTHON_EXE) scripts/check_views.py --self-test $(PMR_HANDOFF)

# Whole sign-off: release 1.4.1's block from a clean checkout to GDS,
# signoff's run of every check and the project's own checks on it
# (scripts/signoff.sh). Each step runs even if one before it failed, and the
# target fails if any did.
signoff:
	$(MAKE) --no-print-directory eco-wires
	bash scripts/signoff.sh

# Picture of the finished block with the spare cells marked
spare-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spare_picture.tcl RUN_LOG_NAME_STEM=6_9_spare_picture NUM_CORES=1

# Spare cells of the finished block by type and region (runs/ record)
spare-table:
	PMR_DB=$(FLOW_RESULTS)/6_final.odb PMR_SPARE_TABLE=build/spare_table.rst \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/spare_table.log 2>&1; \
	  sed -n '/^Spare cells/,/row positions/p' build/spare_table.log; [ -s build/spare_table.rst ]

# Metal-only trial on the finished block: tests/cases/metal_trial.tcl wires a
# spare buffer into a register file net (flow/metal_eco.tcl), the final
# report and GDS follow, and signoff's frozen check holds every base layer
METAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pmr/metal
PMR_METAL_CHANGE ?= $(CURDIR)/tests/cases/metal_trial.tcl

metal-trial:
	[ -f $(FLOW_RESULTS)/6_final.odb ] || { echo "metal-trial: the finished block is missing: make eco-wires first"; exit 1; }
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_start.sdc
	$(ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  PMR_METAL_CHANGE=$(PMR_METAL_CHANGE)
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds
	signoff run signoff/pmr_metal.toml --only frozen -j $(NUM_CORES) --out build/signoff/pmr-metal \
	  > build/signoff-metal.txt 2>&1; status=$$?; cat build/signoff-metal.txt; \
	  [ $$status -eq 0 ] && tail -n 1 build/signoff-metal.txt | grep -q '^SIGNOFF P'

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
