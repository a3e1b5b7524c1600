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
# Missing views fail the check rather than being made here. READBACK_VIEWS
# can name another folder of views, with the DEFs they were written from.
READBACK_VIEWS ?= $(HANDOFF)
READBACK_OUT ?= $(HANDOFF)
READBACK_DEF_mde_tile ?= $(BUILD)/mde_tile/6_final.def
READBACK_DEF_mde_top ?= $(BUILD)/mde_top/6_final.def

# Run the readback on a folder of views, then look for both arcs to ahb_hresp at every corner
# $(call read_views,VIEWS,OUT)
read_views = (mkdir -p $(2); status=0; \
	HANDOFF_DIR=$(1) HANDOFF_OUT=$(2) HANDOFF_DEF_mde_tile=$(READBACK_DEF_mde_tile) HANDOFF_DEF_mde_top=$(READBACK_DEF_mde_top) \
		openroad -exit scripts/read_views.tcl 2>&1 | tee $(2)/readback.log || status=1; \
	for corner in $(HANDOFF_CORNERS); do for from in ahb_clk ahb_rst_n; do \
		grep -q "^read_views: mde_top_$$corner.lib times ahb_hresp from $$from," $(2)/readback.log || \
			{ echo "handoff-readback FAIL: mde_top_$$corner.lib in $(1) has no arc from $$from to ahb_hresp"; status=1; }; \
	done; done; \
	grep -q '^read_views PASS' $(2)/readback.log || status=1; \
	exit $$status)

handoff-readback: scripts/read_views.tcl
	@$(call read_views,$(READBACK_VIEWS),$(READBACK_OUT))
	@echo "handoff-readback PASS: ahb_hresp timed from ahb_clk and from ahb_rst_n at $(HANDOFF_CORNERS)"

# Take the arc from ahb_rst_n out of ahb_hresp in a copy of the top's typical Liberty
# Only the timing groups inside the ahb_hresp pin are held back and judged.
READBACK_FAULT := $(OWN)/handoff-readback-fault

handoff-readback-fault: scripts/read_views.tcl
	rm -rf $(READBACK_FAULT)
	mkdir -p $(READBACK_FAULT)/views
	cp $(READBACK_VIEWS)/*.lef $(READBACK_VIEWS)/*_[STF][STF].lib $(READBACK_FAULT)/views/
	awk '/^ *pin\(/ { inside = /pin\("ahb_hresp"\)/ } \
		inside && held == "" && /^ *timing\(\) *\{/ { held = $$0 "\n"; depth = 1; next } \
		held != "" { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
			if (depth == 0) { if (held !~ /related_pin : "ahb_rst_n"/) printf "%s", held; held = "" } next } \
		{ print }' $(READBACK_VIEWS)/mde_top_TT.lib > $(READBACK_FAULT)/views/mde_top_TT.lib
	$(call own_planted,$(READBACK_VIEWS)/mde_top_TT.lib,$(READBACK_FAULT)/views/mde_top_TT.lib)
	@$(call own_expect_failure,handoff-readback-fault,$(READBACK_FAULT)/run.log,mde_top_TT.lib has no combinational arc from ahb_rst_n to ahb_hresp,\
		$(call read_views,$(READBACK_FAULT)/views,$(READBACK_FAULT)))

# Timing tables of both levels, written into the integration guide
timing-tables: scripts/timing_report.py
	@mkdir -p $(HANDOFF)
	python3 scripts/timing_report.py --out $(HANDOFF)/timing.rst --splice doc/integration.rst

# Pin positions of the top, written into the integration guide
pin-table: scripts/pin_table.py $(BUILD)/mde_top/6_final.def
	python3 scripts/pin_table.py $(BUILD)/mde_top/6_final.def --title "Pin positions of $(RUN)" --splice doc/integration.rst

# Spare clusters and revision pairs of both levels, written into the integration guide
spare-tables: scripts/spare_tables.py scripts/check_spares.py
	$(if $(RUN),,$(error spare-tables needs RUN, the run that made the layouts))
	@mkdir -p $(BUILD)/spare_tables
	python3 scripts/check_spares.py mde_tile > $(BUILD)/spare_tables/mde_tile.txt
	python3 scripts/check_spares.py mde_top > $(BUILD)/spare_tables/mde_top.txt
	python3 scripts/spare_tables.py --tile $(BUILD)/spare_tables/mde_tile.txt --top $(BUILD)/spare_tables/mde_top.txt \
		--run "$(RUN)" --splice doc/integration.rst

# Targets table of the README from the sign-off runs and the own checks of the same build
readme-targets: scripts/targets_table.py
	python3 scripts/targets_table.py --build $(BUILD) --run "$(RUN)" --commit "$(COMMIT)" \
		--own-log $(BUILD)/own/own-checks.log

# Targets of the release before and of the README as it stands, side by side
# BEFORE names a commit whose README holds the release before's targets table.
targets-compare: scripts/targets_compare.py
	$(if $(BEFORE),,$(error targets-compare needs BEFORE, a commit))
	python3 scripts/targets_compare.py --before $(BEFORE)

.PHONY: handoff handoff-readback handoff-readback-fault timing-tables readme-targets pin-table spare-tables targets-compare
