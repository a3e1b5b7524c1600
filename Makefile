# Issime-MDE implementation

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SIGNOFF_SDC_DIR ?= /opt/signoff
export QT_QPA_PLATFORM := offscreen

BUILD := build
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
# The slew proc stands outside flow/lib, so only the stages that source it list it
SLEW_LIB := flow/common/slew.tcl
GATES_LIB := flow/common/gates.tcl
COMMON_RTL := rtl/common/mde_pkg.sv $(filter-out rtl/common/mde_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TILE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/tile/mde_tile.sv $(sort $(wildcard rtl/top/*.sv))
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Time a command and keep its log
# $(call logged,LOG,COMMAND)
logged = start=$$(date +%s); $(2) 2>&1 | tee $(1); \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(1)

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis

$(BUILD)/synth/mde_tile.md5: $(TILE_RTL) tools/synth.tcl tools/tools.mk constraints/mde_tile.func.sdc FORCE
	$(stamp)

$(BUILD)/synth/mde_top.md5: $(TOP_RTL) tools/synth.tcl tools/tools.mk constraints/mde_top.func.sdc FORCE
	$(stamp)

$(BUILD)/synth/mde_tile.v: $(BUILD)/synth/mde_tile.md5
	@mkdir -p $(BUILD)/synth
	$(call logged,$(BUILD)/synth/mde_tile.log,MACRO_LIBS="" $(call synthesize,mde_tile,constraints/mde_tile.func.sdc,$@,$(BUILD)/synth/mde_tile,,$(TILE_RTL)))

$(BUILD)/synth/mde_top.v: $(BUILD)/synth/mde_top.md5
	@mkdir -p $(BUILD)/synth
	$(call logged,$(BUILD)/synth/mde_top.log,MACRO_LIBS="$(SRAM_LIBS)" $(call synthesize,mde_top,constraints/mde_top.func.sdc,$@,$(BUILD)/synth/mde_top,mde_tile,$(TOP_RTL)))

synth-tile: $(BUILD)/synth/mde_tile.v
synth-top: $(BUILD)/synth/mde_top.v

# Layout stages, each from the database of the one before

$(BUILD)/%/1_synth.v: $(BUILD)/synth/%.v
	@mkdir -p $(dir $@)
	cp $< $@

.SECONDEXPANSION:

$(BUILD)/%/floorplan.md5: $(BUILD)/%/1_synth.v flow/%/setup.tcl flow/%/floorplan.tcl $(FLOW_LIB) $$(EXTRA_FLOORPLAN_$$*) FORCE
	$(stamp)

$(BUILD)/%/pdn.md5: $(BUILD)/%/2_floorplan.odb flow/%/setup.tcl flow/%/pdn.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/%/place.md5: $(BUILD)/%/2_pdn.odb flow/%/setup.tcl flow/%/place.tcl constraints/%.func.sdc $(FLOW_LIB) $$(EXTRA_PLACE_$$*) FORCE
	$(stamp)

$(BUILD)/%/cts.md5: $(BUILD)/%/3_place.odb flow/%/setup.tcl flow/%/cts.tcl constraints/%.func.sdc constraints/%.shift.sdc $(FLOW_LIB) $$(EXTRA_CTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/grt.md5: $(BUILD)/%/4_cts.odb flow/%/setup.tcl flow/%/grt.tcl constraints/%.func.sdc constraints/%.shift.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/%/route.md5: $(BUILD)/%/5_1_grt.odb flow/%/setup.tcl flow/%/route.tcl constraints/%.func.sdc constraints/%.shift.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/%/eco.md5: $(BUILD)/%/5_2_route.odb flow/%/setup.tcl flow/%/eco.tcl constraints/%.func.sdc constraints/%.shift.sdc $(FLOW_LIB) $$(EXTRA_ECO_$$*) FORCE
	$(stamp)

$(BUILD)/%/finish.md5: $(BUILD)/%/5_3_eco.odb flow/%/setup.tcl flow/%/finish.tcl constraints/%.func.sdc constraints/%.shift.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.md5
	$(call logged,$(BUILD)/$*/2_floorplan.log,$(call layout,flow/$*/floorplan.tcl))

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/pdn.md5
	$(call logged,$(BUILD)/$*/2_pdn.log,$(call layout,flow/$*/pdn.tcl))

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.md5
	$(call logged,$(BUILD)/$*/3_place.log,$(call layout,flow/$*/place.tcl))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.md5
	$(call logged,$(BUILD)/$*/4_cts.log,$(call layout,flow/$*/cts.tcl))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/grt.md5
	$(call logged,$(BUILD)/$*/5_1_grt.log,$(call layout,flow/$*/grt.tcl))

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/route.md5
	$(call logged,$(BUILD)/$*/5_2_route.log,$(call layout,flow/$*/route.tcl))

# The top takes further ECO rounds, each on the last one's result
ECO_ROUNDS_mde_tile := 1
ECO_ROUNDS_mde_top := 4
EXTRA_ECO_mde_top := $(BUILD)/mde_top/eco_rounds.txt $(SLEW_LIB) $(GATES_LIB)

# Keep the top's round count in a file, so that its ECO stage is redone when the count changes
$(BUILD)/mde_top/eco_rounds.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(ECO_ROUNDS_mde_top) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/eco.md5
	$(foreach round,$(shell seq 1 $(ECO_ROUNDS_$*)),$(call logged,$(BUILD)/$*/5_3_eco_$(round).log,ECO_ROUND=$(round) ECO_ROUNDS=$(ECO_ROUNDS_$*) $(call layout,flow/$*/eco.tcl));)

$(BUILD)/%/6_final.odb: $(BUILD)/%/finish.md5
	$(call logged,$(BUILD)/$*/6_final.log,$(call layout,flow/$*/finish.tcl))

$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# Stream a level with its cells' layouts, the SRAMs staying abstracts
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_mde_top := $(SRAM_LEFS) $(BUILD)/mde_tile/mde_tile.lef
GDS_CELLS_mde_top := $(BUILD)/mde_tile/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb scripts/merge_gds.py $$(GDS_CELLS_$$*)
	$(call logged,$(BUILD)/$*/6_final_gds.log,klayout -zz -r scripts/merge_gds.py -rd def=$(BUILD)/$*/6_final.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(GDS_LEFS_$*)" \
		-rd gds="$(CELL_GDS) $(GDS_CELLS_$*)" -rd empty='fakeram.*')

# DEF is written beside each database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Pictures of a stage
$(BUILD)/%.png: $(BUILD)/%.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(SRAM_LEFS) $(wildcard $(BUILD)/mde_tile/mde_tile.lef)" \
		openroad -exit scripts/picture.tcl

# Slew at every clock buffer and gate of the routed top at TT, by tree level
clock-buffer-slew: $(BUILD)/mde_top/6_final.odb scripts/clock_buffer_slew.tcl $(SLEW_LIB)
	$(call logged,$(BUILD)/mde_top/clock_buffer_slew.log,$(call layout,scripts/clock_buffer_slew.tcl))

# The committed pictures of both routed levels, made smaller for the documents
doc-pictures: $(BUILD)/mde_tile/6_final.png $(BUILD)/mde_top/6_final.png
	convert $(BUILD)/mde_tile/6_final.png -resize 560x -colors 256 doc/images/mde_tile.png
	convert $(BUILD)/mde_top/6_final.png -resize 560x -colors 256 doc/images/mde_top.png

# The tile's views for the top, one corner a session
# The views keep the scan ports' setup arcs, which the top's shift mode times.
$(BUILD)/mde_tile/views.sdc: constraints/mde_tile.func.sdc
	@mkdir -p $(dir $@)
	grep -v -e set_driving_cell -e 'set_false_path -setup' $< > $@

$(BUILD)/mde_tile/views.md5: $(BUILD)/mde_tile/6_final.odb $(BUILD)/mde_tile/views.sdc flow/mde_tile/setup.tcl flow/mde_tile/views.tcl $(SLEW_LIB) $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/mde_tile/mde_tile_SS.lib: $(BUILD)/mde_tile/views.md5
	$(foreach corner,ss tt ff,$(call logged,$(BUILD)/mde_tile/views_$(corner).log,VIEW_CORNER=$(corner) $(call layout,flow/mde_tile/views.tcl));)

$(BUILD)/mde_tile/mde_tile_%.spef $(BUILD)/mde_tile/mde_tile_%.latency: $(BUILD)/mde_tile/mde_tile_SS.lib ;
$(BUILD)/mde_tile/mde_tile_TT.lib $(BUILD)/mde_tile/mde_tile_FF.lib $(BUILD)/mde_tile/mde_tile.v: $(BUILD)/mde_tile/mde_tile_SS.lib ;

# The tile's abstract, drawn from its routed layout
# The procs shared by both levels' abstracts stand outside flow/lib, which
# every layout stage hashes, so that a change to them redoes no layout.
ABSTRACT_LIB := flow/common/abstract.tcl

$(BUILD)/mde_tile/abstract.md5: $(BUILD)/mde_tile/6_final.odb flow/mde_tile/abstract.tcl $(ABSTRACT_LIB) $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/mde_tile/mde_tile.lef: $(BUILD)/mde_tile/abstract.md5
	$(call logged,$(BUILD)/mde_tile/abstract.log,ABSTRACT_LEF=$@ $(call layout,flow/mde_tile/abstract.tcl))

EXTRA_FLOORPLAN_mde_top := $(BUILD)/mde_tile/mde_tile.lef $(BUILD)/mde_tile/mde_tile_SS.lib $(BUILD)/mde_tile/mde_tile_FF.lib
EXTRA_PLACE_mde_top := $(BUILD)/mde_tile/mde_tile_SS.lib $(BUILD)/mde_tile/mde_tile_FF.lib
EXTRA_CTS_mde_top := $(BUILD)/mde_tile/mde_tile_SS.latency $(GATES_LIB)

# Hold a placed level to its floorplan and scan targets
check-tile: $(BUILD)/mde_tile/3_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=mde_tile CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

check-top: $(BUILD)/mde_top/3_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=mde_top CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

# Hold the routed tile and its abstract to a third of the M6 tracks left free for the top
check-tile-m6: $(BUILD)/mde_tile/6_final.def $(BUILD)/mde_tile/mde_tile.lef scripts/check_m6.py
	python3 scripts/check_m6.py $(BUILD)/mde_tile/6_final.def
	python3 scripts/check_m6.py $(BUILD)/mde_tile/mde_tile.lef

# Print the stage summaries of both levels
STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_eco_before 5_3_eco 5_3_eco_2_before 5_3_eco_2 5_3_eco_3_before 5_3_eco_3 5_3_eco_4_before 5_3_eco_4 6_final
summary:
	@for level in mde_tile mde_top; do \
		echo "$$level"; \
		for stage in $(STAGES); do \
			report=$(BUILD)/$$level/reports/$${stage}_summary.txt; \
			if [ -f $$report ]; then sed 's/^/  /' $$report; fi; \
		done; \
		grep -h '^make: .* took' $(BUILD)/$$level/[0-9]*.log $(BUILD)/$$level/views_*.log 2>/dev/null | sed 's/^/  /' || true; \
	done

# The top's views for chip integration, one corner a session
$(BUILD)/mde_top/views.sdc: constraints/mde_top.func.sdc
	grep -v set_driving_cell $< > $@

$(BUILD)/mde_top/views.md5: $(BUILD)/mde_top/6_final.odb $(BUILD)/mde_top/views.sdc flow/mde_top/views.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/handoff/mde_top_SS.lib: $(BUILD)/mde_top/views.md5
	$(foreach corner,ss tt ff,$(call logged,$(BUILD)/mde_top/views_$(corner).log,VIEW_CORNER=$(corner) $(call layout,flow/mde_top/views.tcl));)

# The top's abstract, drawn from its routed layout like the tile's
$(BUILD)/mde_top/abstract.md5: $(BUILD)/mde_top/6_final.odb flow/mde_top/abstract.tcl $(ABSTRACT_LIB) $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/handoff/mde_top.lef: $(BUILD)/mde_top/abstract.md5
	@mkdir -p $(dir $@)
	$(call logged,$(BUILD)/mde_top/abstract.log,ABSTRACT_LEF=$@ $(call layout,flow/mde_top/abstract.tcl))

# Sign off every level from a clean checkout, one whole run at a time, then run the project's own checks
# Each step runs whatever the one before gave, and the target fails at the end if any did
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv for committing
SIGNOFF_FLAGS ?=
signoff: all handoff
	@mkdir -p $(BUILD)/own
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/mde_tile.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/mde_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/own/own-checks.log || status=1; \
	exit $$status

all: route-tile route-top count

place-tile: $(BUILD)/mde_tile/3_place.odb $(BUILD)/mde_tile/3_place.png check-tile
place-top: $(BUILD)/mde_top/3_place.odb $(BUILD)/mde_top/3_place.png check-top
route-tile: place-tile $(BUILD)/mde_tile/6_final.gds $(BUILD)/mde_tile/6_final.png views-tile check-tile-m6
route-top: place-top $(BUILD)/mde_top/6_final.gds $(BUILD)/mde_top/6_final.png
views-tile: $(BUILD)/mde_tile/mde_tile.lef $(BUILD)/mde_tile/mde_tile_SS.lib

# Cell counts of the synthesized levels
count: $(BUILD)/synth/mde_tile.v $(BUILD)/synth/mde_top.v
	@for level in mde_tile mde_top; do \
		printf '%-9s %s\n' $$level "$$(grep -E '^(cells|registers|area) ' $(BUILD)/synth/$$level/results.txt | tr '\n' ' ')"; \
	done

.PHONY: clock-buffer-slew doc-pictures handoff signoff all synth-tile synth-top place-tile place-top route-tile route-top views-tile count check-tile check-top check-tile-m6 summary
.SECONDARY:
.DELETE_ON_ERROR:
include ci.mk
include own.mk
include formal.mk
include handoff.mk
include ir.mk
include eco.mk
