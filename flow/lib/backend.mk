# BACK END
# Scan stitching, clock tree, global and detailed routing, and the final
# views. Each stage reads the previous stage's database from build/$(1)/.
define block_backend
$(1)_flow_sdc ?= constraints/$(1)/flow.sdc
$(1)_clock ?= flow/$(1)/clock.tcl
$(1)_backend ?= flow/$(1)/backend.tcl
$(1)_backend_env = $$($(1)_env) SDC="$$($(1)_flow_sdc)" CLOCK=$$($(1)_clock) BACKEND=$$($(1)_backend)

build/$(1)/4_scan.inputs: build/$(1)/3_place.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/3_place.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) flow/lib/scan_stitch.tcl

build/$(1)/4_scan.odb: build/$(1)/4_scan.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/scan_stitch.tcl > build/$(1)/logs/4_scan.log 2>&1 \
	  || (tail -20 build/$(1)/logs/4_scan.log | cut -c1-400; exit 1)
	@grep -E '^(chain|cells|utilization|wns|tns|hold)' build/$(1)/4_scan.rpt

# Clock tree, then setup and hold repair at both corners on the built tree
build/$(1)/5_cts.inputs: build/$(1)/4_scan.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/4_scan.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_clock) $$($(1)_backend) flow/lib/cts.tcl

build/$(1)/5_cts.odb: build/$(1)/5_cts.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/cts.tcl > build/$(1)/logs/5_cts.log 2>&1 \
	  || (tail -20 build/$(1)/logs/5_cts.log | cut -c1-400; exit 1)
	@grep -E '^(cells|utilization|wns|tns|hold)' build/$(1)/5_cts.rpt

# Global route with repair on its parasitics
build/$(1)/6_grt.inputs: build/$(1)/5_cts.odb FORCE
	@$(STAMP) $$@ "$(TOOLS)" "$(FLOW_HOME)" "NUM_THREADS=$(NUM_THREADS)" -- build/$(1)/5_cts.odb \
	  $$($(1)_flow_sdc) $$($(1)_sdc) $$($(1)_common) $$($(1)_backend) flow/lib/global_route.tcl

build/$(1)/6_grt.odb: build/$(1)/6_grt.inputs
	$$($(1)_backend_env) $(OPENROAD_RUN) flow/lib/global_route.tcl > build/$(1)/logs/6_grt.log 2>&1 \
	  || (tail -20 build/$(1)/logs/6_grt.log | cut -c1-400; exit 1)
	@grep -E '^(cells|utilization|wns|tns|hold)' build/$(1)/6_grt.rpt

.PHONY: $(1)-scan $(1)-cts $(1)-grt
$(1)-scan: build/$(1)/4_scan.odb
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_grt.odb
endef

$(eval $(call block_backend,npu_tile))
