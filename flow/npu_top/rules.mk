# TILE VIEWS
# The tile's abstract LEF and one Liberty view per corner, each corner in a session of its own, from
# the routed tile. CI, which places the tile only, writes them from the placed tile with an ideal clock
# (TILE_ABSTRACT_DB=build/npu_tile/3_place.odb TILE_CLOCK_BUILT=0).
TILE_VIEWS ?= build/npu_tile/abstract
TILE_ABSTRACT_DB ?= build/npu_tile/final/npu_tile.odb
TILE_ABSTRACT_SDC ?= constraints/npu_tile/func.sdc
TILE_CLOCK_BUILT ?= 1
export TILE_VIEWS

tile_views := $(TILE_VIEWS)/npu_tile.lef $(foreach role,slow typical fast,$(TILE_VIEWS)/npu_tile_$(role).lib)
tile_view_env = TILE_DB=$(TILE_ABSTRACT_DB) TILE_SDC=$(TILE_ABSTRACT_SDC) TILE_CLOCK_BUILT=$(TILE_CLOCK_BUILT) \
  ABSTRACT_DIR=$(TILE_VIEWS)

$(TILE_VIEWS)/views.inputs: $(TILE_ABSTRACT_DB) FORCE
	@$(STAMP) $@ "$(TOOLS)" "$(FLOW_HOME)" "TILE_CLOCK_BUILT=$(TILE_CLOCK_BUILT)" -- $(TILE_ABSTRACT_DB) \
	  $(TILE_ABSTRACT_SDC) flow/npu_top/tile_abstract.tcl flow/lib/abstract.tcl flow/lib/platform.tcl flow/npu_tile/setup.tcl

$(TILE_VIEWS)/npu_tile_%.lib: $(TILE_VIEWS)/views.inputs
	@mkdir -p $(TILE_VIEWS)/logs
	$(tile_view_env) ABSTRACT_CORNER=$* $(OPENROAD_RUN) flow/npu_top/tile_abstract.tcl \
	  > $(TILE_VIEWS)/logs/$*.log 2>&1 || (tail -20 $(TILE_VIEWS)/logs/$*.log; exit 1)

# The LEF is written in the slow corner's session.
$(TILE_VIEWS)/npu_tile.lef: $(TILE_VIEWS)/npu_tile_slow.lib
	@test -f $@

.PHONY: npu_tile-abstract
npu_tile-abstract: $(tile_views)

# TILE CLOCK INSERTION
# The top's tree balances its registers to the routed tile's insertion from its clk pin at SS. The
# figure is written even when the check misses a limit, which make checks reports.
build/npu_tile/final/npu_tile.clock: build/npu_tile/final/npu_tile.odb scripts/check_clock_tree.tcl
	CLOCK_DB=$< SPEF=build/npu_tile/final/SS.spef FIGURES=$@.tmp $(OPENROAD_RUN) scripts/check_clock_tree.tcl \
	  > build/npu_tile/logs/9_clock.log 2>&1 || grep -q '^tile_insertion_ps' $@.tmp
	mv $@.tmp $@

# TOP FLOW
# The shared stages, with the tile as a hard macro whose ports come from its Liberty view. A new tile
# view reruns the top from its floorplan on.
npu_top_sdc := constraints/npu_top/func.sdc
npu_top_rtl := $(filter-out rtl/npu_tile.sv rtl/tile_%.sv rtl/npu_sram_%.sv,$(wildcard rtl/*.sv))
$(eval $(call block_flow,npu_top))
npu_top_common += constraints/npu_top/npu_top.sdc $(tile_views)
build/npu_top/1_synth.inputs: $(tile_views)

# TOP BACK END
# The top stitches its chains through the tiles, so it has a scan stage of its own.
npu_top_scan := flow/npu_top/scan_stitch.tcl
npu_top_cts_inputs := build/npu_tile/final/npu_tile.clock
npu_top_gds_in := build/npu_tile/final/npu_tile.gds
# The final views come from the ECO stage: slew, setup and hold are repaired on the routed top's
# extracted parasitics, since the global-route stage's repair works on estimates that its last
# incremental route changes, and the top is routed again. The stage runs no clock hook, since the
# tree meets the chip's insertion limits as the clock stage builds it.
npu_top_final_from := 8_eco
$(eval $(call block_backend,npu_top))

# FLOORPLAN CHECK
# The placed tile, and the placed top when it is there, against the floorplan targets.
.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --tile build/npu_tile/3_place.odb \
	  $(if $(wildcard build/npu_top/3_place.odb),--top build/npu_top/3_place.odb)

# BUMP FEED POINTS
# signoff/npu_top.bumps.toml is generated from the floorplan and committed, since CI reads the
# configuration without a layout.
.PHONY: npu_top-bumps
npu_top-bumps: build/npu_top/2_floorplan.odb
	$(OPENROAD) -python -no_splash -exit scripts/bump_sources.py $< signoff/npu_top.bumps.toml

# HAND-OFF VIEWS
# The top's abstract LEF and one Liberty view a corner from its final database, each corner in a
# session of its own. The tile's are the views above.
npu_top_views := build/npu_top/views/npu_top.lef $(foreach role,slow typical fast,build/npu_top/views/npu_top_$(role).lib)

build/npu_top/views/npu_top_%.lib: build/npu_top/final/npu_top.odb flow/lib/views.tcl flow/lib/abstract.tcl
	@mkdir -p build/npu_top/views/logs
	$(npu_top_env) VIEW_CORNER=$* $(OPENROAD_RUN) flow/lib/views.tcl > build/npu_top/views/logs/$*.log 2>&1 \
	  || (tail -20 build/npu_top/views/logs/$*.log; exit 1)

build/npu_top/views/npu_top.lef: build/npu_top/views/npu_top_slow.lib
	@test -f $@

.PHONY: npu_top-views
npu_top-views: $(npu_top_views)
