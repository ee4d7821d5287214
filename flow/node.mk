# top level through placement, and the panel views that it reads
NODE_CPUS ?= 8-11
NODE_OPENROAD := taskset -c $(NODE_CPUS) $(OPENROAD)
VIEWS := $(PANEL)/views
ABSTRACT_STAGE ?= final

.PHONY: abstract-panel min-arcs-panel floorplan-node place-node

# panel abstract and timing models, one corner a session
abstract-panel: $(VIEWS)/epd_panel.lef $(VIEWS)/epd_panel_ss.lib $(VIEWS)/epd_panel_tt.lib $(VIEWS)/epd_panel_ff.lib

$(PANEL)/abstract.inputs: FORCE | macros
	$(call stamp,$@,flow/abstract/lef.tcl flow/abstract/timing.tcl constraints/epd_panel.sdc $(BUILD)/macros/macros.sha256)

$(VIEWS)/epd_panel.lef: $(PANEL)/abstract.inputs $(PANEL)/$(ABSTRACT_STAGE).odb
	mkdir -p $(PANEL)/logs
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PANEL_OPENROAD) flow/abstract/lef.tcl 2>&1 | tee $(PANEL)/logs/abstract_lef.log

$(VIEWS)/epd_panel_%.lib: $(PANEL)/abstract.inputs $(PANEL)/$(ABSTRACT_STAGE).odb $(PANEL)/$(ABSTRACT_STAGE).spef
	mkdir -p $(PANEL)/logs
	CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PANEL_OPENROAD) flow/abstract/timing.tcl 2>&1 | tee $(PANEL)/logs/abstract_$*.log

# earliest clock-to-output of each panel output, one corner a session, for
# the top's hold repair (the timing views carry the latest path only)
min-arcs-panel: $(VIEWS)/epd_panel_ss_min_arcs.tcl $(VIEWS)/epd_panel_ff_min_arcs.tcl

$(PANEL)/min_arcs.inputs: FORCE | macros
	$(call stamp,$@,flow/abstract/min_arcs.tcl constraints/epd_panel.sdc $(BUILD)/macros/macros.sha256)

$(VIEWS)/epd_panel_%_min_arcs.tcl: $(PANEL)/min_arcs.inputs $(PANEL)/$(ABSTRACT_STAGE).odb $(PANEL)/$(ABSTRACT_STAGE).spef
	mkdir -p $(PANEL)/logs $(VIEWS)
	CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PANEL_OPENROAD) flow/abstract/min_arcs.tcl 2>&1 | tee $(PANEL)/logs/min_arcs_$*.log

# The top's stages depend on the panel views through a stamp that moves
# only when a view changes beyond the sign-off's tolerance for rebuilt
# Liberty views, so that a mend inside the panel which moves its arcs by
# hundredths of a picosecond does not lay out the top again.
TOP_VIEWS := $(VIEWS)/epd_panel.lef \
  $(foreach corner,ss ff,$(VIEWS)/epd_panel_$(corner).lib $(VIEWS)/epd_panel_$(corner)_min_arcs.tcl)

$(PANEL)/top_views.stamp: $(TOP_VIEWS)
	python3 flow/abstract/top_views.py $(PANEL)/top_views $@ $(TOP_VIEWS)

# node floorplan, scan swap and power grid
NODE_SHARED := flow/node/open.tcl constraints/epd_node.sdc rtl/epd_pkg.sv $(BUILD)/macros/macros.sha256

floorplan-node: $(NODE)/3_pdn.odb

$(NODE)/floorplan.inputs: FORCE | macros
	$(call stamp,$@,flow/node/floorplan.tcl $(NODE_SHARED))

$(NODE)/2_floorplan.odb: $(NODE)/floorplan.inputs $(NODE)/synth/1_synth.v $(PANEL)/top_views.stamp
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

# bump feed points for static IR, written from the grid into the sign-off
# configuration (committed; run again when the grid or the outline changes)
.PHONY: bump-sources
bump-sources: $(NODE)/3_pdn.odb
	$(NODE_OPENROAD) flow/node/bump_sources.tcl 2>&1 | tee $(NODE)/logs/bump_sources.log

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

# layout pictures drawn by klayout from a listing of the stage's boxes
$(NODE)/reports/%.png: $(NODE)/%.odb flow/node/image.tcl flow/panel/layout_image.py
	mkdir -p $(NODE)/reports
	STAGE=$* $(NODE_OPENROAD) flow/node/image.tcl 2>&1 | tee $(NODE)/logs/$*_image.log
	$(KLAYOUT) -r flow/panel/layout_image.py -rd boxes=$(NODE)/reports/$*.boxes -rd out=$@

# node clock tree, routing and finish
NODE_ROUTE_CPUS ?= 4-13
NODE_ROUTE_OPENROAD := NODE_THREADS=10 taskset -c $(NODE_ROUTE_CPUS) $(OPENROAD)

.PHONY: cts-node route-node final-node

cts-node: $(NODE)/4_cts.odb

$(NODE)/cts.inputs: FORCE | macros
	$(call stamp,$@,flow/node/cts.tcl flow/node/clock_balance.tcl flow/node/clock_trunk.tcl $(NODE_SHARED))

$(NODE)/4_cts.odb: $(NODE)/cts.inputs $(NODE)/4_place.odb $(PANEL)/top_views.stamp
	$(NODE_OPENROAD) flow/node/cts.tcl 2>&1 | tee $(NODE)/logs/4_cts.log

route-node: $(NODE)/5_route.odb

$(NODE)/grt.inputs: FORCE | macros
	$(call stamp,$@,flow/node/global_route.tcl flow/node/clock_balance.tcl flow/node/clock_trunk.tcl $(NODE_SHARED))

$(NODE)/5_1_grt.odb: $(NODE)/grt.inputs $(NODE)/4_cts.odb
	$(NODE_OPENROAD) flow/node/global_route.tcl 2>&1 | tee $(NODE)/logs/5_1_grt.log

$(NODE)/grt_mend.inputs: FORCE | macros
	$(call stamp,$@,flow/node/grt_mend.tcl $(NODE_SHARED))

$(NODE)/5_2_mend.odb: $(NODE)/grt_mend.inputs $(NODE)/5_1_grt.odb
	$(NODE_OPENROAD) flow/node/grt_mend.tcl 2>&1 | tee $(NODE)/logs/5_2_mend.log

$(NODE)/grt_repair.inputs: FORCE | macros
	$(call stamp,$@,flow/node/grt_repair.tcl $(NODE_SHARED))

$(NODE)/5_2_grt.odb: $(NODE)/grt_repair.inputs $(NODE)/5_2_mend.odb
	$(NODE_OPENROAD) flow/node/grt_repair.tcl 2>&1 | tee $(NODE)/logs/5_2_grt.log

$(NODE)/route.inputs: FORCE | macros
	$(call stamp,$@,flow/node/route.tcl $(NODE_SHARED))

$(NODE)/5_route.odb: $(NODE)/route.inputs $(NODE)/5_2_grt.odb
	$(NODE_ROUTE_OPENROAD) flow/node/route.tcl 2>&1 | tee $(NODE)/logs/5_route.log

# ECO on the extracted routes in three passes, each ending at global routes
# for a whole new detailed route; a database passes on if nothing misses
$(NODE)/eco.inputs: FORCE | macros
	$(call stamp,$@,flow/node/eco.tcl $(NODE_SHARED))

$(NODE)/extract.inputs: FORCE | macros
	$(call stamp,$@,flow/node/extract.tcl $(NODE_SHARED))

$(NODE)/5_route.spef $(NODE)/5_4_reroute.spef $(NODE)/5_5_reroute.spef $(NODE)/5_6_reroute.spef: $(NODE)/%.spef: $(NODE)/extract.inputs $(NODE)/%.odb
	EXTRACT_STAGE=$* $(NODE_ROUTE_OPENROAD) flow/node/extract.tcl 2>&1 | tee $(NODE)/logs/$*_extract.log

$(NODE)/5_3_eco.odb: $(NODE)/eco.inputs $(NODE)/5_route.odb $(NODE)/5_route.spef
	ECO_FROM=5_route ECO_TO=5_3_eco $(NODE_ROUTE_OPENROAD) flow/node/eco.tcl 2>&1 | tee $(NODE)/logs/5_3_eco.log

$(NODE)/reroute.inputs: FORCE | macros
	$(call stamp,$@,flow/node/reroute.tcl $(NODE_SHARED))

$(NODE)/5_4_reroute.odb: $(NODE)/reroute.inputs $(NODE)/5_3_eco.odb
	$(NODE_ROUTE_OPENROAD) flow/node/reroute.tcl 2>&1 | tee $(NODE)/logs/5_4_reroute.log

$(NODE)/5_5_eco.odb: $(NODE)/eco.inputs $(NODE)/5_4_reroute.odb $(NODE)/5_4_reroute.spef
	ECO_FROM=5_4_reroute ECO_TO=5_5_eco $(NODE_ROUTE_OPENROAD) flow/node/eco.tcl 2>&1 | tee $(NODE)/logs/5_5_eco.log

$(NODE)/5_5_reroute.odb: $(NODE)/reroute.inputs $(NODE)/5_5_eco.odb
	REROUTE_FROM=5_5_eco REROUTE_TO=5_5_reroute $(NODE_ROUTE_OPENROAD) flow/node/reroute.tcl 2>&1 \
	  | tee $(NODE)/logs/5_5_reroute.log

$(NODE)/5_6_eco.odb: $(NODE)/eco.inputs $(NODE)/5_5_reroute.odb $(NODE)/5_5_reroute.spef
	ECO_FROM=5_5_reroute ECO_TO=5_6_eco $(NODE_ROUTE_OPENROAD) flow/node/eco.tcl 2>&1 | tee $(NODE)/logs/5_6_eco.log

$(NODE)/5_6_reroute.odb: $(NODE)/reroute.inputs $(NODE)/5_6_eco.odb
	REROUTE_FROM=5_6_eco REROUTE_TO=5_6_reroute $(NODE_ROUTE_OPENROAD) flow/node/reroute.tcl 2>&1 \
	  | tee $(NODE)/logs/5_6_reroute.log

# a last ECO timed as the sign-off times it (parasitics before constraints,
# functional mode), whose changed nets alone are routed again; the finish
# takes it only with FINISH_FROM=5_7_eco, because its route stopped on
# DRT-1231 in its one trial
$(NODE)/eco_final.inputs: FORCE | macros
	$(call stamp,$@,flow/node/eco_final.tcl $(NODE_SHARED))

$(NODE)/5_7_eco.odb: $(NODE)/eco_final.inputs $(NODE)/5_6_reroute.odb $(NODE)/5_6_reroute.spef
	$(NODE_ROUTE_OPENROAD) flow/node/eco_final.tcl 2>&1 | tee $(NODE)/logs/5_7_eco.log

# fill, netlist, constraints, parasitics and GDS with the panels' layout
final-node: $(NODE)/final.gds $(NODE)/reports/6_final.png

$(NODE)/route_image.inputs: FORCE
	$(call stamp,$@,flow/node/route_image.py)

$(NODE)/reports/6_final.png: $(NODE)/route_image.inputs $(NODE)/final.gds
	$(KLAYOUT) -r flow/node/route_image.py -rd gds=$(NODE)/final.gds -rd macros=$(NODE)/reports/6_final.macros -rd out=$@

$(NODE)/finish.inputs: FORCE | macros
	$(call stamp,$@,flow/node/finish.tcl $(NODE_SHARED))

FINISH_FROM ?= 5_6_reroute

$(NODE)/final.odb $(NODE)/final.def $(NODE)/final.v $(NODE)/final.sdc $(NODE)/final.spef &: $(NODE)/finish.inputs $(NODE)/$(FINISH_FROM).odb
	FINISH_FROM=$(FINISH_FROM) $(NODE_OPENROAD) flow/node/finish.tcl 2>&1 | tee $(NODE)/logs/6_final.log
	python3 scripts/check_withdrawn.py $(NODE)/final.v

NODE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
NODE_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(NODE)/final.gds: $(NODE)/final.def $(PANEL)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(NODE)/klayout.lyt --reference-dir $(NODE) \
	  --lef-files $(NODE_LEFS) $$(sed -n 's/^ *\(\/.*\.lef\).*/\1/p' $(BUILD)/macros/macros.mk) $(CURDIR)/$(VIEWS)/epd_panel.lef
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(NODE_CPUS) klayout -zz -rd design_name=epd_node \
	  -rd in_def=$(NODE)/final.def -rd in_files="$(NODE_GDS) $(PANEL)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(NODE)/klayout.lyt -rd out_file=$(NODE)/final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(NODE)/logs/6_stream.log
	python3 scripts/check_withdrawn.py $(NODE)/final.tmp.gds
	mv $(NODE)/final.tmp.gds $@
