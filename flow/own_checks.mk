# own sign-off checks
OWN := $(BUILD)/own_checks
OWN_CPUS ?= 4-5
OWN_THREADS ?= 2
OWN_OPENROAD := taskset -c $(OWN_CPUS) openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_STA := taskset -c $(OWN_CPUS) sta -no_splash -exit -threads $(OWN_THREADS)

FINAL_PANEL_NETLIST ?= $(PANEL)/final.v
FINAL_NODE_NETLIST ?= $(NODE)/final.v
FINAL_PANEL_DB ?= $(PANEL)/final.odb
FINAL_NODE_DB ?= $(NODE)/final.odb
FINAL_PANEL_GDS ?= $(PANEL)/final.gds
FINAL_NODE_GDS ?= $(NODE)/final.gds
# ASAP7 has one set of extraction rules, so both corners read the same SPEF
FINAL_PANEL_SPEF_ss ?= $(PANEL)/final.spef
FINAL_PANEL_SPEF_ff ?= $(PANEL)/final.spef
FINAL_NODE_SPEF_ss ?= $(NODE)/final.spef
FINAL_NODE_SPEF_ff ?= $(NODE)/final.spef

FLAT_RUNS := $(addprefix flat-timing-,func-ss shift-ss func-ff shift-ff)

.PHONY: own-signoff flat-timing $(FLAT_RUNS) scan-shift four-state check-targets check-own-scripts

own-signoff:
	scripts/ci_steps.sh flat-timing check-views scan-shift four-state check-targets

# flat timing of the top and its four panels, one corner and mode a session,
# each run going ahead when another fails
flat-timing:
	$(MAKE) --no-print-directory -k $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: | macros
	@mkdir -p $(OWN)/flat_timing
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  PANEL_NETLIST=$(FINAL_PANEL_NETLIST) NODE_NETLIST=$(FINAL_NODE_NETLIST) \
	  PANEL_SPEF=$(FINAL_PANEL_SPEF_$(word 2,$(subst -, ,$*))) NODE_SPEF=$(FINAL_NODE_SPEF_$(word 2,$(subst -, ,$*))) \
	  REPORT_DIR=$(OWN)/flat_timing $(OWN_STA) scripts/flat_timing.tcl > $(OWN)/flat_timing/$*.log 2>&1 \
	  || { grep -E '^(FAIL|func|shift|no timing|unbounded)' $(OWN)/flat_timing/$*.log | tail -n 20; exit 1; }
	@grep -E '^(func|shift)/|^flat_timing' $(OWN)/flat_timing/$*.log

# shift through every chain of the final netlists
scan-shift: | macros
	failed=0; \
	taskset -c $(OWN_CPUS) python3 scripts/scan_shift.py panel --netlist $(FINAL_PANEL_NETLIST) \
	  --work $(OWN)/scan_shift/panel || failed=1; \
	taskset -c $(OWN_CPUS) python3 scripts/scan_shift.py node --netlist $(FINAL_NODE_NETLIST) \
	  --netlist $(FINAL_PANEL_NETLIST) --work $(OWN)/scan_shift/node || failed=1; \
	exit $$failed

# no unknown control output after reset, on the RTL and the synthesized netlists
four-state: $(NODE)/synth/1_synth.v $(PANEL)/synth/1_synth.v
	@command -v iverilog > /dev/null || { echo "FAIL iverilog is not installed"; exit 1; }
	failed=0; \
	taskset -c $(OWN_CPUS) python3 scripts/four_state.py rtl --work $(OWN)/four_state/rtl || failed=1; \
	taskset -c $(OWN_CPUS) python3 scripts/four_state.py netlist --netlist $(NODE)/synth/1_synth.v \
	  --netlist $(PANEL)/synth/1_synth.v --work $(OWN)/four_state/netlist || failed=1; \
	exit $$failed

# targets that the signoff command does not measure, each part run even when
# another fails
check-targets: | macros
	@mkdir -p $(OWN)/targets
	@failed=0; \
	run() { name=$$1; shift; if "$$@" > $(OWN)/targets/$$name.log 2>&1; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result $$name"; grep -E '^(pass|FAIL)|cycles from|all passed' $(OWN)/targets/$$name.log | sed 's/^/  /'; }; \
	run panel_slvt env LEVEL=panel DB=$(FINAL_PANEL_DB) $(OWN_OPENROAD) scripts/check_targets.tcl; \
	run node_slvt_channels_keepout env LEVEL=node DB=$(FINAL_NODE_DB) $(OWN_OPENROAD) scripts/check_targets.tcl; \
	run panel_floorplan env FLOORPLAN_DB=$(PANEL)/2_floorplan.odb PLACED_DB=$(FINAL_PANEL_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl; \
	run read_latency env NETLIST=$(FINAL_PANEL_NETLIST) $(OWN_OPENROAD) scripts/check_read_latency.tcl; \
	run withdrawn python3 scripts/check_withdrawn.py $(PANEL)/synth/1_synth.v $(NODE)/synth/1_synth.v \
	  $(FINAL_PANEL_NETLIST) $(FINAL_NODE_NETLIST) $(FINAL_PANEL_GDS) $(FINAL_NODE_GDS); \
	if [ $$failed -gt 0 ]; then echo "check-targets: $$failed of 5 parts failed"; exit 1; fi; \
	echo "check-targets: all passed"

# each own check must fail on its bad inputs
check-own-scripts: | macros
	OUT=$(OWN)/bad_inputs OPENROAD="$(OWN_OPENROAD)" STA="$(OWN_STA)" \
	  PANEL_NETLIST=$(FINAL_PANEL_NETLIST) NODE_NETLIST=$(FINAL_NODE_NETLIST) \
	  PANEL_SPEF=$(FINAL_PANEL_SPEF_ss) NODE_SPEF=$(FINAL_NODE_SPEF_ss) \
	  PANEL_DB=$(FINAL_PANEL_DB) NODE_DB=$(FINAL_NODE_DB) \
	  NODE_VIEWS=$(BUILD)/views/epd_node FLAT_TIMING=$(OWN)/flat_timing \
	  scripts/bad_inputs.sh
