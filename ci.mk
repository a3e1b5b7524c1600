# Continuous integration

include tools/equiv.mk

CI := $(BUILD)/ci
CI_JOBS ?= 2
CI_THREADS ?= 4
CI_STEP := CI_DIR=$(CI) scripts/ci_step.sh

# Mutants add about 4 minutes to the tile's bench run and 10 to the top's
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Steps start in this order as slots free up
CI_STEPS := bench-top place-tile synth-top views-tile early-top early-tile bench-tile \
	check-tile equiv-tile equiv-fault flow-faults

TILE_PLACED := $(BUILD)/mde_tile/3_place
TOP_NETLIST := $(BUILD)/synth/mde_top.v

# Run every step, go on past failures, and judge them together at the end
ci:
	@mkdir -p $(CI)
	@rm -rf $(CI)/steps $(CI)/logs
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time with $(CI_THREADS) threads each"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || true; \
	scripts/ci_summary.sh $(CI) $$(( $$(date +%s) - start )) $(CI_STEPS)

# Layout and synthesis

ci-place-tile:
	@$(CI_STEP) place-tile $(MAKE) --no-print-directory $(TILE_PLACED).def

ci-synth-top:
	@$(CI_STEP) synth-top $(MAKE) --no-print-directory $(TOP_NETLIST)

# Later steps take the placed tile as it stands. Each make call rewrites the
# stamps of every stage it looks at, so two calls that both reach the tile's
# stages race on them. The -o options keep them from looking.
CI_PLACED := -o $(TILE_PLACED).def -o $(TILE_PLACED).odb -o $(BUILD)/synth/mde_tile.v

ci-views-tile: ci-place-tile
	@$(CI_STEP) views-tile $(MAKE) --no-print-directory views-tile $(CI_PLACED)

# Benches, from the sources alone

ci-bench-tile:
	@$(CI_STEP) --verdict PARTIAL bench-tile signoff run signoff/mde_tile.toml \
		--only $(CI_BENCH_CHECKS) -j $(CI_THREADS) --out $(CI)/mde_tile-bench

ci-bench-top:
	@$(CI_STEP) --verdict PARTIAL bench-top signoff run signoff/mde_top.toml \
		--only $(CI_BENCH_CHECKS) -j $(CI_THREADS) --out $(CI)/mde_top-bench

# Constraints and taps before routing

ci-early-tile: ci-place-tile
	@$(CI_STEP) --verdict PARTIAL early-tile signoff run signoff/mde_tile.toml \
		--early $(TILE_PLACED).def -j $(CI_THREADS) --out $(CI)/mde_tile-early

# The top's configuration points at the tile's views, so they are built first
ci-early-top: ci-synth-top ci-views-tile
	@$(CI_STEP) --verdict PARTIAL early-top signoff run signoff/mde_top.toml \
		--early $(TOP_NETLIST) -j $(CI_THREADS) --out $(CI)/mde_top-early

# Floorplan and scan targets of the placed tile

ci-check-tile: ci-place-tile
	@$(CI_STEP) check-tile $(MAKE) --no-print-directory check-tile $(CI_PLACED)

# Equivalence of the placed tile with its RTL

ci-equiv-tile: ci-place-tile
	@$(CI_STEP) equiv-tile $(MAKE) --no-print-directory equiv-tile $(CI_PLACED)

ci-equiv-fault: ci-equiv-tile
	@$(CI_STEP) equiv-fault $(MAKE) --no-print-directory equiv-fault

# Faults that the placement script must stop on

ci-flow-faults: ci-place-tile
	@$(CI_STEP) flow-faults $(MAKE) --no-print-directory flow-faults $(CI_PLACED)

# Slow corner of every Vt, as synthesis reads them
CI_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

EQUIV_TILE := $(CI)/equiv-tile
EQUIV_FAULT := $(CI)/equiv-fault
FLOW_FAULTS := $(CI)/flow-faults

# Fail when a fault left its file unchanged
# $(call planted,ORIGINAL,COPY)
planted = if cmp -s $(1) $(2); then echo "ci: $(2) equals $(1), the fault was not planted"; exit 1; fi

# Compare the placed netlist, scan outputs cut and scan_en held low, with the RTL
equiv-tile: $(TILE_PLACED).def $(BUILD)/synth/mde_tile.v
	rm -rf $(EQUIV_TILE)
	mkdir -p $(EQUIV_TILE)/inputs
	NETLIST_DEF=$< NETLIST_OUT=$(EQUIV_TILE)/inputs/mde_tile_placed.v openroad -exit scripts/ci_netlist.tcl
	python3 scripts/ci_cut_ports.py $(EQUIV_TILE)/inputs/mde_tile_placed.v $(EQUIV_TILE)/inputs/mde_tile.v scan_out
	$(call equiv_reference,mde_tile,$(EQUIV_TILE)/inputs/reference.v,scan_out,$(TILE_RTL),$(filter %SEQ_RVT_SS_nldm_220123.lib,$(CI_CELL_LIBS)))
	cp -r $(BUILD)/synth/mde_tile/stages $(EQUIV_TILE)/inputs/stages
	$(call equiv_job,mde_tile,core_clk,scan_en=0,$(realpath $(CI_CELL_LIBS)),$(CI_THREADS),600,$(EQUIV_TILE)/job.yaml)
	$(call equiv_run,$(EQUIV_TILE))

# Swap one gate of the compared netlist, which the check must find
equiv-fault:
	rm -rf $(EQUIV_FAULT)
	mkdir -p $(EQUIV_FAULT)/inputs
	cp -r $(EQUIV_TILE)/inputs/reference.* $(EQUIV_TILE)/inputs/stages $(EQUIV_FAULT)/inputs/
	cp $(EQUIV_TILE)/job.yaml $(EQUIV_FAULT)/
	sed -f tests/cases/tile_netlist_gate.sed $(EQUIV_TILE)/inputs/mde_tile.v > $(EQUIV_FAULT)/inputs/mde_tile.v
	$(call planted,$(EQUIV_TILE)/inputs/mde_tile.v,$(EQUIV_FAULT)/inputs/mde_tile.v)
	$(call equiv_expect_difference,$(EQUIV_FAULT))

# Plant the faults that the tile's placement script must stop on
flow-faults: $(TILE_PLACED).def
	rm -rf $(FLOW_FAULTS)
	mkdir -p $(FLOW_FAULTS)
	sed -f tests/cases/tile_sdc_unconstrained.sed constraints/mde_tile.func.sdc > $(FLOW_FAULTS)/unconstrained.sdc
	$(call planted,constraints/mde_tile.func.sdc,$(FLOW_FAULTS)/unconstrained.sdc)
	sed -f tests/cases/tile_sdc_unmatched.sed constraints/mde_tile.func.sdc > $(FLOW_FAULTS)/unmatched.sdc
	$(call planted,constraints/mde_tile.func.sdc,$(FLOW_FAULTS)/unmatched.sdc)
	FAULT_DIR=$(FLOW_FAULTS) FAULT_DB=$(TILE_PLACED).odb $(call layout,tests/cases/tile_flow_faults.tcl)

.PHONY: ci $(addprefix ci-,$(CI_STEPS)) equiv-tile equiv-fault flow-faults
