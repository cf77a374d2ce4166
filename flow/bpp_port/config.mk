PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(dir $(DESIGN_CONFIG))design.mk

export DESIGN_NAME = bpp_port
export DESIGN_NICKNAME = bpp_port
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(PORT_RTL))
export SDC_FILE = $(PROJECT)/flow/bpp_port/func.sdc

# synthesis at the slow corner, with units kept as modules
export CORNER = WC
export ASAP7_USE_VT = $(PORT_VT)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map gives ripple-carry chains that miss the 960 ps clock by about 800 ps
# on the peak unit's power sum. Without it, Yosys builds its own carry-lookahead adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
