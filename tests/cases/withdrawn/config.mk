CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CASE_DIR)/../../..)

export DESIGN_NAME = $(CASE)
export PLATFORM = asap7
export VERILOG_FILES = $(CASE_DIR)/$(CASE).sv
export SDC_FILE = $(CASE_DIR)/clock.sdc
include $(PROJECT_ROOT)/build/macros/macros.mk

export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1176
