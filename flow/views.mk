# hand-off views of both levels, taken from their final databases
HANDOFF := $(BUILD)/views
VIEWS_CPUS ?= $(NODE_CPUS)
VIEWS_THREADS ?= 4
VIEWS_OPENROAD := NODE_THREADS=$(VIEWS_THREADS) taskset -c $(VIEWS_CPUS) \
  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA := taskset -c $(VIEWS_CPUS) sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

define level_views
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef

PANEL_MIN_ARCS := $(foreach corner,ss ff,$(HANDOFF)/epd_panel/epd_panel_$(corner)_min_arcs.tcl)

define copy
	@mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@
endef

.PHONY: views

views: $(call level_views,epd_panel) $(PANEL_MIN_ARCS) $(call level_views,epd_node) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/epd_node/epd_node_$(corner)_arrival.txt \
  $(HANDOFF)/epd_node/epd_node_$(corner)_min_arcs.tcl)
	python3 scripts/check_withdrawn.py $(filter %.gds %.v,$^)

# layout, netlist and parasitics as the flow wrote them; ASAP7 has one set of
# extraction rules, so one extraction serves every corner
$(HANDOFF)/epd_panel/epd_panel.gds: $(PANEL)/final.gds
	$(copy)

$(HANDOFF)/epd_node/epd_node.gds: $(NODE)/final.gds
	$(copy)

$(HANDOFF)/epd_panel/epd_panel.v: $(PANEL)/final.v
	$(copy)

$(HANDOFF)/epd_node/epd_node.v: $(NODE)/final.v
	$(copy)

$(HANDOFF)/epd_panel/epd_panel_%.spef: $(PANEL)/final.spef
	$(copy)

$(HANDOFF)/epd_node/epd_node_%.spef: $(NODE)/final.spef
	$(copy)

# the panel's abstract and timing models, and the earliest output arcs that
# the top annotates on them
$(HANDOFF)/epd_panel/epd_panel.lef: $(VIEWS)/epd_panel.lef
	$(copy)

$(HANDOFF)/epd_panel/epd_panel_%.lib: $(VIEWS)/epd_panel_%.lib
	$(copy)

$(HANDOFF)/epd_panel/epd_panel_%_min_arcs.tcl: $(VIEWS)/epd_panel_%_min_arcs.tcl
	$(copy)

# netlists with supply pins
$(HANDOFF)/netlist.inputs: FORCE
	$(call stamp,$@,flow/views/netlist.tcl)

$(HANDOFF)/epd_panel/epd_panel_pg.v: $(HANDOFF)/netlist.inputs $(PANEL)/final.odb
	@mkdir -p $(HANDOFF)/logs
	LEVEL=epd_panel $(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(HANDOFF)/logs/epd_panel_pg.log

$(HANDOFF)/epd_node/epd_node_pg.v: $(HANDOFF)/netlist.inputs $(NODE)/final.odb
	@mkdir -p $(HANDOFF)/logs
	LEVEL=epd_node $(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(HANDOFF)/logs/epd_node_pg.log

# constraints by mode, with each budget's reference register resolved
$(HANDOFF)/constraints.inputs: FORCE | macros
	$(call stamp,$@,flow/views/constraints.tcl constraints/epd_panel.sdc constraints/epd_node.sdc rtl/epd_pkg.sv \
	  $(BUILD)/macros/macros.sha256)

$(HANDOFF)/epd_panel/epd_panel_%.sdc: $(HANDOFF)/constraints.inputs $(PANEL)/final.odb $(PANEL)/final.spef
	@mkdir -p $(HANDOFF)/logs
	LEVEL=epd_panel MODE=$* $(VIEWS_OPENROAD) flow/views/constraints.tcl 2>&1 | tee $(HANDOFF)/logs/epd_panel_$*_sdc.log

$(HANDOFF)/epd_node/epd_node_%.sdc: $(HANDOFF)/constraints.inputs $(NODE)/final.odb $(NODE)/final.spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/epd_panel_$(corner).lib)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=epd_node MODE=$* $(VIEWS_OPENROAD) flow/views/constraints.tcl 2>&1 | tee $(HANDOFF)/logs/epd_node_$*_sdc.log

# the top's abstract, with the keep-out left open on M1 to M4
$(HANDOFF)/node_abstract.inputs: FORCE | macros
	$(call stamp,$@,flow/views/node_abstract.tcl flow/node/open.tcl $(BUILD)/macros/macros.sha256)

$(HANDOFF)/epd_node/epd_node.lef: $(HANDOFF)/node_abstract.inputs $(NODE)/final.odb
	@mkdir -p $(HANDOFF)/logs
	$(VIEWS_OPENROAD) flow/views/node_abstract.tcl 2>&1 | tee $(HANDOFF)/logs/epd_node_lef.log

# The top's timing models, one corner a session, from both levels linked
# flat, with the derates folded into their arcs, and the clock arrivals that
# its port budgets count from and the ports' slews, taken with the panels as
# their models as the top's sign-off sees them.
$(HANDOFF)/node_model.inputs: FORCE | macros
	$(call stamp,$@,flow/views/node_model.tcl flow/views/model_arcs.py scripts/port_slack.tcl \
	  constraints/epd_node.sdc rtl/epd_pkg.sv $(BUILD)/macros/macros.sha256)

$(HANDOFF)/epd_node/epd_node_%.lib $(HANDOFF)/epd_node/epd_node_%_min_arcs.tcl: $(HANDOFF)/node_model.inputs \
  $(NODE)/final.v $(NODE)/final.spef $(PANEL)/final.v $(PANEL)/final.spef $(HANDOFF)/work/epd_node_%_slews.txt
	@mkdir -p $(HANDOFF)/logs
	CORNER=$* $(VIEWS_STA) flow/views/node_model.tcl 2>&1 | tee $(HANDOFF)/logs/epd_node_$*_lib.log

$(HANDOFF)/node_timing.inputs: FORCE | macros
	$(call stamp,$@,flow/views/node_timing.tcl flow/node/open.tcl constraints/epd_node.sdc rtl/epd_pkg.sv \
	  $(BUILD)/macros/macros.sha256)

$(HANDOFF)/epd_node/epd_node_%_arrival.txt $(HANDOFF)/work/epd_node_%_slews.txt: $(HANDOFF)/node_timing.inputs \
  $(NODE)/final.odb $(NODE)/final.spef $(VIEWS)/epd_panel_%.lib
	@mkdir -p $(HANDOFF)/logs
	CORNER=$* $(VIEWS_OPENROAD) flow/views/node_timing.tcl 2>&1 | tee $(HANDOFF)/logs/epd_node_$*_arrival.log

# The top's timing models as an integrator links them, against the flat run
# of the same corner and mode, whose port tables make flat-timing writes.
VIEW_CHECKS := $(addprefix check-views-,func-ss func-ff shift-ss shift-ff)

.PHONY: check-views $(VIEW_CHECKS)

check-views:
	$(MAKE) --no-print-directory -k $(VIEW_CHECKS)

$(VIEW_CHECKS): check-views-%: $(foreach corner,ss ff,$(HANDOFF)/epd_node/epd_node_$(corner).lib \
  $(HANDOFF)/epd_node/epd_node_$(corner)_min_arcs.tcl $(HANDOFF)/epd_node/epd_node_$(corner)_arrival.txt)
	@mkdir -p $(OWN)/views
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_PORTS=$(OWN)/flat_timing/$(subst -,_,$*)_ports.txt \
	  REPORT_DIR=$(OWN)/views $(OWN_STA) scripts/check_views.tcl > $(OWN)/views/$*.log 2>&1 \
	  || { grep '^FAIL' $(OWN)/views/$*.log | tail -n 20; exit 1; }
	@grep -E '^(func|shift)/[a-z]+ [a-z]+:|^check_views' $(OWN)/views/$*.log
