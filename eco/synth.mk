# Release 1.3 flow settings: release 1.2's, on the patched copy of the RTL
PMR_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES = $(addprefix $(PMR_ECO_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PMR_ECO_ROOT)/eco/design.json))
export FLOW_VARIANT = sat

include $(PMR_ECO_ROOT)/flow/config.mk

# Repair of the ECO's new nets (eco/sat_eco_build.tcl)
# The margins apply to every endpoint, and the nets of release 1.2 are
# held, so they stay those of release 1.2's own ECO. New nets longer than
# the wire limit get buffers: in the first routed ECO the lane flags' path
# across the block to the status registers (1.5 mm) ended 0.21 ns under
# its placement estimate.
export PMR_SAT_SETUP_MARGIN = 0.1
export PMR_SAT_HOLD_MARGIN = 0.05
export PMR_SAT_MAX_WIRE_UM = 400
