PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = epd_node
export DESIGN_NICKNAME = epd_node
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/epd_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/node/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/panel/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/epd_node.sdc

# macros come from the release list only, so an instance of a withdrawn shape
# is an unknown module and stops synthesis
include $(PROJECT_ROOT)/build/macros/macros.mk

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# the panel is hardened on its own and stays a black box here
export SYNTH_BLACKBOXES = epd_panel
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/epd_node/canonicalize.tcl
