# Release 1.3 flow settings: release 1.2's, on the patched copy of the RTL
PMR_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES = $(addprefix $(PMR_ECO_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PMR_ECO_ROOT)/eco/design.json))
export FLOW_VARIANT = sat

include $(PMR_ECO_ROOT)/flow/config.mk
