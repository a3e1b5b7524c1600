# Own checks of release 1.3's changed top

# The changed top is signed off in a run of its own, beside release 1.2's tile
# run in ECO_SIGNOFF. Every check reads its inputs as they are and fails on
# one that is missing, and none of them remakes the layout.
ECO_OWN := $(ECO)/own
ECO_SIGNOFF ?= $(BUILD)/signoff
ECO_TOP_RUN ?= $(ECO_SIGNOFF)/mde_top.eco
ECO_OWN_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(OWN_RTL)))
ECO_CROSSING_BENCH := $(addprefix $(ECO_SRC)/,model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv) tests/crossing_check.sv

# Fail a check when any of its inputs is missing
# $(call eco_inputs,NAME,FILES)
eco_inputs = missing=0; for file in $(2); do \
	[ -e $$file ] || { echo "$(1) FAIL: $$file is missing"; missing=1; }; done; [ $$missing -eq 0 ]

# Fail when the patched copy's testbench header differs from the tree's, which
# the testbenches include by its path in the tree
eco_header = cmp -s tb/mde_top_dut.svh $(ECO_SRC)/tb/mde_top_dut.svh || \
	{ echo "$(1) FAIL: $(ECO_SRC)/tb/mde_top_dut.svh differs from tb/mde_top_dut.svh or is missing"; exit 1; }

ECO_OWN_CHECKS := signoff-runs-eco untouched-eco scan-shift-eco xcheck-eco crossing-eco formal-gating-eco \
	flat-timing-eco ir-sum-eco targets-eco router-rules-eco $(ECO_CHECKS)
ECO_OWN_FAULTS := signoff-runs-eco-fault untouched-eco-fault xcheck-eco-fault formal-gating-eco-fault router-rules-eco-fault \
	$(ECO_FAULTS)

own-checks-eco:
	@$(call own_run_all,own-checks-eco,$(ECO_OWN_CHECKS))

own-faults-eco:
	@$(call own_run_all,own-faults-eco,$(ECO_OWN_FAULTS))

# Sign-off runs of the changed top and of the tile

# Both runs must have read the layouts that the other checks read
signoff-runs-eco:
	python3 scripts/signoff_inputs.py $(ECO_SIGNOFF)/mde_tile $(BUILD)/mde_tile/6_final.def
	python3 scripts/signoff_inputs.py $(ECO_TOP_RUN) $(ECO)/mde_top/6_final.def

# Release 1.2's top run never read the changed top
signoff-runs-eco-fault:
	@mkdir -p $(ECO_OWN)/signoff-runs-fault
	@$(call own_expect_failure,signoff-runs-eco-fault,$(ECO_OWN)/signoff-runs-fault/run.log,FAIL $(ECO)/mde_top/6_final.def not read by the run,\
		python3 scripts/signoff_inputs.py $(ECO_SIGNOFF)/mde_top $(ECO)/mde_top/6_final.def)

# Sources that the patches leave untouched

# formal-m103 reads the tile alone, and formal-gating's tasks other than
# cfg_ahb read untouched units, so their release 1.2 results stand while the
# copy matches the tree in every file the patches do not name.
ECO_PATCHED = $(filter $(ECO_TREE_SOURCES),$(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES))))
ECO_TREE_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.v model/*.sv))
ECO_FORMAL_READS := $(sort rtl/tile/mde_tile.sv rtl/tile/tile_rate_term.sv $(GATING_SHARED) \
	$(filter-out rtl/top/cfg_ahb.sv,$(GATING_CHANGED)) rtl/common/clock_gate.sv rtl/common/revision_bit.sv)

# $(call eco_untouched,NAME,COPY)
eco_untouched = (changed=""; for file in $(ECO_TREE_SOURCES); do \
		cmp -s $$file $(2)/$$file || changed="$$changed $$file"; \
	done; changed=$$(echo $$changed); echo "$(1): the copy differs from the tree in: $${changed:-nothing}"; \
	if [ "$$changed" != "$(ECO_PATCHED)" ]; then echo "$(1) FAIL: the patches name $(ECO_PATCHED)"; exit 1; fi; \
	for file in $(ECO_FORMAL_READS); do case " $$changed " in *" $$file "*) \
		echo "$(1) FAIL: $$file is patched, and the formal checks that read it were not run on the copy"; exit 1;; esac; done; \
	echo "$(1) PASS: $(words $(ECO_TREE_SOURCES)) sources, $(words $(ECO_PATCHED)) patched, $(words $(ECO_FORMAL_READS)) read by formal-m103 and formal-gating untouched")

untouched-eco:
	@$(call eco_inputs,untouched-eco,$(ECO_SRC)/design.json)
	@$(call eco_untouched,untouched-eco,$(ECO_SRC))

# Change the tile's rate term in a copy of the patched sources
untouched-eco-fault:
	rm -rf $(ECO_OWN)/untouched-fault
	mkdir -p $(ECO_OWN)/untouched-fault
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_OWN)/untouched-fault/
	sed -f tests/formal/mutant_103.sed rtl/tile/tile_rate_term.sv > $(ECO_OWN)/untouched-fault/rtl/tile/tile_rate_term.sv
	$(call own_planted,rtl/tile/tile_rate_term.sv,$(ECO_OWN)/untouched-fault/rtl/tile/tile_rate_term.sv)
	@$(call own_expect_failure,untouched-eco-fault,$(ECO_OWN)/untouched-fault/run.log,untouched-eco FAIL: the patches name,\
		$(call eco_untouched,untouched-eco,$(ECO_OWN)/untouched-fault))

# Scan shift through every chain of the changed top
# The change rewires spare flops' D pins alone, so release 1.2's chain list holds.
scan-shift-eco:
	python3 scripts/scan_shift.py mde_top --netlist $(ECO)/mde_top/6_final.v --chains $(BUILD)/mde_top/scan_chains.txt \
		--out $(ECO_OWN)/scan_shift/mde_top

# Control outputs of the patched RTL known after reset
# With +error_response the testbench makes unmapped transfers, each of which
# must take two ERROR cycles, and holds ahb_hresp low in every other cycle.
xcheck-eco:
	@$(call eco_inputs,xcheck-eco,$(ECO_OWN_RTL))
	@$(call eco_header,xcheck-eco)
	@mkdir -p $(ECO_OWN)/xcheck
	@printf '%s\n' $(ECO_OWN_RTL) tests/xcheck_tb.sv > $(ECO_OWN)/xcheck/files.f
	$(call simulate,$(ECO_OWN)/xcheck/files.f,xcheck_tb) +error_response 2>&1 | tee $(ECO_OWN)/xcheck/sim.log
	@grep -Eq '^xcheck: [0-9]+ ERROR cycles in the unmapped transfers' $(ECO_OWN)/xcheck/sim.log || \
		{ echo "xcheck-eco FAIL: the testbench made no unmapped transfer"; exit 1; }
	@grep -q '^xcheck PASS' $(ECO_OWN)/xcheck/sim.log

# Read the ERROR state with the wrong polarity in a copy of the patched RTL
xcheck-eco-fault:
	rm -rf $(ECO_OWN)/xcheck-fault
	mkdir -p $(ECO_OWN)/xcheck-fault
	sed -f tests/cases/xcheck_hresp_inverted.sed $(ECO_SRC)/rtl/top/cfg_ahb.sv > $(ECO_OWN)/xcheck-fault/cfg_ahb.sv
	$(call own_planted,$(ECO_SRC)/rtl/top/cfg_ahb.sv,$(ECO_OWN)/xcheck-fault/cfg_ahb.sv)
	printf '%s\n' $(subst $(ECO_SRC)/rtl/top/cfg_ahb.sv,$(ECO_OWN)/xcheck-fault/cfg_ahb.sv,$(ECO_OWN_RTL)) tests/xcheck_tb.sv \
		> $(ECO_OWN)/xcheck-fault/files.f
	@$(call own_expect_failure,xcheck-eco-fault,$(ECO_OWN)/xcheck-fault/sim.log,xcheck: ahb_hresp not low in,\
		$(call simulate,$(ECO_OWN)/xcheck-fault/files.f,xcheck_tb) +error_response)

# Crossing set steady around every load, on the patched RTL and testbench
crossing-eco:
	@$(call eco_inputs,crossing-eco,$(ECO_OWN_RTL) $(ECO_CROSSING_BENCH))
	@$(call eco_header,crossing-eco)
	@$(call crossing_runs,$(ECO_OWN)/crossing,$(ECO_OWN_RTL) $(ECO_CROSSING_BENCH))

# Clock gating of the patched AHB slave against release 1.0, on mapped words
# The other gating tasks read untouched units, which untouched-eco holds to the tree.
ECO_GATING := $(ECO_OWN)/formal/gating

# $(call eco_gating_sources,DIR)
eco_gating_sources = $(call eco_inputs,formal-gating-eco,$(ECO_SRC)/rtl/top/cfg_ahb.sv); \
	$(call gating_sources,$(1)); \
	cp $(ECO_SRC)/rtl/top/cfg_ahb.sv $(1)/src/cfg_ahb.sv; \
	sed -i 's/^cfg_ahb: read_slang /&-DERROR_RESPONSE /' $(1)/gating.sby; \
	grep -q '^cfg_ahb: read_slang -DERROR_RESPONSE ' $(1)/gating.sby

formal-gating-eco:
	@$(call eco_gating_sources,$(ECO_GATING))
	@python3 scripts/formal_registers.py $(ECO_GATING)/gating.sby
	@$(call formal_prove,$(ECO_GATING),gating.sby,cfg_ahb,formal-gating-eco)

# Answer STATUS with ERROR in a copy of the patched slave
# The task searches two cycles here, enough for a STATUS read to leave idle.
formal-gating-eco-fault:
	@$(call eco_gating_sources,$(ECO_GATING)-fault)
	sed -f tests/formal/gating/status_unmapped.sed $(ECO_SRC)/rtl/top/cfg_ahb.sv > $(ECO_GATING)-fault/src/cfg_ahb.sv
	$(call own_planted,$(ECO_SRC)/rtl/top/cfg_ahb.sv,$(ECO_GATING)-fault/src/cfg_ahb.sv)
	sed -i 's/^depth 1$$/depth 2/' $(ECO_GATING)-fault/gating.sby
	@$(call own_expect_failure,formal-gating-eco-fault,$(ECO_GATING)-fault/run.log,formal: cfg_ahb FAIL at gating_cfg_ahb.error_idle,\
		$(call formal_prove,$(ECO_GATING)-fault,gating.sby,cfg_ahb,formal-gating-eco))

# Flat timing and skew of the changed top with the tile, from both sign-off runs
flat-timing-eco:
	@$(call flat_sessions,flat-timing-eco,$(ECO_OWN)/flat,FLAT_SIGNOFF=$(ECO_SIGNOFF) FLAT_TOP_RUN=$(ECO_TOP_RUN))

# Static drop summed on every tile copy of the changed top
# The top's netlist is named, so that a run without one cannot fall back to release 1.2's.
ir-sum-eco:
	python3 scripts/ir_sum.py --tile-run $(ECO_SIGNOFF)/mde_tile --top-run $(ECO_TOP_RUN) \
		--top-netlist $(ECO_TOP_RUN)/layout/final.v

# Floorplan and cell targets of the changed top with the tile
targets-eco:
	python3 scripts/targets.py --top-def $(ECO)/mde_top/6_final.def

# Router rules of the changed DEF, checked in a session of its own
# $(call eco_router,NAME,DEF,DIR)
eco_router = (mkdir -p $(3); status=0; \
	ROUTER_DEF=$(2) ROUTER_OUT=$(3) $(call layout,scripts/router_check.tcl) > $(3)/session.log 2>&1 || status=$$?; \
	grep -E '^router_check|^flow: 6_final' $(3)/session.log || echo "$(1): the session printed no count"; \
	python3 scripts/router_markers.py $(3)/6_final_drc.rpt $(3)/session.log && \
	if [ $$status -ne 0 ]; then echo "$(1) FAIL: the session ended with exit $$status"; exit 1; fi)

router-rules-eco:
	@rm -f $(ECO_OWN)/router/6_final_drc.rpt
	@$(call eco_router,router-rules-eco,$(ECO)/mde_top/6_final.def,$(ECO_OWN)/router)

# Run a wire of ahb_hresp's net over another net of the change, in a copy of the changed DEF
router-rules-eco-fault:
	rm -rf $(ECO_OWN)/router-fault
	mkdir -p $(ECO_OWN)/router-fault
	awk -f tests/cases/router_short.awk $(ECO)/mde_top/6_final.def > $(ECO_OWN)/router-fault/6_final.def
	$(call own_planted,$(ECO)/mde_top/6_final.def,$(ECO_OWN)/router-fault/6_final.def)
	@$(call own_expect_failure,router-rules-eco-fault,$(ECO_OWN)/router-fault/run.log,router_markers FAIL: [0-9]+ router violations in,\
		$(call eco_router,router-rules-eco,$(ECO_OWN)/router-fault/6_final.def,$(ECO_OWN)/router-fault))

.PHONY: own-checks-eco own-faults-eco $(ECO_OWN_CHECKS) $(ECO_OWN_FAULTS)
