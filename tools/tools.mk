# Tool commands

# Synthesis: $(SYNTHESIZE) OUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: the flow runs every stage in this program
OPENROAD_EXE = /usr/local/bin/laypnr

# Equivalence: $(EQUIVALENCE) WORK_DIR NETLIST STAGES_DIR SOURCES..
EQUIVALENCE = tools/equiv.sh

# Four-state simulation: $(FOUR_STATE_SIM) TOP FILES.. +PLUSARGS
SIM_THREADS ?= 3
FOUR_STATE_SIM = poppy sim --threads $(SIM_THREADS) --top

# Netlist simulation with the kit's cell models, without delays or timing checks
NETLIST_SIM = poppy sim --threads $(SIM_THREADS) -nospecify --top

# Clock tree options of the router's own: skew bound and slew aim, in ps at the slow corner
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 50

# Hold repair option of the router's own: pad only the ends under the margin
export HOLD_TOOL_ARGS = -hold_missed_only
