# BACK END
# Scan stitching, clock tree, global and detailed routing, and the final
# views. Each stage reads the previous stage's database from build/$(1)/.
define block_backend
$(1)_flow_sdc ?= constraints/$(1)/flow.sdc
$(1)_clock ?= flow/$(1)/clock.tcl
$(1)_backend ?= flow/$(1)/backend.tcl
$(1)_scan ?= flow/lib/scan_stitch.tcl
$(1)_gds_in ?=
$(1)_final_from ?= 7_route
$(1)_cts_inputs ?=
$(1)_eco_hook ?=
$(1)_backend_env = $$($(1)_env) SDC="$$($(1)_flow_sdc)" CLOCK=$$($(1)_clock) BACKEND=$$($(1)_backend)

build/$(1)/4_scan.inputs: build/$(1)/3_place.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/3_place.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_scan)

build/$(1)/4_scan.odb: build/$(1)/4_scan.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) $$($(1)_scan) > build/$(1)/logs/4_scan.log 2>&1 \
	  || (tail -20 build/$(1)/logs/4_scan.log | cut -c1-400; exit 1)
	@grep -E '^(chain|cells|utilization|wns|tns|hold)' build/$(1)/4_scan.rpt

# Clock tree, then setup and hold repair at both corners on the built tree
build/$(1)/5_cts.inputs: build/$(1)/4_scan.odb $$($(1)_cts_inputs) FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/4_scan.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_clock) $$($(1)_backend) flow/lib/cts.tcl \
	  $$($(1)_cts_inputs)

build/$(1)/5_cts.odb: build/$(1)/5_cts.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/cts.tcl > build/$(1)/logs/5_cts.log 2>&1 \
	  || (tail -20 build/$(1)/logs/5_cts.log | cut -c1-400; exit 1)
	@grep -E '^(cells|utilization|wns|tns|hold)' build/$(1)/5_cts.rpt

# Global route with repair on its parasitics, then detailed route and fill
build/$(1)/6_grt.inputs: build/$(1)/5_cts.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/5_cts.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_backend) flow/lib/global_route.tcl

build/$(1)/6_grt.odb: build/$(1)/6_grt.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/global_route.tcl > build/$(1)/logs/6_grt.log 2>&1 \
	  || (tail -20 build/$(1)/logs/6_grt.log | cut -c1-400; exit 1)
	@grep -E '^(cells|utilization|wns|tns|hold)' build/$(1)/6_grt.rpt

build/$(1)/7_route.inputs: build/$(1)/6_grt.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" -- build/$(1)/6_grt.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_backend) flow/lib/route.tcl

build/$(1)/7_route.odb: build/$(1)/7_route.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/route.tcl > build/$(1)/logs/7_route.log 2>&1 \
	  || (tail -20 build/$(1)/logs/7_route.log | cut -c1-400; exit 1)
	@grep -E '^(drc|wire|design)' build/$(1)/7_route.rpt

# ECO on the extracted routed block in two passes. The first repairs slew, setup and hold on the
# route's extraction, drops every wire and routes the block again. The second extracts that route and,
# where it still shows a miss, repairs again and routes the changed nets only. Extraction runs in a
# session of its own, since it drops the router's patches from the database. A block whose
# $(1)_final_from is 8_eco takes its final views from the ECO; the default is the route stage.
# $(1)_eco_hook names a script whose eco_clock adjusts the clock tree before the first repair.
build/$(1)/7_route.spef: build/$(1)/7_route.odb flow/lib/extract.tcl
	$$($(1)_backend_env) EXTRACT_STAGE=7_route $(OPENROAD_RUN) flow/lib/extract.tcl > build/$(1)/logs/7_extract.log 2>&1 \
	  || (tail -20 build/$(1)/logs/7_extract.log | cut -c1-400; exit 1)

build/$(1)/8_eco.inputs: build/$(1)/7_route.odb build/$(1)/7_route.spef FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" -- build/$(1)/7_route.odb build/$(1)/7_route.spef \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_backend) flow/lib/eco.tcl flow/lib/eco_route.tcl \
	  flow/lib/extract.tcl $$($(1)_eco_hook)

build/$(1)/8_eco.odb: build/$(1)/8_eco.inputs
	$$($(1)_backend_env) ECO_HOOK=$$($(1)_eco_hook) ECO_FROM=7_route ECO_WIRES=drop ECO_OUT=8_eco.repaired \
	  $(OPENROAD_RUN) flow/lib/eco.tcl > build/$(1)/logs/8_eco.log 2>&1 \
	  || (tail -20 build/$(1)/logs/8_eco.log | cut -c1-400; exit 1)
	$$($(1)_backend_env) ECO_IN=8_eco.repaired ECO_WIRES=drop ECO_STAGE=8_eco.routed \
	  $(OPENROAD_RUN) flow/lib/eco_route.tcl > build/$(1)/logs/8_eco_route.log 2>&1 \
	  || (tail -20 build/$(1)/logs/8_eco_route.log | cut -c1-400; exit 1)
	@grep -E '^(eco|drc)' build/$(1)/8_eco.routed.rpt
	$$($(1)_backend_env) EXTRACT_STAGE=8_eco.routed $(OPENROAD_RUN) flow/lib/extract.tcl \
	  > build/$(1)/logs/8_eco_extract.log 2>&1 || (tail -20 build/$(1)/logs/8_eco_extract.log | cut -c1-400; exit 1)
	$$($(1)_backend_env) ECO_FROM=8_eco.routed ECO_WIRES=keep ECO_OUT=8_eco.touched \
	  $(OPENROAD_RUN) flow/lib/eco.tcl > build/$(1)/logs/8_eco_second.log 2>&1 \
	  || (tail -20 build/$(1)/logs/8_eco_second.log | cut -c1-400; exit 1)
	@grep -E '^eco' build/$(1)/8_eco.touched.rpt
	if [ -f build/$(1)/8_eco.touched.odb ]; then \
	  $$($(1)_backend_env) ECO_IN=8_eco.touched ECO_WIRES=keep ECO_STAGE=8_eco \
	    $(OPENROAD_RUN) flow/lib/eco_route.tcl > build/$(1)/logs/8_eco_second_route.log 2>&1 \
	    || (tail -20 build/$(1)/logs/8_eco_second_route.log | cut -c1-400; exit 1); \
	else \
	  cp build/$(1)/8_eco.routed.sdc build/$(1)/8_eco.sdc && cp build/$(1)/8_eco.touched.rpt build/$(1)/8_eco.rpt \
	    && cp build/$(1)/8_eco.routed.odb build/$(1)/8_eco.odb; \
	fi
	@grep -E '^(eco|drc)' build/$(1)/8_eco.rpt

# FINAL VIEWS
# Database, DEF, netlist, SDC and SPEF from the routed block, then its GDS.
build/$(1)/final/$(1).inputs: build/$(1)/$$($(1)_final_from).odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" -- build/$(1)/$$($(1)_final_from).odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) flow/lib/finish.tcl

build/$(1)/final/$(1).odb: build/$(1)/final/$(1).inputs
	$$($(1)_backend_env) FINAL_FROM=$$($(1)_final_from) $(OPENROAD_RUN) flow/lib/finish.tcl \
	  > build/$(1)/logs/9_final.log 2>&1 \
	  || (tail -20 build/$(1)/logs/9_final.log | cut -c1-400; exit 1)
	@grep -E '^(cells|wns|tns|hold)' build/$(1)/final/$(1).rpt

# The SRAMs have no layout in the kit and stay empty cells in the GDS.
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).odb $$($(1)_gds_in)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=build/$(1)/final/$(1).def \
	  -rd in_files="$(CELL_GDS) $$($(1)_gds_in)" -rd seal_file= -rd layer_map= -rd tech_file=build/$(1)/final/$(1).lyt \
	  -rd out_file=build/$(1)/final/$(1).tmp.gds -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/9_gds.log 2>&1 \
	  || (tail -20 build/$(1)/logs/9_gds.log | cut -c1-400; exit 1)
	mv build/$(1)/final/$(1).tmp.gds $$@

runs/$(1)_route.png: build/$(1)/7_route.odb flow/lib/image.tcl flow/lib/image.py
	BUILD_DIR=build/$(1) STAGE=7_route SHAPES=build/$(1)/7_route.shapes $(OPENROAD_RUN) flow/lib/image.tcl \
	  > build/$(1)/logs/7_route_image.log 2>&1
	$(PYTHON_EXE) flow/lib/image.py build/$(1)/7_route.shapes $$@ 480

.PHONY: $(1)-scan $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-route-image
$(1)-scan: build/$(1)/4_scan.odb
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_grt.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-eco: build/$(1)/8_eco.odb
$(1)-final: build/$(1)/final/$(1).odb build/$(1)/final/$(1).gds
$(1)-route-image: runs/$(1)_route.png
endef

KLAYOUT ?= klayout
CELL_GDS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(eval $(call block_backend,npu_tile))
