# Bastia-FFD build

SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff
CONFIG := signoff/ffd.toml

.PHONY: all ci bench bench-full bounds cases model check-model early check-floorplan equiv signoff clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tools/equiv.mk
-include tools/sim.mk
-include flow/views.mk
-include eco/eco.mk
-include flow/eco.mk

# test data from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

check-model:
	python3 model/test_model.py

# RTL bench, as sign-off runs it
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# the bench with its coverage and mutants
bench-full:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench-full

# every bench run again with the array index checkers bound in, which sign-off's bench can't hold
bounds:
	python3 tb/run_bounds.py --out $(BUILD)/bounds --jobs 4

# constraints and taps on the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place/ffd_top.def --out $(BUILD)/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --placed $(BUILD)/flow/place/ffd_top.def

# The bench with its mutants runs beside synthesis and placement, and the equivalence
# check beside the early sign-off run once the block is placed.
.PHONY: ci-bench ci-layout
ci:
	$(MAKE) -j 2 --output-sync=target ci-bench ci-layout

ci-bench: check-model
	$(MAKE) bench-full
	$(MAKE) bounds

ci-layout: place
	$(MAKE) -j 3 --output-sync=target equiv early check-floorplan

# The whole sign-off from a clean checkout: the base, ECO 1 on the base and ECO 2 on ECO 1,
# each routed to GDS, its netlist simulated for scan shift and four states, and every check of
# the sign-off command run on it. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base signoff-eco1 signoff-eco2
signoff: signoff-base signoff-eco1 signoff-eco2

signoff-base: gds
	$(MAKE) scan-sim SCAN_SIM_NETLIST=$(BUILD)/flow/final/ffd_top.v SIM_DIR=$(BUILD)/netsim/base
	$(MAKE) xstate-sim XSTATE_SIM_NETLIST=$(BUILD)/flow/final/ffd_top.v SIM_DIR=$(BUILD)/netsim/base
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

signoff-eco1: signoff-base
	$(MAKE) eco1 eco1-equiv
	$(MAKE) scan-sim SCAN_SIM_NETLIST=$(BUILD)/eco/eco1/final/ffd_top.v SCAN_SIM_RECORD=$(BUILD)/eco/eco1/final/chains.txt \
	  SIM_DIR=$(BUILD)/netsim/eco1
	$(MAKE) xstate-sim XSTATE_SIM_NETLIST=$(BUILD)/eco/eco1/final/ffd_top.v SIM_DIR=$(BUILD)/netsim/eco1
	$(SIGNOFF) run signoff/ffd_eco1.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco1

signoff-eco2: signoff-eco1
	$(MAKE) eco2
	$(MAKE) eco2-equiv-or-open
	$(MAKE) scan-sim SCAN_SIM_NETLIST=$(BUILD)/eco/eco2/final/ffd_top.v SCAN_SIM_RECORD=$(BUILD)/eco/eco2/final/chains.txt \
	  SIM_DIR=$(BUILD)/netsim/eco2
	$(MAKE) xstate-sim XSTATE_SIM_NETLIST=$(BUILD)/eco/eco2/final/ffd_top.v SIM_DIR=$(BUILD)/netsim/eco2
	$(SIGNOFF) run signoff/ffd_eco2.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco2

clean:
	rm -rf $(BUILD)/*
