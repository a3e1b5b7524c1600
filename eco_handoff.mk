# Hand-off views of release 1.3

# The folder holds the same views as release 1.2's. The tile's views and
# both modes' constraints are release 1.2's own, and the top's are written
# from the changed top by the scripts that write release 1.2's.
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/,mde_tile.gds mde_top.gds mde_top.lef $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC))

# The top's views, one corner a session
$(ECO)/mde_top/views.sdc: constraints/mde_top.func.sdc
	grep -v set_driving_cell $< > $@

$(ECO)/mde_top/views.md5: $(ECO)/mde_top/6_final.odb $(ECO)/mde_top/views.sdc flow/mde_top/views.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(ECO_HANDOFF)/mde_top_SS.lib: $(ECO)/mde_top/views.md5
	$(foreach corner,ss tt ff,$(call logged,$(ECO)/mde_top/views_$(corner).log,VIEW_CORNER=$(corner) VIEW_BUILD=$(ECO)/mde_top \
		VIEW_OUT=$(ECO_HANDOFF) $(call layout,flow/mde_top/views.tcl));)

$(addprefix $(ECO_HANDOFF)/,$(filter-out mde_top_SS.lib,$(HANDOFF_TOP_VIEWS))): $(ECO_HANDOFF)/mde_top_SS.lib ;

# The top's abstract
$(ECO)/mde_top/abstract.md5: $(ECO)/mde_top/6_final.odb flow/mde_top/abstract.tcl $(ABSTRACT_LIB) $(FLOW_LIB) FORCE
	$(stamp)

$(ECO_HANDOFF)/mde_top.lef: $(ECO)/mde_top/abstract.md5
	@mkdir -p $(dir $@)
	$(call logged,$(ECO)/mde_top/abstract.log,ABSTRACT_BUILD=$(ECO)/mde_top ABSTRACT_LEF=$@ $(call layout,flow/mde_top/abstract.tcl))

# Layouts, tile views and constraints
$(ECO_HANDOFF)/mde_tile.gds: $(BUILD)/mde_tile/6_final.gds
	$(handoff_copy)

$(ECO_HANDOFF)/mde_top.gds: $(ECO)/mde_top/6_final.gds
	$(handoff_copy)

$(addprefix $(ECO_HANDOFF)/,$(HANDOFF_TILE_VIEWS)): $(ECO_HANDOFF)/%: $(BUILD)/mde_tile/%
	$(handoff_copy)

$(addprefix $(ECO_HANDOFF)/,$(HANDOFF_SDC)): $(ECO_HANDOFF)/%: constraints/%
	$(handoff_copy)

handoff-eco: $(ECO_HANDOFF_FILES)
	@ls -l $(ECO_HANDOFF_FILES)

# Read every abstract and Liberty back in a fresh session, the top's held to the changed DEF
# The netlist must name the change's nets, so that release 1.2's cannot pass
# for it, and the Liberty must time ahb_hresp, which release 1.2 ties low.
handoff-eco-readback: scripts/read_views.tcl
	@mkdir -p $(ECO_HANDOFF)
	HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_DEF_mde_top=$(ECO)/mde_top/6_final.def openroad -exit scripts/read_views.tcl 2>&1 \
		| tee $(ECO_HANDOFF)/readback.log
	@grep -q '^read_views PASS' $(ECO_HANDOFF)/readback.log
	@grep -q '^ *wire error_hresp;' $(ECO_HANDOFF)/mde_top.v || \
		{ echo "handoff-eco-readback FAIL: $(ECO_HANDOFF)/mde_top.v has no net error_hresp"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
		awk '/pin\("ahb_hresp"\)/ { inside = 1 } inside { depth += gsub(/{/, "{") - gsub(/}/, "}"); \
			if (/related_pin : "ahb_clk"/) found = 1; if (depth == 0) exit } END { exit !found }' $(ECO_HANDOFF)/mde_top_$$corner.lib || \
			{ echo "handoff-eco-readback FAIL: mde_top_$$corner.lib has no arc from ahb_clk to ahb_hresp"; exit 1; }; \
	done
	@echo "handoff-eco-readback PASS: $(ECO_HANDOFF) holds the changed top, ahb_hresp timed from ahb_clk at $(HANDOFF_CORNERS)"

.PHONY: handoff-eco handoff-eco-readback
