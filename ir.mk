# Static drop maps and power tables

# One colour scale for every map: full red at the whole budget at virus power
IR_SCALE := 2.4
IR_TILE_RUN := $(BUILD)/signoff/mde_tile
IR_TOP_RUN := $(BUILD)/signoff/mde_top
IR_LEVEL_mde_tile := --bin 1.08 --pixel 8 --module mde_tile --clock core_clk
IR_LEVEL_mde_top := --bin 1.08 --pixel 2 --module mde_top --clock core_clk --clock ahb_clk

# Run 4 of the top, the first full sign-off, before the grid was fixed
IR_BEFORE_RUN := $(BUILD)/so/top-full-run1

# Draw one map
# $(call ir_map,RUN,LEVEL,NET,PICTURE,TITLE)
ir_map = python3 scripts/ir_map.py $(1)/ir/$(3).voltage.csv $(4) $(if $(filter VSS,$(3)),--ground) \
	--scale $(IR_SCALE) $(IR_LEVEL_$(2)) --netlist $(1)/layout/final.v --title "$(5)"

# Maps of the latest sign-off of both levels
ir-maps:
	$(call ir_map,$(IR_TILE_RUN),mde_tile,VDD,doc/images/ir_final_tile_VDD.png,mde_tile VDD from $(IR_TILE_RUN))
	$(call ir_map,$(IR_TILE_RUN),mde_tile,VSS,doc/images/ir_final_tile_VSS.png,mde_tile VSS from $(IR_TILE_RUN))
	$(call ir_map,$(IR_TOP_RUN),mde_top,VDD,doc/images/ir_final_top_VDD.png,mde_top VDD from $(IR_TOP_RUN))
	$(call ir_map,$(IR_TOP_RUN),mde_top,VSS,doc/images/ir_final_top_VSS.png,mde_top VSS from $(IR_TOP_RUN))

# Maps of the top before the grid fix, while run 4's folder lasts
ir-maps-before:
	$(call ir_map,$(IR_BEFORE_RUN),mde_top,VDD,doc/images/ir_before_top_VDD.png,mde_top VDD from run 4)
	$(call ir_map,$(IR_BEFORE_RUN),mde_top,VSS,doc/images/ir_before_top_VSS.png,mde_top VSS from run 4)

# Tables of the power integrity section
power-report:
	python3 scripts/power_report.py --tile-run $(IR_TILE_RUN) --top-run $(IR_TOP_RUN)

# Power of both levels and of each register group, before and after clock gating
# BEFORE_TILE_RUN and BEFORE_TOP_RUN name the sign-off folders of the release before, and have no default.
AFTER_TILE_RUN ?= $(IR_TILE_RUN)
AFTER_TOP_RUN ?= $(IR_TOP_RUN)

power-compare:
	$(if $(and $(BEFORE_TILE_RUN),$(BEFORE_TOP_RUN)),,$(error power-compare needs BEFORE_TILE_RUN and BEFORE_TOP_RUN))
	python3 scripts/power_compare.py --before-tile-run $(BEFORE_TILE_RUN) --before-top-run $(BEFORE_TOP_RUN) \
		--after-tile-run $(AFTER_TILE_RUN) --after-top-run $(AFTER_TOP_RUN)

# Power of both levels at a light load, each into a folder of its own
# The top would count each tile copy with the tile's sign-off at the virus load,
# so a configuration written here gives it the tile's light figure instead.
# LIGHT_WORKLOAD can name another run of the testbench than the configurations' own.
LIGHT_RUN := $(BUILD)/signoff-light
LIGHT_THREADS ?= 4
LIGHT_FLAGS = --only power -j $(LIGHT_THREADS) $(if $(LIGHT_WORKLOAD),-D workload=$(LIGHT_WORKLOAD))

power-light:
	signoff run signoff/mde_tile.light.toml $(LIGHT_FLAGS) --out $(LIGHT_RUN)/mde_tile
	tile_mw=$$(python3 -c 'import json, sys; print("%.4f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(LIGHT_RUN)/mde_tile/report.json); \
	printf '# Written by make power-light\ninclude = "signoff/mde_top.light.toml"\n\n[power]\nmacro_mw.mde_tile = %s\n' \
		$$tile_mw > $(LIGHT_RUN)/mde_top.toml
	signoff run $(LIGHT_RUN)/mde_top.toml $(LIGHT_FLAGS) --out $(LIGHT_RUN)/mde_top

.PHONY: ir-maps ir-maps-before power-report power-compare power-light
