# Checks of our own, beside sign-off

include tools/sim.mk

OWN := $(BUILD)/own
OWN_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard tb/models/*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
FLAT_SESSIONS := SS:func SS:shift FF:func FF:shift

# Fail when a fault left its file unchanged
# $(call own_planted,ORIGINAL,COPY)
own_planted = if cmp -s $(1) $(2); then echo "$(2) equals $(1), the fault was not planted"; exit 1; fi

# Run a check on a bad input, which must fail for the reason given
# $(call own_expect_failure,NAME,LOG,PATTERN,COMMAND)
own_expect_failure = status=0; { $(4); } > $(2) 2>&1 || status=$$?; tail -n 5 $(2); \
	if [ $$status -eq 0 ]; then echo "$(1): passed on its bad input"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(2); then echo "$(1): failed, but not with '$(3)'"; exit 1; fi; \
	echo "$(1): failed on its bad input as it must (exit $$status)"

OWN_CHECKS := scan-shift-tile scan-shift-top xcheck crossing ready-reset formal-m103 formal-gating flat-timing ir-sum targets router-rules
OWN_FAULTS := scan-shift-fault xcheck-fault crossing-fault ready-reset-fault revision-fault formal-m103-fault formal-gating-fault flat-timing-fault flat-clock-wire-fault flat-wire-count-fault ir-sum-case ir-sum-fault power-compare-fault targets-fault floorplan-fault gate-enable-fault router-rules-fault pair-faults

# Run a list of targets past failures and count them at the end
# $(call own_run_all,NAME,TARGETS)
own_run_all = failed=""; for target in $(2); do \
	echo "$(1): $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "$(1) FAIL:$$failed"; exit 1; fi; echo "$(1) PASS: $(words $(2)) targets"

# All checks on the built results
own-checks:
	@$(call own_run_all,own-checks,$(OWN_CHECKS))

# Each check on its bad input
own-faults:
	@$(call own_run_all,own-faults,$(OWN_FAULTS))

# Time one tile copy's ports by the tile's views and flat, and print both side by side
view-compare:
	rm -rf $(OWN)/view_compare
	mkdir -p $(OWN)/view_compare
	@for corner in SS FF; do for kind in flat view; do \
		echo "view-compare: $$corner $$kind"; \
		COMPARE_CORNER=$$corner COMPARE_KIND=$$kind COMPARE_OUT=$(OWN)/view_compare \
			$(call layout,scripts/view_compare.tcl) > $(OWN)/view_compare/$${corner}_$$kind.log 2>&1 & \
	done; done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; test $$failed -eq 0
	python3 scripts/view_compare.py $(OWN)/view_compare | tee $(OWN)/view_compare/table.txt

# Scan shift through the chains of each level

scan-shift-tile:
	python3 scripts/scan_shift.py mde_tile

scan-shift-top:
	python3 scripts/scan_shift.py mde_top

# Break one flop's enable in a copy of the tile netlist
scan-shift-fault:
	rm -rf $(OWN)/scan_shift-fault
	mkdir -p $(OWN)/scan_shift-fault
	sed -f tests/cases/scan_shift_enable.sed $(BUILD)/mde_tile/6_final.v > $(OWN)/scan_shift-fault/6_final.v
	$(call own_planted,$(BUILD)/mde_tile/6_final.v,$(OWN)/scan_shift-fault/6_final.v)
	@$(call own_expect_failure,scan-shift-fault,$(OWN)/scan_shift-fault/run.log,chains wrong,\
		python3 scripts/scan_shift.py mde_tile --netlist $(OWN)/scan_shift-fault/6_final.v --out $(OWN)/scan_shift-fault/run)

# Control outputs of the RTL known after reset

xcheck:
	@mkdir -p $(OWN)/xcheck
	@printf '%s\n' $(OWN_RTL) tests/xcheck_tb.sv > $(OWN)/xcheck/files.f
	$(call simulate,$(OWN)/xcheck/files.f,xcheck_tb) 2>&1 | tee $(OWN)/xcheck/sim.log
	@grep -q '^xcheck PASS' $(OWN)/xcheck/sim.log

# Leave the source lead counter without reset in a copy of the RTL
xcheck-fault:
	rm -rf $(OWN)/xcheck-fault
	mkdir -p $(OWN)/xcheck-fault
	sed -f tests/cases/xcheck_unreset.sed rtl/top/jnd_build.sv > $(OWN)/xcheck-fault/jnd_build.sv
	$(call own_planted,rtl/top/jnd_build.sv,$(OWN)/xcheck-fault/jnd_build.sv)
	printf '%s\n' $(subst rtl/top/jnd_build.sv,$(OWN)/xcheck-fault/jnd_build.sv,$(OWN_RTL)) tests/xcheck_tb.sv > $(OWN)/xcheck-fault/files.f
	@$(call own_expect_failure,xcheck-fault,$(OWN)/xcheck-fault/sim.log,xcheck: src_ready unknown,\
		$(call simulate,$(OWN)/xcheck-fault/files.f,xcheck_tb))

# Crossing set steady around every load of the core's copy
# The check is bound into the core's copy, so the testbench stays at the ports.
CROSSING_BENCH := model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv tests/crossing_check.sv
CROSSING_RUNS := resets:7 commit:9

# Run the crossing bench's tests on a file list in a folder
# $(call crossing_runs,DIR,FILES)
crossing_runs = mkdir -p $(1); printf '%s\n' $(2) > $(1)/files.f; \
	failed=0; for run in $(CROSSING_RUNS); do \
		log=$(1)/$${run%:*}.log; echo "crossing: +test=$${run%:*} +seed=$${run\#*:}, log in $$log"; \
		$(call simulate,$(1)/files.f,mde_tb) +test=$${run%:*} +seed=$${run\#*:} > $$log 2>&1 || true; \
		grep -E '^crossing|^BENCH' $$log || echo "crossing: no verdict in $$log"; \
		{ grep -q '^BENCH PASS' $$log && grep -q '^crossing PASS' $$log; } || failed=$$((failed + 1)); \
	done; echo "crossing: $$failed of $(words $(CROSSING_RUNS)) runs failed"; test $$failed -eq 0

crossing:
	@$(call crossing_runs,$(OWN)/crossing,$(OWN_RTL) $(CROSSING_BENCH))

# Load the crossing set one AHB cycle after the request in a copy of the RTL
crossing-fault:
	rm -rf $(OWN)/crossing-fault
	mkdir -p $(OWN)/crossing-fault
	sed -f tests/cases/crossing_late_set.sed rtl/top/cfg_ahb.sv > $(OWN)/crossing-fault/cfg_ahb.sv
	$(call own_planted,rtl/top/cfg_ahb.sv,$(OWN)/crossing-fault/cfg_ahb.sv)
	printf '%s\n' $(subst rtl/top/cfg_ahb.sv,$(OWN)/crossing-fault/cfg_ahb.sv,$(OWN_RTL)) $(CROSSING_BENCH) > $(OWN)/crossing-fault/files.f
	@$(call own_expect_failure,crossing-fault,$(OWN)/crossing-fault/sim.log,crossing: set changed within the two core edges before load,\
		$(call simulate,$(OWN)/crossing-fault/files.f,mde_tb) +test=commit +seed=9)

# Readies low in every cycle of their units' resets
# The check is bound into the units, so the testbench stays at the ports.
READY_BENCH := model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv tests/ready_check.sv
READY_RUNS := 7:0.798 13:0.888

# Run the resets test at each seed and period on a file list in a folder
# $(call ready_runs,DIR,FILES)
ready_runs = mkdir -p $(1); printf '%s\n' $(2) > $(1)/files.f; \
	failed=0; for run in $(READY_RUNS); do \
		seed=$${run%:*}; period=$${run\#*:}; log=$(1)/resets_$$seed.log; \
		echo "ready-reset: +test=resets +seed=$$seed +period_ns=$$period, log in $$log"; \
		status=0; $(call simulate,$(1)/files.f,mde_tb) +test=resets +seed=$$seed +period_ns=$$period > $$log 2>&1 || status=$$?; \
		grep -E '^ready-reset (PASS|FAIL)|^BENCH' $$log || echo "ready-reset: no verdict in $$log"; \
		{ [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^ready-reset PASS' $$log; } || failed=$$((failed + 1)); \
	done; echo "ready-reset: $$failed of $(words $(READY_RUNS)) runs failed"; test $$failed -eq 0

ready-reset:
	@$(call ready_runs,$(OWN)/ready_reset,$(OWN_RTL) $(READY_BENCH))

# Clear the above-row readies with the buffer's own reset in a copy of the RTL
ready-reset-fault:
	rm -rf $(OWN)/ready-reset-fault
	mkdir -p $(OWN)/ready-reset-fault
	sed -f tests/cases/ready_reset_late.sed rtl/top/above_buf.sv > $(OWN)/ready-reset-fault/above_buf.sv
	$(call own_planted,rtl/top/above_buf.sv,$(OWN)/ready-reset-fault/above_buf.sv)
	printf '%s\n' $(subst rtl/top/above_buf.sv,$(OWN)/ready-reset-fault/above_buf.sv,$(OWN_RTL)) $(READY_BENCH) > $(OWN)/ready-reset-fault/files.f
	@$(call own_expect_failure,ready-reset-fault,$(OWN)/ready-reset-fault/sim.log,ready-reset FAIL: mde_tb.dut.u_above_buf.u_write_ready_check: above_wr_ready is 1 in cycle 1 of reset,\
		$(call simulate,$(OWN)/ready-reset-fault/files.f,mde_tb) +test=resets +seed=7 +period_ns=0.798)

# Flip the tie pair of MINOR bit 0 in a copy of the RTL, which the testbench's ID read must find
revision-fault:
	rm -rf $(OWN)/revision-fault
	mkdir -p $(OWN)/revision-fault
	cp -r rtl $(OWN)/revision-fault/rtl
	sed -f tests/cases/revision_bit_flip.sed rtl/top/cfg_ahb.sv > $(OWN)/revision-fault/rtl/top/cfg_ahb.sv
	$(call own_planted,rtl/top/cfg_ahb.sv,$(OWN)/revision-fault/rtl/top/cfg_ahb.sv)
	printf '%s\n' $(patsubst rtl/%,$(OWN)/revision-fault/rtl/%,$(OWN_RTL)) model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv \
		> $(OWN)/revision-fault/files.f
	@$(call own_expect_failure,revision-fault,$(OWN)/revision-fault/sim.log,MISMATCH: ID: register 148 reads 4d440201,\
		$(call simulate,$(OWN)/revision-fault/files.f,mde_tb) +test=regs +seed=10)

# Load rate of every clock gate and of the larger groups on multiplexers, at the virus load
LOAD_RATE_BENCH := model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv tests/load_rates.sv

load-rates:
	@mkdir -p $(OWN)/load_rates
	@printf '%s\n' $(OWN_RTL) $(LOAD_RATE_BENCH) > $(OWN)/load_rates/files.f
	$(call simulate,$(OWN)/load_rates/files.f,mde_tb) +test=workload +seed=1 > $(OWN)/load_rates/sim.log 2>&1
	@grep -q '^BENCH PASS' $(OWN)/load_rates/sim.log
	python3 scripts/load_rates.py $(OWN)/load_rates/sim.log | tee $(OWN)/load_rates/table.txt

# Flat timing of the whole hierarchy, one corner and mode a session

# Run flat timing in every session into a folder, with further settings of the script
# $(call flat_sessions,NAME,DIR,SETTINGS)
flat_sessions = mkdir -p $(2); \
	failed=0; for session in $(FLAT_SESSIONS); do \
		corner=$${session%:*}; mode=$${session\#*:}; log=$(2)/$${corner}_$${mode}.log; \
		echo "$(1): $$corner $$mode, log in $$log"; \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(2) $(3) $(call layout,scripts/flat_timing.tcl) > $$log 2>&1 || true; \
		grep -E '^flat: (SS|FF)|^flat: read|^flat_timing' $$log || echo "flat_timing FAIL: $$corner $$mode gave no verdict"; \
		grep -q '^flat_timing PASS' $$log || failed=$$((failed + 1)); \
	done; \
	echo "$(1): $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; test $$failed -eq 0

flat-timing:
	@$(call flat_sessions,flat-timing,$(OWN)/flat,)

# Time the function mode with a core clock a third faster than specified
flat-timing-fault:
	rm -rf $(OWN)/flat-fault
	mkdir -p $(OWN)/flat-fault
	sed -f tests/cases/flat_timing_fast_clock.sed constraints/mde_top.func.sdc > $(OWN)/flat-fault/mde_top.func.sdc
	$(call own_planted,constraints/mde_top.func.sdc,$(OWN)/flat-fault/mde_top.func.sdc)
	@$(call own_expect_failure,flat-timing-fault,$(OWN)/flat-fault/run.log,flat_timing FAIL: SS func setup WNS -,\
		FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT=$(OWN)/flat-fault FLAT_SDC=$(OWN)/flat-fault/mde_top.func.sdc \
		$(call layout,scripts/flat_timing.tcl))

# Time the function mode with some of the tile's nets left out of its parasitics
# The copies stand in a folder laid out as a sign-off run's, which the script can read.
# $(call flat_wire_fault,NAME,NETS,PATTERN)
flat_wire_fault = rm -rf $(OWN)/$(1); \
	mkdir -p $(OWN)/$(1)/mde_tile/layout $(OWN)/$(1)/mde_tile/parasitics $(OWN)/$(1)/mde_top/layout $(OWN)/$(1)/mde_top/parasitics; \
	ln -s $(abspath $(BUILD))/mde_tile/6_final.v $(OWN)/$(1)/mde_tile/layout/final.v; \
	ln -s $(abspath $(BUILD))/mde_top/6_final.v $(OWN)/$(1)/mde_top/layout/final.v; \
	ln -s $(abspath $(BUILD))/mde_top/6_final.spef $(OWN)/$(1)/mde_top/parasitics/SS.spef; \
	awk -v nets="$(2)" -f tests/cases/flat_spef_drop.awk $(BUILD)/mde_tile/6_final.spef > $(OWN)/$(1)/mde_tile/parasitics/SS.spef; \
	$(call own_planted,$(BUILD)/mde_tile/6_final.spef,$(OWN)/$(1)/mde_tile/parasitics/SS.spef); \
	$(call own_expect_failure,$(1),$(OWN)/$(1)/run.log,$(3),\
		FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT=$(OWN)/$(1) FLAT_SIGNOFF=$(OWN)/$(1) $(call layout,scripts/flat_timing.tcl))

# Leave one leaf of the tile's clock tree without parasitics
flat-clock-wire-fault:
	@$(call flat_wire_fault,flat-clock-wire-fault,clknet_leaf_1_core_clk,flat_timing FAIL: SS func. 8 clock drivers without parasitics)

# Leave two of the tile's outputs without parasitics, whose loads stand in the top
flat-wire-count-fault:
	@$(call flat_wire_fault,flat-wire-count-fault,cand_ready bcast_credit,flat_timing FAIL: SS func. 16 loaded drivers without parasitics .limit 9.)

# Static drop of both levels on every tile copy

ir-sum:
	python3 scripts/ir_sum.py

# The small made-up case passes, and fails once its clock gate droops
ir-sum-case:
	python3 scripts/ir_sum.py --tile-run tests/cases/ir_sum/mde_tile --top-run tests/cases/ir_sum/mde_top

ir-sum-fault:
	rm -rf $(OWN)/ir_sum-fault
	mkdir -p $(OWN)/ir_sum-fault
	cp -r tests/cases/ir_sum/mde_tile tests/cases/ir_sum/mde_top $(OWN)/ir_sum-fault/
	sed -f tests/cases/ir_sum_clock_drop.sed tests/cases/ir_sum/mde_tile/ir/VDD.voltage.csv > $(OWN)/ir_sum-fault/mde_tile/ir/VDD.voltage.csv
	$(call own_planted,tests/cases/ir_sum/mde_tile/ir/VDD.voltage.csv,$(OWN)/ir_sum-fault/mde_tile/ir/VDD.voltage.csv)
	@$(call own_expect_failure,ir-sum-fault,$(OWN)/ir_sum-fault/run.log,FAIL VDD tile clock cells,\
		python3 scripts/ir_sum.py --tile-run $(OWN)/ir_sum-fault/mde_tile --top-run $(OWN)/ir_sum-fault/mde_top)

# Drop one gated group's flops from a copy of the tile's power table
POWER_FAULT := $(OWN)/power-compare-fault

power-compare-fault:
	rm -rf $(POWER_FAULT)
	mkdir -p $(POWER_FAULT)/mde_tile/power $(POWER_FAULT)/mde_tile/layout
	cp $(AFTER_TILE_RUN)/report.json $(POWER_FAULT)/mde_tile/
	cp $(AFTER_TILE_RUN)/power/power.log $(POWER_FAULT)/mde_tile/power/
	cp $(AFTER_TILE_RUN)/layout/final.v $(POWER_FAULT)/mde_tile/layout/
	sed -f tests/cases/power_compare_skid.sed $(AFTER_TILE_RUN)/power/instances.tsv > $(POWER_FAULT)/mde_tile/power/instances.tsv
	$(call own_planted,$(AFTER_TILE_RUN)/power/instances.tsv,$(POWER_FAULT)/mde_tile/power/instances.tsv)
	@$(call own_expect_failure,power-compare-fault,$(POWER_FAULT)/run.log,candidate skid register \(tile_cand_skid\) matches no register,\
		python3 scripts/power_compare.py --before-tile-run $(AFTER_TILE_RUN) --before-top-run $(AFTER_TOP_RUN) \
		--after-tile-run $(POWER_FAULT)/mde_tile --after-top-run $(AFTER_TOP_RUN))

# Targets that sign-off leaves to us

targets:
	python3 scripts/targets.py

# Widen a copy of the routed tile past the aspect ratio limit
targets-fault:
	rm -rf $(OWN)/targets-fault
	mkdir -p $(OWN)/targets-fault
	sed -f tests/cases/targets_wide_tile.sed $(BUILD)/mde_tile/6_final.def > $(OWN)/targets-fault/mde_tile.def
	$(call own_planted,$(BUILD)/mde_tile/6_final.def,$(OWN)/targets-fault/mde_tile.def)
	@$(call own_expect_failure,targets-fault,$(OWN)/targets-fault/run.log,FAIL mde_tile aspect_ratio,\
		python3 scripts/targets.py --tile-def $(OWN)/targets-fault/mde_tile.def)

# Router rule check of the finished top, from the router's own report

router-rules:
	python3 scripts/router_markers.py $(BUILD)/mde_top/reports/6_final_drc.rpt $(BUILD)/mde_top/6_final.log

# Give the check a report with one short and a log that counts it
router-rules-fault:
	rm -rf $(OWN)/router-rules-fault
	mkdir -p $(OWN)/router-rules-fault
	sed 's/^flow: 6_final 0 router violations$$/flow: 6_final 1 router violations/' $(BUILD)/mde_top/6_final.log > $(OWN)/router-rules-fault/6_final.log
	$(call own_planted,$(BUILD)/mde_top/6_final.log,$(OWN)/router-rules-fault/6_final.log)
	@$(call own_expect_failure,router-rules-fault,$(OWN)/router-rules-fault/run.log,1 router violations in,\
		python3 scripts/router_markers.py tests/cases/router_marker.rpt $(OWN)/router-rules-fault/6_final.log)

# Plant faults on the finished top's revision tie pairs, which their check must stop on
pair-faults:
	@mkdir -p $(OWN)/pair-faults
	FAULT_DB=$(BUILD)/mde_top/6_final.odb $(call layout,tests/cases/top_pair_faults.tcl) 2>&1 | tee $(OWN)/pair-faults/run.log

# Take the test enable off one clock gate in a copy of the placed tile
gate-enable-fault:
	rm -rf $(OWN)/gate-enable-fault
	mkdir -p $(OWN)/gate-enable-fault
	sed -f tests/cases/floorplan_gate_enable.sed $(BUILD)/mde_tile/3_place.def > $(OWN)/gate-enable-fault/3_place.def
	$(call own_planted,$(BUILD)/mde_tile/3_place.def,$(OWN)/gate-enable-fault/3_place.def)
	@$(call own_expect_failure,gate-enable-fault,$(OWN)/gate-enable-fault/run.log,FAIL clock_gates,\
		CHECK_LEVEL=mde_tile CHECK_DEF=$(OWN)/gate-enable-fault/3_place.def openroad -exit scripts/check_floorplan.tcl)

# Move one candidate port off its tile pin in a copy of the placed top
floorplan-fault:
	rm -rf $(OWN)/floorplan-fault
	mkdir -p $(OWN)/floorplan-fault
	sed -f tests/cases/floorplan_port_astray.sed $(BUILD)/mde_top/3_place.def > $(OWN)/floorplan-fault/3_place.def
	$(call own_planted,$(BUILD)/mde_top/3_place.def,$(OWN)/floorplan-fault/3_place.def)
	@$(call own_expect_failure,floorplan-fault,$(OWN)/floorplan-fault/run.log,FAIL +straight_links,\
		CHECK_LEVEL=mde_top CHECK_DEF=$(OWN)/floorplan-fault/3_place.def openroad -exit scripts/check_floorplan.tcl)

.PHONY: own-checks own-faults $(OWN_CHECKS) $(OWN_FAULTS) view-compare load-rates

# Spare cells and revision tie pairs of both routed levels

OWN_CHECKS += spare-cells-tile spare-cells-top
OWN_FAULTS += spare-far-fault spare-control-far-fault spare-quarter-fault spare-channel-fault spare-missing-fault \
	spare-untied-fault spare-unchained-fault spare-domain-fault spare-gated-fault spare-resized-fault spare-flop-size-fault \
	pair-apart-fault pair-far-fault pair-obstruction-fault pair-opening-fault pair-wire-fault pair-load-fault tie-stray-fault

spare-cells-tile:
	python3 scripts/check_spares.py mde_tile

spare-cells-top:
	python3 scripts/check_spares.py mde_top

# Plant a case in a copy of a level's final layout, which the spare check must fail with the rule's message
# A case that needs arithmetic is an awk script, the others are sed scripts.
# $(call spare_fault,NAME,LEVEL,CASE,PATTERN)
define spare_fault
	rm -rf $(OWN)/$(1)
	mkdir -p $(OWN)/$(1)
	$(if $(wildcard tests/cases/$(3).awk),awk -f tests/cases/$(3).awk,sed -f tests/cases/$(3).sed) \
		$(BUILD)/$(2)/6_final.def > $(OWN)/$(1)/6_final.def
	$(call own_planted,$(BUILD)/$(2)/6_final.def,$(OWN)/$(1)/6_final.def)
	@$(call own_expect_failure,$(1),$(OWN)/$(1)/run.log,$(4),\
		python3 scripts/check_spares.py $(2) --def $(OWN)/$(1)/6_final.def)
endef

# Move a tile cluster far from its registers
spare-far-fault:
	$(call spare_fault,$@,mde_tile,spare_cluster_far,FAIL distance: )

# Move a control cluster away from the control registers, which must not count its own flops
spare-control-far-fault:
	$(call spare_fault,$@,mde_tile,spare_control_far,control_0: centre .* over 5 um)

# Move a tile cluster into the quarter of its region's other cluster
spare-quarter-fault:
	$(call spare_fault,$@,mde_tile,spare_cluster_quarter,FAIL quarters: )

# Move a top cluster into a channel between tiles
spare-channel-fault:
	$(call spare_fault,$@,mde_top,spare_cluster_channel,FAIL channels: )

# Take one spare cell out of a tile cluster
spare-missing-fault:
	$(call spare_fault,$@,mde_tile,spare_cell_missing,FAIL clusters: )

# Untie one spare gate input
spare-untied-fault:
	$(call spare_fault,$@,mde_tile,spare_input_untied,FAIL tied: )

# Take a spare flop off its chain
spare-unchained-fault:
	$(call spare_fault,$@,mde_tile,spare_flop_unchained,FAIL chains: )

# List a core register in the AHB chain of a spare flop
spare-domain-fault:
	rm -rf $(OWN)/$@
	mkdir -p $(OWN)/$@
	sed -f tests/cases/spare_chain_domain.sed $(BUILD)/mde_top/scan_chains.txt > $(OWN)/$@/scan_chains.txt
	$(call own_planted,$(BUILD)/mde_top/scan_chains.txt,$(OWN)/$@/scan_chains.txt)
	@$(call own_expect_failure,$@,$(OWN)/$@/run.log,spare flops on ahb_clk.* clocked from core_clk,\
		python3 scripts/check_spares.py mde_top --chains $(OWN)/$@/scan_chains.txt)

# Clock a spare flop below a clock gate
spare-gated-fault:
	$(call spare_fault,$@,mde_tile,spare_flop_gated,FAIL clocks: )

# Resize a spare gate
spare-resized-fault:
	$(call spare_fault,$@,mde_tile,spare_cell_resized,FAIL intact: )

# Size a spare flop beyond SDFHx3
spare-flop-size-fault:
	$(call spare_fault,$@,mde_tile,spare_flop_size,spare_lanes_0_dff0 is SDFHx4_ASAP7_75t_R)

# Pull a revision pair apart
pair-apart-fault:
	$(call spare_fault,$@,mde_top,pair_apart,FAIL pair_placement: )

# Move a revision pair away from its load
pair-far-fault:
	$(call spare_fault,$@,mde_top,pair_far,revision\[3\]\.u_revision: .* um from its load)

# Remove the corner obstructions of a revision pair
pair-obstruction-fault:
	$(call spare_fault,$@,mde_top,pair_obstruction,FAIL pair_obstructions: )

# Open a second M2 track over a revision pair
pair-opening-fault:
	$(call spare_fault,$@,mde_top,pair_opening,revision\[6\]\.u_revision: .* of M2 open outside)

# Run a wire of another net over a revision pair
pair-wire-fault:
	$(call spare_fault,$@,mde_top,pair_wire,FAIL pair_wires: )

# Leave a revision tie output without load
pair-load-fault:
	$(call spare_fault,$@,mde_top,pair_load,FAIL pair_loads: )

# Add a tie cell outside the pairs and clusters
tie-stray-fault:
	$(call spare_fault,$@,mde_top,tie_stray,FAIL ties: )

.PHONY: spare-cells-tile spare-cells-top spare-far-fault spare-control-far-fault spare-quarter-fault \
	spare-channel-fault spare-missing-fault spare-untied-fault spare-unchained-fault spare-domain-fault spare-gated-fault \
	spare-resized-fault spare-flop-size-fault pair-apart-fault pair-far-fault pair-obstruction-fault pair-opening-fault \
	pair-wire-fault pair-load-fault tie-stray-fault

# Flip revision bit 0 on a copy of the routed top by metal alone, and judge the copy
# The bit reads 0 in release 1.2, so MINOR reads 3 after the flip. The target
# reads the routed top and writes only to its own folder.
REHEARSAL := $(BUILD)/rehearsal

eco-rehearsal:
	rm -rf $(REHEARSAL)
	mkdir -p $(REHEARSAL)
	cp $(BUILD)/mde_top/6_final.odb $(REHEARSAL)/start.odb
	cp $(BUILD)/mde_top/6_final.def $(REHEARSAL)/start.def
	$(call logged,$(REHEARSAL)/rehearsal.log,$(call layout,flow/mde_top/rehearsal.tcl))
	$(call logged,$(REHEARSAL)/6_final_gds.log,klayout -zz -r scripts/merge_gds.py -rd def=$(REHEARSAL)/6_final.def \
		-rd out=$(REHEARSAL)/6_final.gds -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(GDS_LEFS_mde_top)" \
		-rd gds="$(CELL_GDS) $(GDS_CELLS_mde_top)" -rd empty='fakeram.*')
	signoff run signoff/mde_top.rehearsal.toml --only frozen,drc,lvs -j 3 --out $(REHEARSAL)/signoff 2>&1 \
		| tee $(REHEARSAL)/signoff.log || true
	python3 scripts/eco_summary.py $(REHEARSAL)/start.def $(REHEARSAL)/6_final.def --report $(REHEARSAL)/signoff/report.json \
		| tee $(REHEARSAL)/verdict.txt

.PHONY: eco-rehearsal
