# The Makefile and flow scripts name the team's tools only through these.

THREADS ?= 4

# synthesis
SYNTHESIZE = gatesyn --run-record $(B)/1_synth.run.json tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS)

# place and route
PNR = laypnr -threads $(THREADS) -no_splash -exit
# procedures of the layout stages that use laypnr's own commands
export PNR_HOOKS := tools/pnr_hooks.tcl

# extraction, one corner a process
export EXTRACT = openroad -no_splash -threads 2 -exit

# equivalence
EQUIVALENCE = eqcheck --config

# simulation
SIMULATE = poppy sim

# tool versions
TEAM_TOOLS := gatesyn laypnr poppy eqcheck
.PHONY: check-tools
check-tools:
	@missing=0; \
	for tool in $(TEAM_TOOLS); do \
	    if ! command -v $$tool > /dev/null; then echo "$$tool: missing"; missing=1; \
	    elif ! version=$$($$tool --version 2>&1); then echo "$$tool: does not run"; missing=1; \
	    else echo "$$tool: $${version%%$$'\n'*}"; fi; \
	done; \
	exit $$missing

# the include leaves the Makefile its own first target
.DEFAULT_GOAL :=
