# Formal proofs of surviving mutants

FORMAL := $(BUILD)/own/formal
FORMAL_TASKS := rate pipe ports
FORMAL_TIMEOUT := 600

# Make the mutant copy of the tile from a sed script
# $(call formal_mutant,SED,DIR)
formal_mutant = mkdir -p $(2); \
	cat rtl/tile/mde_tile.sv rtl/tile/tile_rate_term.sv | sed -f $(1) > $(2)/mde_tile_m103.sv; \
	if cat rtl/tile/mde_tile.sv rtl/tile/tile_rate_term.sv | cmp -s - $(2)/mde_tile_m103.sv; then echo "$(2): the mutant was not planted"; exit 1; fi; \
	sed -e 's\#@ROOT@\#$(CURDIR)\#' -e 's\#@MUTANT@\#$(abspath $(2))/mde_tile_m103.sv\#' tests/formal/mutant_103.sby > $(2)/mutant_103.sby

# Run each task of a job and pass only on PASS from every one
# $(call formal_prove,DIR,JOB,TASKS,NAME)
formal_prove = (failed=""; for task in $(3); do \
	echo "$(4): $$task"; start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f -d $(1)/$$task $(1)/$(2) $$task > $(1)/$$task.log 2>&1 || true; \
	grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' $(1)/$$task.log || echo "formal: $$task gave no verdict"; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $(1)/$$task.log | cut -c7- || true); \
	assertion=$$(grep -o 'failed assertion [^ ]*' $(1)/$$task.log | head -n 1 | cut -c18- || true); \
	echo "formal: $$task $${verdict:-NONE}$${assertion:+ at $$assertion} in $$(( $$(date +%s) - start )) s"; \
	[ "$$verdict" = PASS ] || failed="$$failed $$task"; \
	done; if [ -n "$$failed" ]; then echo "$(4) FAIL:$$failed"; exit 1; fi; echo "$(4) PASS")

# The rate term's lambda register loading in every cycle is equivalent at the tile's ports
# The mutation run numbers it 103 on release 1.0 and 102 on release 1.1.
formal-m103:
	@$(call formal_mutant,tests/formal/mutant_103.sed,$(FORMAL)/m103)
	@$(call formal_prove,$(FORMAL)/m103,mutant_103.sby,$(FORMAL_TASKS),formal-m103)

# A lambda register that never loads must give a counterexample
# The rate task searches ten cycles from reset here, enough to reach a start.
formal-m103-fault:
	@$(call formal_mutant,tests/formal/mutant_103_fault.sed,$(FORMAL)/m103-fault)
	sed -i 's/^rate: depth 1$$/rate: depth 10/' $(FORMAL)/m103-fault/mutant_103.sby
	@$(call own_expect_failure,formal-m103-fault,$(FORMAL)/m103-fault/run.log,formal: rate FAIL at mutant_103_proof.operands_same,\
		$(call formal_prove,$(FORMAL)/m103-fault,mutant_103.sby,$(FORMAL_TASKS),formal-m103))

# Clock gating of release 1.1 against the registers of release 1.0

GATING := $(FORMAL)/gating
GATING_RELEASE := a41b6c0
# cfg_core and jnd_build have registers of release 2.0 with no release 1.0
# counterpart (the one-hot QP select, the JND builder's copies and staging), so
# no register-pair induction can hold them; their gates rest on sign-off's
# equivalence and RTL checks, which prove every gate as an enable.
GATING_TASKS := tile_bcast_fifo tile_cand_skid mde_tile cfg_ahb select src_buf
GATING_CHANGED := rtl/tile/tile_bcast_fifo.sv rtl/tile/tile_cand_skid.sv rtl/tile/mde_tile.sv \
	rtl/top/cfg_ahb.sv rtl/top/select.sv rtl/top/src_buf.sv
GATING_SHARED := rtl/common/mde_pkg.sv rtl/common/rst_sync.sv rtl/common/sync_bit.sv \
	rtl/tile/tile_adder_tree.sv rtl/tile/tile_lane.sv
# Release 2.0's rate term, which has no gate, serves the tiles of both releases
GATING_COMMON := rtl/tile/tile_rate_term.sv

# Gather the sources of both releases, with the release 1.0 modules renamed
# Both releases share a module only where its source is unchanged. Release
# 1.0's candidate ready takes the tile's reset pin too, as the RTL now does.
# $(call gating_sources,DIR)
gating_sources = rm -rf $(1); mkdir -p $(1)/src; \
	if ! git cat-file -e $(GATING_RELEASE)^{commit}; then echo "formal-gating: git cannot give commit $(GATING_RELEASE)"; exit 1; fi; \
	for file in $(GATING_SHARED); do \
		git diff --quiet $(GATING_RELEASE) -- $$file || { echo "formal-gating: $$file differs from $(GATING_RELEASE), so both releases cannot share it"; exit 1; }; \
	done; \
	cp $(GATING_SHARED) $(GATING_COMMON) $(GATING_CHANGED) rtl/common/clock_gate.sv rtl/common/revision_bit.sv $(1)/src/; \
	for file in $(GATING_CHANGED); do \
		name=$$(basename $$file .sv); \
		if ! git show $(GATING_RELEASE):$$file > $(1)/src/$$name.1v0; then echo "formal-gating: git cannot give $$file of $(GATING_RELEASE)"; exit 1; fi; \
		sed -f tests/formal/gating/release_1v0.sed -f tests/formal/gating/ready_early_1v0.sed $(1)/src/$$name.1v0 > $(1)/src/$${name}_1v0.sv; \
		grep -q "^module $${name}_1v0" $(1)/src/$${name}_1v0.sv || { echo "formal-gating: module $$name of $(GATING_RELEASE) was not renamed"; exit 1; }; \
		if grep -q "^ *$$name u_" $(1)/src/*_1v0.sv; then echo "formal-gating: a release 1.0 module instantiates the gated $$name"; exit 1; fi; \
	done; \
	for name in tile_cand_skid mde_tile; do \
		grep -q "reset_early_n" $(1)/src/$${name}_1v0.sv || { echo "formal-gating: the candidate ready's early reset was not given to $$name of $(GATING_RELEASE)"; exit 1; }; \
	done; \
	sed -e 's\#@ROOT@\#$(CURDIR)\#' -e 's\#@SOURCES@\#$(abspath $(1))/src\#' tests/formal/gating/gating.sby > $(1)/gating.sby

# Every gated module keeps every register equal to release 1.0 and drives equal outputs
formal-gating:
	@$(call gating_sources,$(GATING))
	@python3 scripts/formal_registers.py $(GATING)/gating.sby
	@$(call formal_prove,$(GATING),gating.sby,$(GATING_TASKS),formal-gating)

# A JND gate that stays closed in reset must give a counterexample
# The task searches two cycles here, enough for a reset to clear the release 1.0 registers.
formal-gating-fault:
	@$(call gating_sources,$(GATING)-fault)
	sed -f tests/formal/gating/jnd_gate_closed.sed rtl/top/cfg_ahb.sv > $(GATING)-fault/src/cfg_ahb.sv
	$(call own_planted,rtl/top/cfg_ahb.sv,$(GATING)-fault/src/cfg_ahb.sv)
	sed -i 's/^depth 1$$/depth 2/' $(GATING)-fault/gating.sby
	@$(call own_expect_failure,formal-gating-fault,$(GATING)-fault/run.log,formal: cfg_ahb FAIL at gating_cfg_ahb.jnd_regs_equal,\
		$(call formal_prove,$(GATING)-fault,gating.sby,cfg_ahb,formal-gating))

.PHONY: formal-m103 formal-m103-fault formal-gating formal-gating-fault
