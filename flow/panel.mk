# panel clock tree, routing, finish and GDS
PANEL_CPUS ?= 0-3
PANEL_OPENROAD := taskset -c $(PANEL_CPUS) $(OPENROAD)
PANEL_CORNERS := flow/panel/corners.tcl flow/panel/report.tcl

.PHONY: cts-panel route-panel final-panel

cts-panel: $(PANEL)/4_cts.odb

$(PANEL)/cts.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/cts.tcl $(PANEL_CORNERS) $(PANEL_SHARED))

$(PANEL)/4_cts.odb: $(PANEL)/cts.inputs $(PANEL)/4_place.odb
	$(PANEL_OPENROAD) flow/panel/cts.tcl 2>&1 | tee $(PANEL)/logs/4_cts.log

# global route with repair, then detailed route
route-panel: $(PANEL)/5_2_route.odb

$(PANEL)/grt.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/global_route.tcl $(PANEL_CORNERS) $(PANEL_SHARED))

$(PANEL)/5_1_grt.odb: $(PANEL)/grt.inputs $(PANEL)/4_cts.odb
	$(PANEL_OPENROAD) flow/panel/global_route.tcl 2>&1 | tee $(PANEL)/logs/5_1_grt.log

$(PANEL)/route.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/route.tcl $(PANEL_SHARED))

$(PANEL)/5_route.odb: $(PANEL)/route.inputs $(PANEL)/5_1_grt.odb
	$(PANEL_OPENROAD) flow/panel/route.tcl 2>&1 | tee $(PANEL)/logs/5_route.log

# the nets of any violation that the router leaves are routed again
$(PANEL)/route_mend.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/route_mend.tcl $(PANEL_SHARED))

$(PANEL)/5_2_route.odb: $(PANEL)/route_mend.inputs $(PANEL)/5_route.odb
	$(PANEL_OPENROAD) flow/panel/route_mend.tcl 2>&1 | tee $(PANEL)/logs/5_2_route.log

# fill, netlist, constraints and parasitics
final-panel: $(PANEL)/final.gds $(PANEL)/reports/6_final.png

$(PANEL)/finish.inputs: FORCE | macros
	$(call stamp,$@,flow/panel/finish.tcl $(PANEL_CORNERS) $(PANEL_SHARED))

$(PANEL)/final.odb $(PANEL)/final.def $(PANEL)/final.v $(PANEL)/final.sdc $(PANEL)/final.spef &: $(PANEL)/finish.inputs $(PANEL)/5_2_route.odb
	$(PANEL_OPENROAD) flow/panel/finish.tcl 2>&1 | tee $(PANEL)/logs/6_final.log
	python3 scripts/check_withdrawn.py $(PANEL)/final.v

# The DEF is streamed with the cells' GDS. The fakeram and fakeregfile
# macros ship no layout, so their cells stay empty in the GDS.
PANEL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PANEL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PANEL)/stream.inputs: FORCE | macros
	$(call stamp,$@,$(BUILD)/macros/macros.sha256)

$(PANEL)/final.gds: $(PANEL)/stream.inputs $(PANEL)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PANEL)/klayout.lyt --reference-dir $(PANEL) \
	  --lef-files $(PANEL_LEFS) $$(sed -n 's/^ *\(\/.*\.lef\).*/\1/p' $(BUILD)/macros/macros.mk)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(PANEL_CPUS) klayout -zz -rd design_name=epd_panel \
	  -rd in_def=$(PANEL)/final.def -rd in_files="$(PANEL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(PANEL)/klayout.lyt -rd out_file=$(PANEL)/final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PANEL)/logs/6_stream.log
	python3 scripts/check_withdrawn.py $(PANEL)/final.tmp.gds
	mv $(PANEL)/final.tmp.gds $@

$(PANEL)/route_image.inputs: FORCE
	$(call stamp,$@,flow/panel/route_image.py)

$(PANEL)/reports/6_final.png: $(PANEL)/route_image.inputs $(PANEL)/final.gds
	$(KLAYOUT) -r flow/panel/route_image.py -rd gds=$(PANEL)/final.gds -rd macros=$(PANEL)/reports/6_final.macros -rd out=$@
