# Reference model, generated test cases and Murphi models (included by the top Makefile)
#
# rumur comes from the Debian package (apt-get install rumur). Nothing here installs it,
# so a machine without it fails at the first rumur call.

MODEL_DIR := model
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_PYTHON ?= python3
MODEL_THREADS ?= 2
RUMUR ?= rumur
MURPHI_MODELS := dict_pipeline apb_handshake

.PHONY: model cases-check

# Each verifier must finish within five minutes and report no error
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  echo "model: $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 "^State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -m3 -E "Assertion failed|violated|undefined value|deadlock" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The committed cases must be what the generator writes today
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r -x README.rst tests/cases $(MODEL_BUILD)/cases
