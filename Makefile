SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
PANEL := $(BUILD)/epd_panel
NODE := $(BUILD)/epd_node
CHECKS := $(BUILD)/checks

THREADS := 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
KLAYOUT := klayout -b

# the platform sets DONT_USE_CELLS with '=', so the list must come from make's command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  'DONT_USE_CELLS=$(DONT_USE_CELLS)'

RTL_COMMON := rtl/epd_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_PANEL := $(sort $(wildcard rtl/panel/*.sv))
RTL_NODE := $(sort $(wildcard rtl/node/*.sv))

# A stage's inputs are hashed into a stamp that is rewritten only when the hash
# changes, because the checkout is laid anew each session and its file dates
# say nothing. The hash is written to a file named after the shell's process,
# so that make runs side by side in CI can check the same stamp.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); yosys -V; openroad -version; } > $(1).$$$$; \
	  if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

.PHONY: all macros synth-panel synth-node netlist-node floorplan-panel place-panel ci-flow \
  check-scripts check-floorplan check-withdrawn early-panel early-node signoff-ci ci FORCE \
  cases model-test signoff-node-bench signoff-panel-bench mutants-node

all: place-panel synth-node check-floorplan

# macro list of the memory release
macros:
	@python3 flow/setup_macros.py --platform $(PLATFORM_DIR) --out $(BUILD)/macros

# synthesis
synth-panel: $(PANEL)/synth/1_synth.v $(PANEL)/synth/counts.txt

$(PANEL)/synth.inputs: FORCE | macros
	$(call stamp,$@,$(RTL_COMMON) $(RTL_PANEL) flow/epd_panel/config.mk $(BUILD)/macros/macros.sha256)

$(PANEL)/synth/1_synth.v: $(PANEL)/synth.inputs
	rm -rf $(PANEL)/orfs $(PANEL)/synth
	mkdir -p $(PANEL)/synth
	MODE=flow $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/epd_panel/config.mk WORK_HOME=$(CURDIR)/$(PANEL)/orfs synth
	cp $(PANEL)/orfs/results/asap7/epd_panel/base/1_2_yosys.v $(PANEL)/synth/1_synth.v.tmp
	cp $(PANEL)/orfs/reports/asap7/epd_panel/base/synth_stat.txt $(PANEL)/synth/synth_stat.txt
	python3 scripts/check_withdrawn.py $(PANEL)/synth/1_synth.v.tmp
	mv $(PANEL)/synth/1_synth.v.tmp $@

# cells, threshold voltages and flops per clock of each synthesized level
$(BUILD)/synth_report.inputs: FORCE
	$(call stamp,$@,flow/synth_report.tcl)

$(PANEL)/synth/counts.txt: $(PANEL)/synth/1_synth.v $(BUILD)/synth_report.inputs
	NETLIST=$< TOP=epd_panel SDC=constraints/epd_panel.sdc REPORT=$@ \
	  sta -no_splash -exit flow/synth_report.tcl > $(PANEL)/synth/counts.log 2>&1

$(NODE)/synth/counts.txt: $(NODE)/synth/1_synth.v $(BUILD)/synth_report.inputs
	NETLIST=$< TOP=epd_node SDC=constraints/epd_node.sdc REPORT=$@ \
	  sta -no_splash -exit flow/synth_report.tcl > $(NODE)/synth/counts.log 2>&1

synth-node: $(NODE)/synth/1_synth.v $(NODE)/synth/counts.txt

# the netlist alone, for the CI steps that read it
netlist-node: $(NODE)/synth/1_synth.v

$(NODE)/synth.inputs: FORCE | macros
	$(call stamp,$@,$(RTL_COMMON) $(RTL_PANEL) $(RTL_NODE) flow/epd_node/config.mk flow/epd_node/canonicalize.tcl $(BUILD)/macros/macros.sha256)

# the panel is a black box here, so the netlist is taken from Yosys without an OpenROAD database
$(NODE)/synth/1_synth.v: $(NODE)/synth.inputs
	rm -rf $(NODE)/orfs $(NODE)/synth
	mkdir -p $(NODE)/synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/epd_node/config.mk WORK_HOME=$(CURDIR)/$(NODE)/orfs \
	  $(CURDIR)/$(NODE)/orfs/results/asap7/epd_node/base/1_2_yosys.v
	cp $(NODE)/orfs/results/asap7/epd_node/base/1_2_yosys.v $(NODE)/synth/1_synth.v.tmp
	cp $(NODE)/orfs/reports/asap7/epd_node/base/synth_stat.txt $(NODE)/synth/synth_stat.txt
	python3 scripts/check_withdrawn.py $(NODE)/synth/1_synth.v.tmp
	mv $(NODE)/synth/1_synth.v.tmp $@

# panel floorplan, scan swap and power grid
PANEL_SHARED := flow/panel/open.tcl constraints/epd_panel.sdc rtl/epd_pkg.sv $(BUILD)/macros/macros.sha256

floorplan-panel: $(PANEL)/3_pdn.odb

$(PANEL)/floorplan.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/floorplan.tcl $(PANEL_SHARED))

$(PANEL)/2_floorplan.odb: $(PANEL)/floorplan.inputs $(PANEL)/synth/1_synth.v
	mkdir -p $(PANEL)/logs
	$(OPENROAD) flow/panel/floorplan.tcl 2>&1 | tee $(PANEL)/logs/2_floorplan.log

$(PANEL)/scan.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/scan_swap.tcl $(PANEL_SHARED))

$(PANEL)/2_scan.odb: $(PANEL)/scan.inputs $(PANEL)/2_floorplan.odb
	$(OPENROAD) flow/panel/scan_swap.tcl 2>&1 | tee $(PANEL)/logs/2_scan.log

$(PANEL)/pdn.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/pdn.tcl $(PANEL_SHARED))

$(PANEL)/3_pdn.odb: $(PANEL)/pdn.inputs $(PANEL)/2_scan.odb
	$(OPENROAD) flow/panel/pdn.tcl 2>&1 | tee $(PANEL)/logs/3_pdn.log

# panel placement, in two steps so that CI stops after global placement
$(PANEL)/global.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/global_place.tcl $(PANEL_SHARED))

$(PANEL)/4_1_global.odb: $(PANEL)/global.inputs $(PANEL)/3_pdn.odb
	$(OPENROAD) flow/panel/global_place.tcl 2>&1 | tee $(PANEL)/logs/4_1_global.log

ci-flow: $(PANEL)/4_1_global.odb

place-panel: $(PANEL)/4_place.odb $(PANEL)/reports/4_place.png

$(PANEL)/place.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/place.tcl $(PANEL_SHARED))

$(PANEL)/4_place.odb: $(PANEL)/place.inputs $(PANEL)/4_1_global.odb
	$(OPENROAD) flow/panel/place.tcl 2>&1 | tee $(PANEL)/logs/4_place.log

$(PANEL)/image.inputs: FORCE
	$(call stamp,$@,flow/panel/layout_image.py)

$(PANEL)/reports/4_place.png: $(PANEL)/image.inputs $(PANEL)/4_place.odb
	$(KLAYOUT) -r flow/panel/layout_image.py -rd boxes=$(PANEL)/reports/4_place.boxes -rd out=$@

# own checks
check-withdrawn: $(PANEL)/synth/1_synth.v $(NODE)/synth/1_synth.v
	python3 scripts/check_withdrawn.py $^ $(wildcard $(PANEL)/final.gds $(NODE)/final.gds)

PLACED_DB ?= $(PANEL)/4_1_global.odb

check-floorplan: $(PLACED_DB)
	FLOORPLAN_DB=$(PANEL)/2_floorplan.odb PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# each check must pass its good input and fail every bad one; a fault named
# start_* is planted in the floorplan database, the others in the placed one
check-scripts: $(PLACED_DB)
	mkdir -p $(CHECKS)
	$(KLAYOUT) -r tests/cases/withdrawn/write_gds.py -rd out=$(CHECKS)
	python3 scripts/check_withdrawn.py tests/cases/withdrawn/good.v $(CHECKS)/good.gds
	for bad in tests/cases/withdrawn/bad.v $(CHECKS)/bad.gds $(CHECKS)/missing.gds; do \
	  if python3 scripts/check_withdrawn.py $$bad; then echo "check_withdrawn.py passed $$bad"; exit 1; fi; \
	done
	for case in uses_released uses_withdrawn; do \
	  rm -rf $(CHECKS)/orfs_$$case; \
	  if $(ORFS) DESIGN_CONFIG=$(CURDIR)/tests/cases/withdrawn/config.mk CASE=$$case WORK_HOME=$(CURDIR)/$(CHECKS)/orfs_$$case \
	    $(CURDIR)/$(CHECKS)/orfs_$$case/results/asap7/$$case/base/1_2_yosys.v > $(CHECKS)/$$case.synth.log 2>&1; \
	  then result=built; else result=stopped; fi; \
	  echo "synthesis of $$case $$result"; \
	  case $$case$$result in uses_releasedbuilt|uses_withdrawnstopped) ;; *) exit 1;; esac; \
	done
	FLOORPLAN_DB=$(PANEL)/2_floorplan.odb PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_good.log 2>&1 || { cat $(CHECKS)/floorplan_good.log; exit 1; }
	for fault in $(filter-out %/plant.tcl,$(wildcard tests/cases/floorplan/*.tcl)); do \
	  name=$$(basename $$fault .tcl); \
	  start=$(PANEL)/2_floorplan.odb; placed=$(PLACED_DB); \
	  case $$name in start_*) start=$(CHECKS)/$$name.odb; input=$(PANEL)/2_floorplan.odb;; *) placed=$(CHECKS)/$$name.odb; input=$(PLACED_DB);; esac; \
	  IN=$$input FAULT=$$fault OUT=$(CHECKS)/$$name.odb $(OPENROAD) tests/cases/floorplan/plant.tcl > $(CHECKS)/$$name.plant.log 2>&1 \
	    || { cat $(CHECKS)/$$name.plant.log; exit 1; }; \
	  if FLOORPLAN_DB=$$start PLACED_DB=$$placed $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/$$name.log 2>&1; then \
	    echo "check_floorplan.tcl passed the fault $$name"; exit 1; fi; \
	  echo "$$name: $$(grep -c '^FAIL' $(CHECKS)/$$name.log) failures, first: $$(grep -m1 '^FAIL' $(CHECKS)/$$name.log)"; \
	done

# sign-off
early-panel: $(PANEL)/4_1_global.odb
	signoff run signoff/epd_panel.toml --early $(PANEL)/4_1_global.odb

early-node: $(NODE)/synth/1_synth.v
	signoff run signoff/epd_node.toml --early $(NODE)/synth/1_synth.v

# reference model and vectors
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model

signoff-ci: signoff-node-bench signoff-panel-bench

signoff-node-bench:
	signoff run signoff/epd_node.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/epd_node.bench

signoff-panel-bench:
	signoff run signoff/epd_panel.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/epd_panel.bench

# the draw covers the panel's modules too, since the node's RTL holds them
mutants-node:
	signoff run signoff/epd_node.toml --only mutants --out $(BUILD)/signoff/epd_node.mutants

# steps start as soon as the steps they name have passed; the macro list is
# written first, since every make below reads it
ci:
	$(MAKE) --no-print-directory macros
	scripts/ci_steps.sh mutants-node: model-test: signoff-node-bench: signoff-panel-bench: ci-flow: netlist-node: \
	  check-floorplan:ci-flow check-scripts:ci-flow early-panel:ci-flow early-node:netlist-node \
	  check-withdrawn:ci-flow,netlist-node

# The whole sign-off: both levels to GDS with the panel's views taken from
# its routed database, the sign-off command on each level, the hand-off
# views, then the own checks. It takes hours and runs outside CI. The panel's
# sign-off runs beside the top's layout stages, and the top's own sign-off
# waits for it, because its levels check reads the panel's report. A release
# passes SIGNOFF_ARGS=--release, which compares its figures with the record.
.PHONY: signoff signoff-panel signoff-node views-final

SIGNOFF_ARGS ?=
SIGNOFF_PANEL_CPUS ?= 0-7
SIGNOFF_PANEL_JOBS ?= 8
SIGNOFF_NODE_CPUS ?= 0-7
SIGNOFF_NODE_JOBS ?= 8

views-final: final-panel
	$(MAKE) --no-print-directory abstract-panel ABSTRACT_STAGE=final

signoff:
	$(MAKE) --no-print-directory final-panel
	$(MAKE) --no-print-directory views-final
	scripts/ci_steps.sh final-node: signoff-panel: signoff-node:final-node,signoff-panel? views:final-node \
	  flat-timing:final-node scan-shift:final-node four-state:final-node check-targets:final-node \
	  check-views:views,flat-timing check-own-scripts:views,flat-timing

signoff-panel:
	taskset -c $(SIGNOFF_PANEL_CPUS) signoff run signoff/epd_panel.toml -j $(SIGNOFF_PANEL_JOBS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/epd_panel

signoff-node:
	taskset -c $(SIGNOFF_NODE_CPUS) signoff run signoff/epd_node.toml -j $(SIGNOFF_NODE_JOBS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/epd_node

FORCE:

-include flow/node.mk
-include flow/panel.mk
-include flow/own_checks.mk
-include flow/views.mk
