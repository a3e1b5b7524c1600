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

.PHONY: formal-m103 formal-m103-fault
