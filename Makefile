# Boucle-SDT build. Tool commands, and the equivalence targets named after
# their tool, are in tools/tools.mk.

.PHONY: synth-lane synth-top
.DEFAULT_GOAL := synth-lane

include tools/tools.mk
include flow/flow.mk

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# The checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash tests/ci.sh
