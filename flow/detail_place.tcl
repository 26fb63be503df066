# Detailed placement setup

# Buffer the SRAM pins whose other end is far
source $::env(PMR_ROOT)/flow/sram_pins.tcl

# Connect the supply pins of the cells that placement added
global_connect
