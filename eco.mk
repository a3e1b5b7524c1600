# Metal-only changes of the routed top

# Spare cells of a changed top, every spare that the change uses named in its map
# The rehearsal's flipped top stands in until a change of this release is
# made. It uses no spare, so its map holds the header alone.
ECO_DEF ?= $(REHEARSAL)/6_final.def
ECO_BASE ?= $(REHEARSAL)/start.def
ECO_SPARE_MAP ?= $(OWN)/rehearsal_spare_map.tsv
ECO_CHECKS := spare-cells-eco
ECO_FAULTS := spare-unnamed-fault spare-unused-fault spare-stranger-fault tie-stray-eco-fault

$(OWN)/rehearsal_spare_map.tsv:
	@mkdir -p $(dir $@)
	printf 'signal\tkind\tinstance\n' > $@

# Check the changed DEF against the spare rules
# $(call eco_spares,DEF,MAP)
eco_spares = python3 scripts/check_spares.py mde_top --def $(1) --spare-map $(2) --base $(ECO_BASE)

spare-cells-eco: $(ECO_SPARE_MAP)
	$(call eco_spares,$(ECO_DEF),$(ECO_SPARE_MAP))

# Plant a case in a copy of the spare map, which the spare check must fail with the rule's message
# $(call spare_map_fault,NAME,CASE,PATTERN)
define spare_map_fault
	rm -rf $(OWN)/$(1)
	mkdir -p $(OWN)/$(1)
	sed -f tests/cases/$(2).sed $(ECO_SPARE_MAP) > $(OWN)/$(1)/spare_map.tsv
	$(call own_planted,$(ECO_SPARE_MAP),$(OWN)/$(1)/spare_map.tsv)
	@$(call own_expect_failure,$(1),$(OWN)/$(1)/run.log,$(3),$(call eco_spares,$(ECO_DEF),$(OWN)/$(1)/spare_map.tsv))
endef

# Take a spare inverter's input off its tie net, in a copy of the changed DEF
# The inverter then counts as used, and the map does not name it.
spare-unnamed-fault: $(ECO_SPARE_MAP)
	rm -rf $(OWN)/$@
	mkdir -p $(OWN)/$@
	sed '/^ *- spare_east_0_low /s/ ( spare_east_0_inv0 A )//' $(ECO_DEF) > $(OWN)/$@/6_final.def
	$(call own_planted,$(ECO_DEF),$(OWN)/$@/6_final.def)
	@$(call own_expect_failure,$@,$(OWN)/$@/run.log,spare_east_0_inv0 is used .* but the spare map does not name it,\
		$(call eco_spares,$(OWN)/$@/6_final.def,$(ECO_SPARE_MAP)))

# Name a free spare in the map
spare-unused-fault: $(ECO_SPARE_MAP)
	$(call spare_map_fault,$@,spare_map_unused,names spare_east_0_nand0 for error_spare. but its connections are those of a free spare)

# Name a register of the design in the map
spare-stranger-fault: $(ECO_SPARE_MAP)
	$(call spare_map_fault,$@,spare_map_stranger,names u_cfg_ahb.ahb_hreadyout.*which is no spare cell)

# Add a tie cell that drove nothing before the change either
tie-stray-eco-fault: $(ECO_SPARE_MAP)
	rm -rf $(OWN)/$@
	mkdir -p $(OWN)/$@
	sed -f tests/cases/tie_stray.sed $(ECO_DEF) > $(OWN)/$@/6_final.def
	$(call own_planted,$(ECO_DEF),$(OWN)/$@/6_final.def)
	@$(call own_expect_failure,$@,$(OWN)/$@/run.log,stray_tie \(TIEHIx1_ASAP7_75t_R\) drives nothing,\
		$(call eco_spares,$(OWN)/$@/6_final.def,$(ECO_SPARE_MAP)))

# Run the spare faults past failures
spare-faults-eco:
	@$(call own_run_all,spare-faults-eco,$(ECO_FAULTS))

.PHONY: $(ECO_CHECKS) $(ECO_FAULTS) spare-faults-eco
