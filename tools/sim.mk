# Netlist simulations of the placed design in Poppy, described in README.rst of this folder

SIM_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
SIM ?= poppy

.PHONY: scan-sim xstate-sim scan-sim-mutant xstate-sim-mutant

# Four states with every flop and memory starting at x, cells without their specify blocks
SIM_RUN = timeout 600 $(SIM) sim -nospecify --threads 2 --build-threads 2 --seed 1

# cell models of the kit, without dff.v, which repeats three flops of the sequential file
SIM_CELL_DIR = $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)/verilog/stdcell
SIM_CELLS = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v) $(SIM_CELL_DIR)/empty.v
SIM_MODELS = --cells $(SIM_CELLS) --macros $(wildcard rtl/mem/model/*.sv)
SIM_DIR = $(BUILD)/netsim

SCAN_SIM_NETLIST = $(BUILD)/flow/place/ffd_top.v
SCAN_SIM_RECORD = $(BUILD)/flow/scan_stitch/chains.txt
SCAN_SIM_DIR = $(SIM_DIR)/scan
XSTATE_SIM_NETLIST = $(BUILD)/flow/place/ffd_top.v
XSTATE_SIM_DIR = $(SIM_DIR)/xstate

# The inputs are copied first, since a new layout run can replace them during the check.
scan-sim:
	@test -f $(SCAN_SIM_NETLIST) && test -f $(SCAN_SIM_RECORD) \
	  || { echo "scan-sim: $(SCAN_SIM_NETLIST) or $(SCAN_SIM_RECORD) is missing (make place)"; exit 1; }
	@rm -rf $(SCAN_SIM_DIR) && mkdir -p $(SCAN_SIM_DIR)
	cp $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/ffd_top.v
	cp $(SCAN_SIM_RECORD) $(SCAN_SIM_DIR)/chains.txt
	python3 scripts/scan_shift_sim/cell_models.py $(SCAN_SIM_DIR)/ffd_top.v $(SIM_MODELS) --out $(SCAN_SIM_DIR)
	@status=0; start=$$(date +%s); \
	python3 scripts/scan_shift_sim/chains.py $(SCAN_SIM_DIR)/ffd_top.v --record $(SCAN_SIM_DIR)/chains.txt \
	  $(SIM_MODELS) --out $(SCAN_SIM_DIR)/chains.svh > $(SCAN_SIM_DIR)/chains.log 2>&1 || status=1; \
	cat $(SCAN_SIM_DIR)/chains.log; \
	echo "$(SIM_RUN) ... scripts/scan_shift_sim/scan_shift_tb.sv"; \
	$(SIM_RUN) -f $(SCAN_SIM_DIR)/models.f $(SCAN_SIM_DIR)/ffd_top.v +incdir+$(SCAN_SIM_DIR) \
	  scripts/scan_shift_sim/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_SIM_DIR)/sim.log 2>&1 || status=1; \
	cat $(SCAN_SIM_DIR)/sim.log; \
	grep -q '^scan-sim: all [0-9]* chains passed' $(SCAN_SIM_DIR)/sim.log || status=1; \
	echo "scan-sim: $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

xstate-sim:
	@test -f $(XSTATE_SIM_NETLIST) || { echo "xstate-sim: $(XSTATE_SIM_NETLIST) is missing (make place)"; exit 1; }
	@rm -rf $(XSTATE_SIM_DIR) && mkdir -p $(XSTATE_SIM_DIR)
	cp $(XSTATE_SIM_NETLIST) $(XSTATE_SIM_DIR)/ffd_top.v
	python3 scripts/scan_shift_sim/cell_models.py $(XSTATE_SIM_DIR)/ffd_top.v $(SIM_MODELS) --out $(XSTATE_SIM_DIR)
	@status=0; start=$$(date +%s); \
	echo "$(SIM_RUN) ... scripts/xstate_sim/xstate_tb.sv"; \
	$(SIM_RUN) -f $(XSTATE_SIM_DIR)/models.f $(XSTATE_SIM_DIR)/ffd_top.v \
	  scripts/xstate_sim/xstate_tb.sv --top xstate_tb > $(XSTATE_SIM_DIR)/sim.log 2>&1 || status=1; \
	cat $(XSTATE_SIM_DIR)/sim.log; \
	grep -q '^xstate-sim: no control output was x or z' $(XSTATE_SIM_DIR)/sim.log || status=1; \
	echo "xstate-sim: $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A chain with one flop cut out must fail the shift simulation, in the chain that was cut
# and in no other.
scan-sim-mutant:
	@test -f $(SCAN_SIM_NETLIST) || { echo "scan-sim-mutant: $(SCAN_SIM_NETLIST) is missing (make place)"; exit 1; }
	@rm -rf $(SIM_DIR)/scan-mutant && mkdir -p $(SIM_DIR)/scan-mutant
	python3 scripts/scan_shift_sim/break_chain.py $(SCAN_SIM_NETLIST) $(SIM_DIR)/scan-mutant/ffd_top.v \
	  --chain 5 --position 590 $(SIM_MODELS)
	@status=0; \
	$(MAKE) --no-print-directory -f $(SIM_MK) scan-sim BUILD=$(BUILD) \
	  SCAN_SIM_NETLIST=$(SIM_DIR)/scan-mutant/ffd_top.v SCAN_SIM_DIR=$(SIM_DIR)/scan-mutant/run || status=$$?; \
	log=$(SIM_DIR)/scan-mutant/run/sim.log; \
	if [ $$status -ne 0 ] && grep -q 'scan-sim: 1 of 16 chains failed' $$log \
	  && grep -q '^scan-sim: chain 5 behaves as' $$log; then \
	  echo "scan-sim-mutant: the cut chain fails the check, as it must"; \
	else echo "scan-sim-mutant: expected chain 5 alone to fail the simulation"; exit 1; fi

# A reset synchronizer flop whose D floats must leave the core's control outputs at x.
xstate-sim-mutant:
	@test -f $(XSTATE_SIM_NETLIST) || { echo "xstate-sim-mutant: $(XSTATE_SIM_NETLIST) is missing (make place)"; exit 1; }
	@rm -rf $(SIM_DIR)/xstate-mutant && mkdir -p $(SIM_DIR)/xstate-mutant
	python3 scripts/xstate_sim/float_pin.py $(XSTATE_SIM_NETLIST) $(SIM_DIR)/xstate-mutant/ffd_top.v \
	  --instance 'u_core_reset.u_sync.q$$_DFF_P_' --pin D
	@status=0; \
	$(MAKE) --no-print-directory -f $(SIM_MK) xstate-sim BUILD=$(BUILD) \
	  XSTATE_SIM_NETLIST=$(SIM_DIR)/xstate-mutant/ffd_top.v XSTATE_SIM_DIR=$(SIM_DIR)/xstate-mutant/run || status=$$?; \
	log=$(SIM_DIR)/xstate-mutant/run/sim.log; \
	if [ $$status -ne 0 ] && grep -q 'xstate-sim: .* of the checks failed' $$log \
	  && grep -Eq '^ *s_axis_tready .* FAIL$$' $$log; then \
	  echo "xstate-sim-mutant: the floating reset fails the check, as it must"; \
	else echo "xstate-sim-mutant: expected s_axis_tready to be reported x"; exit 1; fi
