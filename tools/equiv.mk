# Equivalence of a netlist with the RTL

equiv_comma := ,
equiv_space := $(subst x, ,x)

# equiv_reference TOP REFERENCE REMOVED_OUTPUTS SOURCES [LIBERTY]
# The Liberty gives the kit cells that the RTL instantiates.
equiv_reference = gatesyn ref --top $(1) -o $(2) --findings $(basename $(2)).findings \
	$(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(3)) $(4)

# equiv_job TOP CLOCKS CONSTANTS LIBERTY THREADS BUDGET_S JOB
# Constants are given as NAME=VALUE words.
equiv_job = sed -e "s|@TOP@|$(1)|g" \
	-e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(2)))|" \
	-e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(3))))|" \
	-e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(4),'$(lib)'))|" \
	-e "s|@THREADS@|$(5)|" -e "s|@BUDGET@|$(6)|" tools/equiv.yaml.in > $(7)

# equiv_run FOLDER
# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real path of FOLDER and reads from FOLDER/inputs.
equiv_run = cd "$$(realpath -e $(1))" && eqcheck --config job.yaml

# equiv_expect_difference FOLDER
# Exit 1 is a difference found. Exit 2 is no answer, which proves nothing.
equiv_expect_difference = cd "$$(realpath -e $(1))" && status=0 && \
	{ eqcheck --config job.yaml || status=$$?; } && \
	echo "equiv: exit $$status on the planted fault (1 expected)" && test $$status -eq 1
