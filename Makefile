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

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.md5
	$(call logged,$(BUILD)/$*/2_floorplan.log,$(call layout,flow/$*/floorplan.tcl))

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/pdn.md5
	$(call logged,$(BUILD)/$*/2_pdn.log,$(call layout,flow/$*/pdn.tcl))

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.md5
	$(call logged,$(BUILD)/$*/3_place.log,$(call layout,flow/$*/place.tcl))

# DEF is written beside each database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Pictures of a stage
$(BUILD)/%.png: $(BUILD)/%.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(SRAM_LEFS) $(wildcard $(BUILD)/mde_tile/mde_tile.lef)" \
		openroad -exit scripts/picture.tcl

# The tile's views for the top, one corner a session
$(BUILD)/mde_tile/views.sdc: constraints/mde_tile.func.sdc
	grep -v set_driving_cell $< > $@

$(BUILD)/mde_tile/views.md5: $(BUILD)/mde_tile/3_place.odb $(BUILD)/mde_tile/views.sdc flow/mde_tile/setup.tcl flow/mde_tile/views.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/mde_tile/mde_tile.lef: $(BUILD)/mde_tile/views.md5
	$(foreach corner,ss tt ff,$(call logged,$(BUILD)/mde_tile/views_$(corner).log,VIEW_CORNER=$(corner) $(call layout,flow/mde_tile/views.tcl));)

$(BUILD)/mde_tile/mde_tile_%.lib: $(BUILD)/mde_tile/mde_tile.lef ;

EXTRA_FLOORPLAN_mde_top := $(BUILD)/mde_tile/mde_tile.lef
EXTRA_PLACE_mde_top := $(BUILD)/mde_tile/mde_tile_SS.lib $(BUILD)/mde_tile/mde_tile_FF.lib

# Hold a placed level to its floorplan and scan targets
check-tile: $(BUILD)/mde_tile/3_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=mde_tile CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

check-top: $(BUILD)/mde_top/3_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=mde_top CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

all: place-tile place-top count

place-tile: $(BUILD)/mde_tile/3_place.odb $(BUILD)/mde_tile/3_place.png check-tile
place-top: $(BUILD)/mde_top/3_place.odb $(BUILD)/mde_top/3_place.png check-top
views-tile: $(BUILD)/mde_tile/mde_tile.lef

# Cell counts of the synthesized levels
count: $(BUILD)/synth/mde_tile.v $(BUILD)/synth/mde_top.v
	@for level in mde_tile mde_top; do \
		printf '%-9s %s\n' $$level "$$(grep -E '^(cells|registers|area) ' $(BUILD)/synth/$$level/results.txt | tr '\n' ' ')"; \
	done

.PHONY: all synth-tile synth-top place-tile place-top views-tile count check-tile check-top
.SECONDARY:
.DELETE_ON_ERROR:
