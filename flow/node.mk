# top level through placement, and the panel views that it reads
NODE_CPUS ?= 8-11
NODE_OPENROAD := taskset -c $(NODE_CPUS) $(OPENROAD)
VIEWS := $(PANEL)/views
ABSTRACT_STAGE ?= 4_place

.PHONY: abstract-panel floorplan-node place-node

# panel abstract and timing models, one corner a session
abstract-panel: $(VIEWS)/epd_panel.lef $(VIEWS)/epd_panel_ss.lib $(VIEWS)/epd_panel_tt.lib $(VIEWS)/epd_panel_ff.lib

$(PANEL)/abstract.inputs: FORCE | macros
	$(call stamp,$@,flow/abstract/lef.tcl flow/abstract/timing.tcl constraints/epd_panel.sdc $(BUILD)/macros/macros.sha256)

$(VIEWS)/epd_panel.lef: $(PANEL)/abstract.inputs $(PANEL)/$(ABSTRACT_STAGE).odb
	mkdir -p $(PANEL)/logs
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(NODE_OPENROAD) flow/abstract/lef.tcl 2>&1 | tee $(PANEL)/logs/abstract_lef.log

$(VIEWS)/epd_panel_%.lib: $(PANEL)/abstract.inputs $(PANEL)/$(ABSTRACT_STAGE).odb
	mkdir -p $(PANEL)/logs
	CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(NODE_OPENROAD) flow/abstract/timing.tcl 2>&1 | tee $(PANEL)/logs/abstract_$*.log

# node floorplan, scan swap and power grid
NODE_SHARED := flow/node/open.tcl constraints/epd_node.sdc rtl/epd_pkg.sv $(BUILD)/macros/macros.sha256

floorplan-node: $(NODE)/3_pdn.odb

$(NODE)/floorplan.inputs: FORCE | macros
	$(call stamp,$@,flow/node/floorplan.tcl $(NODE_SHARED))

$(NODE)/2_floorplan.odb: $(NODE)/floorplan.inputs $(NODE)/synth/1_synth.v $(VIEWS)/epd_panel.lef $(VIEWS)/epd_panel_ss.lib
	mkdir -p $(NODE)/logs
	$(NODE_OPENROAD) flow/node/floorplan.tcl 2>&1 | tee $(NODE)/logs/2_floorplan.log

$(NODE)/scan.inputs: FORCE | macros
	$(call stamp,$@,flow/node/scan_swap.tcl $(NODE_SHARED))

$(NODE)/2_scan.odb: $(NODE)/scan.inputs $(NODE)/2_floorplan.odb
	$(NODE_OPENROAD) flow/node/scan_swap.tcl 2>&1 | tee $(NODE)/logs/2_scan.log

$(NODE)/pdn.inputs: FORCE | macros
	$(call stamp,$@,flow/node/pdn.tcl $(NODE_SHARED))

$(NODE)/3_pdn.odb: $(NODE)/pdn.inputs $(NODE)/2_scan.odb
	$(NODE_OPENROAD) flow/node/pdn.tcl 2>&1 | tee $(NODE)/logs/3_pdn.log

# node global placement with the scan stitch, then repair and legal placement
place-node: $(NODE)/4_place.odb $(NODE)/reports/4_place.png

$(NODE)/global.inputs: FORCE | macros
	$(call stamp,$@,flow/node/global_place.tcl flow/node/scan_stitch.tcl $(NODE_SHARED))

$(NODE)/4_1_global.odb: $(NODE)/global.inputs $(NODE)/3_pdn.odb
	$(NODE_OPENROAD) flow/node/global_place.tcl 2>&1 | tee $(NODE)/logs/4_1_global.log

$(NODE)/place.inputs: FORCE | macros
	$(call stamp,$@,flow/node/place.tcl $(NODE_SHARED))

$(NODE)/4_place.odb: $(NODE)/place.inputs $(NODE)/4_1_global.odb
	$(NODE_OPENROAD) flow/node/place.tcl 2>&1 | tee $(NODE)/logs/4_place.log

$(NODE)/reports/4_place.png: $(NODE)/4_place.odb flow/node/image.tcl
	QT_QPA_PLATFORM=offscreen $(NODE_OPENROAD) -gui flow/node/image.tcl 2>&1 | tee $(NODE)/logs/4_place_image.log
