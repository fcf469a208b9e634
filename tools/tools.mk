# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# messages for a constraint whose names match nothing
SYNTH_NO_MATCH = SDC-002.*(nothing is named|names nothing)

# PLACE AND ROUTE
PNR = laypnr
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = env PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit
PNR_NO_MATCH = STA-0(349|363|366|367|471)

# SIMULATION AND EQUIVALENCE
SIM = poppy sim
SIM_RUN = $(SIM) --top
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# EQUIVALENCE OF THE PLACED NETLIST
EQUIV_SCRIPT = tools/equiv.sh

# SCAN SHIFT AND RESET SIMULATIONS
SIM_SCRIPT = tools/sim.sh

# the equivalence tool's line that names an output port that differs
EQUIV_DIFF_PORT = Found difference for PO:
