# Synthesis and layout commands

# synthesize TOP SDC NETLIST REPORTS BLACKBOXES SOURCES
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) -- $(6)

# layout STAGE_SCRIPT
layout = laypnr -exit $(1)

# Print the version of every tool
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
