# Equivalence of the placed netlist with the RTL; tools/README.rst describes the check.

.PHONY: equiv equiv-mutant equiv-netlist

# eqcheck refuses a path through a link, and build may be one
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_NETLIST := $(BUILD)/flow/place/ffd_top.v
EQUIV_STAGES := $(BUILD)/flow/synth/stages
EQUIV_RUN = PLATFORM_DIR=$(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7) \
  EQUIV_THREADS=6 EQUIV_BUDGET=540 bash tools/equiv/run.sh

equiv: equiv-netlist
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)

# The layout writes the netlist beside its database; the flow redoes only what changed.
equiv-netlist:
	$(MAKE) -f flow/Makefile $(BUILD)/flow/place/ffd_top.odb

# A placed netlist with two inputs swapped on the gate before the APB ready flop must fail.
# eqcheck ends such a run as a difference (1) or, when it finds no trace within the budget,
# as no answer (2) after the whole budget. Other codes mean that the run itself broke.
equiv-mutant: equiv-netlist
	@mkdir -p $(EQUIV_DIR)/mutant
	python3 tools/equiv/swap_pins.py $(EQUIV_NETLIST) $(EQUIV_DIR)/mutant/ffd_top.v \
	  --flop 'u_apb.pready$$_DFF_P_' --pins A1 B
	@status=0; $(EQUIV_RUN) $(EQUIV_DIR)/mutant/ffd_top.v $(EQUIV_STAGES) $(EQUIV_DIR)/mutant || status=$$?; \
	case $$status in \
	  1|2) echo "equiv-mutant: the faulty netlist fails the check (eqcheck exit $$status)" ;; \
	  *) echo "equiv-mutant: expected exit 1 or 2 from eqcheck, got $$status"; exit 1 ;; \
	esac
