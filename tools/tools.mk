# Tools behind the flow's steps, by role; README.rst in this folder gives their versions.

# synthesis: the script takes the RTL file list and the output folder
SYNTH_RUN := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>&1)

# place and route: OpenROAD's command set, one Tcl script a run
PNR_RUN := laypnr -exit -no_splash -threads 6
PNR_VERSION := $(shell laypnr --version 2>&1)
# the layout tool's own commands that a flow stage calls through a proc
export PNR_HOOKS := tools/routed_repair.tcl

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck
