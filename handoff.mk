# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_TILE_VIEWS := mde_tile.lef mde_tile.v $(foreach corner,$(HANDOFF_CORNERS),mde_tile_$(corner).lib mde_tile_$(corner).spef)
HANDOFF_TOP_VIEWS := mde_top.v $(foreach corner,$(HANDOFF_CORNERS),mde_top_$(corner).lib mde_top_$(corner).spef)
HANDOFF_SDC := $(foreach level,mde_tile mde_top,$(foreach mode,func shift,$(level).$(mode).sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,mde_tile.gds mde_top.gds mde_top.lef $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC))

define handoff_copy
	@mkdir -p $(dir $@)
	cp $< $@
endef

# The sessions that write the top's slow Liberty write its other views too
$(addprefix $(HANDOFF)/,$(filter-out mde_top_SS.lib,$(HANDOFF_TOP_VIEWS))): $(HANDOFF)/mde_top_SS.lib ;

# Layouts
# The top's GDS already holds the tile's layout. The SRAMs have none in the
# kit, so their cells are left empty and the chip must place its own.
$(HANDOFF)/mde_tile.gds: $(BUILD)/mde_tile/6_final.gds
	$(handoff_copy)

$(HANDOFF)/mde_top.gds: $(BUILD)/mde_top/6_final.gds
	$(handoff_copy)

# Tile views, all written in function mode
$(addprefix $(HANDOFF)/,$(HANDOFF_TILE_VIEWS)): $(HANDOFF)/%: $(BUILD)/mde_tile/%
	$(handoff_copy)

# Constraints of both modes, as committed
$(addprefix $(HANDOFF)/,$(HANDOFF_SDC)): $(HANDOFF)/%: constraints/%
	$(handoff_copy)

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Read every abstract and Liberty back in a fresh session
# Missing views fail the check rather than being made here
handoff-readback: scripts/read_views.tcl
	@mkdir -p $(HANDOFF)
	openroad -exit scripts/read_views.tcl 2>&1 | tee $(HANDOFF)/readback.log
	@grep -q '^read_views PASS' $(HANDOFF)/readback.log

# Timing tables of both levels, written into the integration guide
timing-tables: scripts/timing_report.py
	@mkdir -p $(HANDOFF)
	python3 scripts/timing_report.py --out $(HANDOFF)/timing.rst --splice doc/integration.rst

# Pin positions of the top, written into the integration guide
pin-table: scripts/pin_table.py $(BUILD)/mde_top/6_final.def
	python3 scripts/pin_table.py $(BUILD)/mde_top/6_final.def --title "Pin positions of $(RUN)" --splice doc/integration.rst

# Targets table of the README from the sign-off runs and the own checks of the same build
readme-targets: scripts/targets_table.py
	python3 scripts/targets_table.py --build $(BUILD) --run "$(RUN)" --commit "$(COMMIT)" \
		--own-log $(BUILD)/own/own-checks.log

# Targets of the release before and of the README as it stands, side by side
# BEFORE names a commit whose README holds the release before's targets table.
targets-compare: scripts/targets_compare.py
	$(if $(BEFORE),,$(error targets-compare needs BEFORE, a commit))
	python3 scripts/targets_compare.py --before $(BEFORE)

.PHONY: handoff handoff-readback timing-tables readme-targets pin-table targets-compare
