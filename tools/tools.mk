# Team tools, and the command lines that the rest of the build uses in their place

SYNTH := gatesyn
PNR := laypnr
SIM_TOOL := poppy
SIM := $(SIM_TOOL) sim
EQCHECK := eqcheck

# synthesis of one level, settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# repair on the extracted routing, sourced by the route stage
ROUTE_REPAIR = tools/route_repair.tcl

# equivalence of one level with its RTL: TOP NETLIST STAGES FOLDER
EQUIV_RUN = bash tools/equivalence.sh

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM_TOOL) --version; $(EQCHECK) --version
