# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Synthesis of one level
# The caller exports SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_NETLIST and,
# where blocks stay out, SYNTH_BLACKBOXES.
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl

# One layout stage in batch
# PNR_HOOKS holds the router's own settings, which stage scripts source.
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
export PNR_HOOKS = $(ROOT)/tools/pnr_hooks.tcl
export PNR_TOP_HOOKS = $(ROOT)/tools/pnr_top_hooks.tcl

# Equivalence of a layout netlist with the RTL
# The caller gives --blackbox MODULE for each hardened block, then the working
# folder, the top, the netlist, the synthesis stages, the clocks and the
# resets in the form NAME=LEVEL, then -- and the RTL files.
EQUIV_RUN = $(ROOT)/tools/equiv.sh

# Tool versions for the run records
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version

# Four-state simulation of a testbench file list
export SIM_RUN = $(SIM) sim

# Four-state simulation of a routed netlist with the kit's cell models
# Without their specify blocks: the partition's scan shift ran past an hour
# with them and took nine minutes without (25,149 flops in 8 chains).
export SIM_NETLIST_RUN = env POPPY_OPT=0 $(SIM) sim -nospecify --threads 1
