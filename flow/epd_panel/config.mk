PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = epd_panel
export DESIGN_NICKNAME = epd_panel
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/epd_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/panel/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/epd_panel.sdc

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
