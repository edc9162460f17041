# Tool commands

# Synthesis: $(SYNTHESIZE) OUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: the flow runs every stage in this program
OPENROAD_EXE = /usr/local/bin/laypnr

# Equivalence: $(EQUIVALENCE) WORK_DIR NETLIST STAGES_DIR SOURCES..
EQUIVALENCE = tools/equiv.sh
