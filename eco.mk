# Release 1.3: the ERROR response as a metal-only change of the routed top
# The tree's own sources build release 1.2. The RTL, bench and model of
# release 1.3 are the patches in eco/, applied to a copy under the build folder.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.v model/*.sv))

# Copy the sources and apply every patch, failing on any hunk that does not apply exactly
$(ECO_SRC)/sources.md5: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_SRC)/sources.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	rm -f $(ECO_SRC)/tb/pending
	cp design.json $@
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -d $(ECO_SRC) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $@ $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# Synthesize the patched copy, the reference for equivalence
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/synth/mde_top.v: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk constraints/mde_top.func.sdc
	@mkdir -p $(ECO)/synth
	$(call logged,$(ECO)/synth/mde_top.log,MACRO_LIBS="$(SRAM_LIBS)" $(call synthesize,mde_top,constraints/mde_top.func.sdc,$@,$(ECO)/synth/mde_top,mde_tile,$(ECO_TOP_RTL)))

eco-synth: $(ECO)/synth/mde_top.v

# Check that the base is the routed top of release 1.2
eco-base: $(BUILD)/mde_top/6_final.def $(BUILD)/mde_tile/6_final.def eco/base.sha256
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/base.sha256

.PHONY: eco-src eco-synth eco-base

# Change the routed top of release 1.2 by metal, once its DEFs match release 1.2's checksums
ECO_SCRIPTS := flow/mde_top/error_response.tcl flow/common/revision.tcl flow/mde_top/setup.tcl $(FLOW_LIB)

$(ECO)/mde_top/stage.md5: $(BUILD)/mde_top/6_final.odb $(BUILD)/mde_tile/mde_tile_SS.lib $(ECO_SCRIPTS) eco/base.sha256 FORCE
	$(stamp)

$(ECO)/mde_top/6_final.odb: $(ECO)/mde_top/stage.md5
	$(MAKE) --no-print-directory eco-base
	$(call logged,$(ECO)/mde_top/6_final.log,$(call layout,flow/mde_top/error_response.tcl))

$(ECO)/mde_top/6_final.def $(ECO)/mde_top/6_final.v $(ECO)/mde_top/spare_map.tsv: $(ECO)/mde_top/6_final.odb ;

$(ECO)/mde_top/6_final.gds: $(ECO)/mde_top/6_final.odb scripts/merge_gds.py $(GDS_CELLS_mde_top)
	$(call logged,$(ECO)/mde_top/6_final_gds.log,klayout -zz -r scripts/merge_gds.py -rd def=$(ECO)/mde_top/6_final.def \
		-rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(GDS_LEFS_mde_top)" \
		-rd gds="$(CELL_GDS) $(GDS_CELLS_mde_top)" -rd empty='fakeram.*')

eco: $(ECO_SRC)/design.json $(ECO)/synth/mde_top.v $(ECO)/mde_top/6_final.gds $(ECO)/mde_top/6_final.png

.PHONY: eco

# Worst new paths of the changed top, from its sign-off parasitics, one corner and mode a session
ECO_PATHS_RUN ?= $(BUILD)/signoff/mde_top.eco

eco-paths:
	rm -rf $(ECO)/paths
	@mkdir -p $(ECO)/paths
	@failed=0; for session in SS:func SS:shift FF:func FF:shift; do \
		log=$(ECO)/paths/$${session%:*}_$${session#*:}.log; \
		PATHS_CORNER=$${session%:*} PATHS_MODE=$${session#*:} PATHS_RUN=$(ECO_PATHS_RUN) PATHS_OUT=$(ECO)/paths \
			$(call layout,scripts/eco_paths.tcl) > $$log 2>&1 || failed=1; \
		grep '^eco_paths' $$log || failed=1; \
	done; test $$failed -eq 0

.PHONY: eco-paths

# Spare cells of the changed top, every spare that the change uses named in its map
# The free spares keep release 1.2's rules, which read release 1.2's placed top and chains.
ECO_CHECKS := spare-cells-eco
ECO_FAULTS := spare-unnamed-fault spare-unused-fault spare-stranger-fault tie-stray-eco-fault

spare-cells-eco:
	python3 scripts/check_spares.py mde_top --def $(ECO)/mde_top/6_final.def --spare-map $(ECO)/mde_top/spare_map.tsv

# Plant a case in a copy of the spare map, which the spare check must fail with the rule's message
# $(call spare_map_fault,NAME,CASE,PATTERN)
define spare_map_fault
	rm -rf $(OWN)/$(1)
	mkdir -p $(OWN)/$(1)
	sed -f tests/cases/$(2).sed $(ECO)/mde_top/spare_map.tsv > $(OWN)/$(1)/spare_map.tsv
	$(call own_planted,$(ECO)/mde_top/spare_map.tsv,$(OWN)/$(1)/spare_map.tsv)
	@$(call own_expect_failure,$(1),$(OWN)/$(1)/run.log,$(3),\
		python3 scripts/check_spares.py mde_top --def $(ECO)/mde_top/6_final.def --spare-map $(OWN)/$(1)/spare_map.tsv)
endef

# Leave the ahb_hresp gate out of the map
spare-unnamed-fault:
	$(call spare_map_fault,$@,spare_map_unnamed,spare_[a-z_0-9]+ is used .* but the spare map does not name it)

# Name a free spare in the map
spare-unused-fault:
	$(call spare_map_fault,$@,spare_map_unused,names spare_east_0_nand0 for error_spare. but its connections are those of a free spare)

# Name a register of the design in the map
spare-stranger-fault:
	$(call spare_map_fault,$@,spare_map_stranger,names u_cfg_ahb.ahb_hreadyout.*which is no spare cell)

# Add a tie cell that drove nothing before the change either
tie-stray-eco-fault:
	rm -rf $(OWN)/$@
	mkdir -p $(OWN)/$@
	sed -f tests/cases/tie_stray.sed $(ECO)/mde_top/6_final.def > $(OWN)/$@/6_final.def
	$(call own_planted,$(ECO)/mde_top/6_final.def,$(OWN)/$@/6_final.def)
	@$(call own_expect_failure,$@,$(OWN)/$@/run.log,stray_tie \(TIEHIx1_ASAP7_75t_R\) drives nothing,\
		python3 scripts/check_spares.py mde_top --def $(OWN)/$@/6_final.def --spare-map $(ECO)/mde_top/spare_map.tsv)

.PHONY: $(ECO_CHECKS) $(ECO_FAULTS)

# Report the change for integration: spares used and left, nets rerouted and the GDS layers that differ
# make eco builds the changed top's GDS, and make route-top release 1.2's.
eco-report:
	python3 scripts/eco_report.py --before-def $(BUILD)/mde_top/6_final.def --after-def $(ECO)/mde_top/6_final.def \
		--spare-map $(ECO)/mde_top/spare_map.tsv --before-gds $(BUILD)/mde_top/6_final.gds \
		--after-gds $(ECO)/mde_top/6_final.gds --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO)/eco_report.txt

.PHONY: eco-report
