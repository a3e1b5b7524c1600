# Release 1.3's testbench on the patched copy

ECO_BENCH := $(ECO)/bench
ECO_BENCH_RUNS := errors:11 error_resets:12 regs:10
ECO_FAULT := $(ECO)/bench-fault
ECO_FAULT_PATCHES := $(filter-out eco/cfg_ahb.patch,$(ECO_PATCHES))

# Write the simulator's file list of a copy, failing on a missing file
# $(call eco_bench_list,FOLDER,LIST)
eco_bench_files = $(patsubst rtl/%,$(1)/rtl/%,$(patsubst tb/%,$(1)/tb/%,$(OWN_RTL))) \
	$(addprefix $(1)/,model/mde_model_pkg.sv tb/mde_stim_pkg.sv tb/mde_tb.sv)
eco_bench_list = for file in $(call eco_bench_files,$(1)); do \
	test -f $$file || { echo "eco-bench: $$file missing" >&2; exit 1; }; echo $$file; done > $(2)

# Run the AHB cases, each of which must be a run of the patched design description
eco-bench-ahb: $(ECO_SRC)/design.json
	@rm -rf $(ECO_BENCH)
	@mkdir -p $(ECO_BENCH)
	@$(call eco_bench_list,$(ECO_SRC),$(ECO_BENCH)/files.f)
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; log=$(ECO_BENCH)/$$test.log; \
		grep -q "\"+test=$$test +seed=$$seed\"" $< || { echo "eco-bench-ahb: +test=$$test +seed=$$seed is no run of $<"; exit 1; }; \
		echo "eco-bench-ahb: +test=$$test +seed=$$seed, log in $$log"; \
		$(call simulate,$(ECO_BENCH)/files.f,mde_tb) +test=$$test +seed=$$seed > $$log 2>&1 || true; \
		if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then grep '^SUMMARY' $$log; \
		else echo "eco-bench-ahb: $$test failed: $$(grep -m 1 -E 'MISMATCH|[Ee]rror' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); fi; \
	done; echo "eco-bench-ahb: $$failed of $(words $(ECO_BENCH_RUNS)) runs failed"; test $$failed -eq 0

ECO_FAULT_ERRORS := MISMATCH: AHB response to the read of 12[0-3]: hreadyout 1 hresp 0. expected the first ERROR cycle
ECO_FAULT_RELEASE := MISMATCH: AHB response to the (read|write) of [0-9a-f]{3}. [0-9] edges after ahb_rst_n was released: hreadyout 1 hresp 0. expected the first ERROR cycle

# Apply every patch but the RTL change to a second copy, where the first
# unmapped transfer of each AHB test must end OKAY and stop the run
eco-bench-fault: $(ECO_SRC)/design.json
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)
	cp -r rtl tb model design.json $(ECO_FAULT)/
	rm -f $(ECO_FAULT)/tb/pending
	for patch in $(ECO_FAULT_PATCHES); do \
		patch -p1 -d $(ECO_FAULT) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(call own_planted,$(ECO_SRC)/rtl/top/cfg_ahb.sv,$(ECO_FAULT)/rtl/top/cfg_ahb.sv)
	@$(call eco_bench_list,$(ECO_FAULT),$(ECO_FAULT)/files.f)
	@$(call own_expect_failure,eco-bench-fault errors,$(ECO_FAULT)/errors.log,$(ECO_FAULT_ERRORS),\
		$(call simulate,$(ECO_FAULT)/files.f,mde_tb) +test=errors +seed=11)
	@$(call own_expect_failure,eco-bench-fault error_resets,$(ECO_FAULT)/error_resets.log,$(ECO_FAULT_RELEASE),\
		$(call simulate,$(ECO_FAULT)/files.f,mde_tb) +test=error_resets +seed=12)

.PHONY: eco-bench-ahb eco-bench-fault
