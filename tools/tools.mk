# SYNTHESIS
# gatesyn runs tools/synth.tcl, which takes its settings from the environment.
SYNTH_VERSION = gatesyn --version
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
# The closing note of a run: cells, registers, area and slack by the estimate.
SYNTH_RESULT = grep -h FLOW-040

# PLACE AND ROUTE
# laypnr takes OpenROAD's Tcl. The thread count is pinned, so runs repeat.
PNR_VERSION = laypnr --version
PNR = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
SIM_VERSION = poppy --version
SIM = poppy sim

# EQUIVALENCE
# tools/eqcheck_slice.sh writes the reference and the job, then runs eqcheck.
EQUIV_VERSION = eqcheck --version
EQUIV_SLICE = tools/eqcheck_slice.sh

# SPARE MAPPING
# tools/spare_map.sh maps an ECO region onto the spare kinds with gatesyn.
SPARE_MAP_SCRIPT = tools/spare_map.sh
SPARE_MAP = tools/spare_map.sh
