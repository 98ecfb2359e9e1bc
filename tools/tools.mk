# HEAVY RUNS
# Eight threads pinned to eight cores, the same each time, so that runs repeat.
THREADS := 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH = $(PIN) $(GATESYN) tools/synth.tcl

# LINT
# The memory and clock gate models are trusted, and only declare cells.
LINT = $(GATESYN) lint --rules chip $(addprefix --ours ,$(wildcard tb/models/*.v))

# LAYOUT
LAYPNR ?= laypnr
PNR = $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Versions go into every stage's content stamp, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(GATESYN) --version | head -1; $(LAYPNR) -version)

# EQUIVALENCE
# The placed netlist against the RTL, with the scan outputs taken off both.
EQUIV = $(PIN) tools/equiv.sh

# CONSTRAINT MATCHES
# The router's timer only warns when an SDC name matches nothing, so the
# placement checks fail on these lines of its log.
UNMATCHED_SDC = grep -E "not found\.|does nothing"
