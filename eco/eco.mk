# ECO revisions: patched copies of the frozen tree and their synthesis, included by the top Makefile

BUILD ?= build
ECO_BUILD = $(BUILD)/eco
ECO_SRC_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3
ECO_SRC_STAMP = $(ECO_SRC_PYTHON) flow/stamp.py
ECO_SRC_PLATFORM = $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
ECO_TREE := rtl model tb tests design.json constraints
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: eco1-src eco2-src eco1-synth eco2-synth eco-src-force
eco-src-force:

eco1-src: $(ECO_BUILD)/eco1/design.json
eco2-src: $(ECO_BUILD)/eco2/design.json
eco1-synth: $(ECO_BUILD)/eco1/synth/ffd_top.v
eco2-synth: $(ECO_BUILD)/eco2/synth/ffd_top.v

# Patched copy of a tree: ECO 1 starts from the repository's, ECO 2 from ECO 1's.
# $(1) revision, $(2) files of the tree it starts from, $(3) the command that copies it
define eco_tree
$(ECO_BUILD)/$(1)/src.sha256: $(2) $(sort $(wildcard eco/$(1)/*.patch)) eco/design_json.py eco-src-force
	@$(ECO_SRC_STAMP) $$@ --text '$(3)' $$(filter-out eco-src-force,$$^)

# The copy must hold the cases that its own generator writes, and its model must
# pass its self-test, or the patch is stale.
$(ECO_BUILD)/$(1)/design.json: $(ECO_BUILD)/$(1)/src.sha256
	rm -rf $(ECO_BUILD)/$(1)/src $(ECO_BUILD)/$(1)/cases $$@
	mkdir -p $(ECO_BUILD)/$(1)/src
	$(3)
	find $(ECO_BUILD)/$(1)/src -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(sort $(wildcard eco/$(1)/*.patch)); do \
	  echo "patch -p1 < $$$$patch"; \
	  patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	cd $(ECO_BUILD)/$(1)/src && $(ECO_SRC_PYTHON) model/test_model.py > ../model_test.log 2>&1 \
	  || { tail -n 20 ../model_test.log; exit 1; }
	cd $(ECO_BUILD)/$(1)/src && $(ECO_SRC_PYTHON) model/gen_cases.py --out ../cases
	diff -r -x README.rst $(ECO_BUILD)/$(1)/src/tests/cases $(ECO_BUILD)/$(1)/cases > /dev/null \
	  || { echo "$(1): the patched cases differ from what the patched generator writes"; exit 1; }
	$(ECO_SRC_PYTHON) eco/design_json.py $(ECO_BUILD)/$(1)/src $$@
endef

$(eval $(call eco_tree,eco1,$(ECO_TREE_FILES),cp -r $(ECO_TREE) $(ECO_BUILD)/eco1/src/))
$(eval $(call eco_tree,eco2,$(ECO_BUILD)/eco1/design.json $(ECO_BUILD)/eco1/src.sha256,cp -r $(ECO_BUILD)/eco1/src/. $(ECO_BUILD)/eco2/src/))

# The revisions build the header's count of clear map bits for the times that the
# base's synthesis saw at its ports, so that it comes out with the base's gates, which
# the ECO layouts keep (tools/synth.tcl). The base's synthesis writes those times.
ECO_BASE_BORDERS = $(BUILD)/flow/synth/borders.txt

.PHONY: eco-base-borders
eco-base-borders:
	@test -f $(ECO_BASE_BORDERS) \
	  || { echo "eco-base-borders: $(ECO_BASE_BORDERS) is missing (make synth writes it in build/)"; exit 1; }

# Synthesis of a patched copy, by the base's script and settings. The file list comes
# from the copy's design.json, whose paths are absolute, so sources.py runs beside it.
define eco_synth
$(ECO_BUILD)/$(1)/synth/inputs.sha256: $(ECO_BUILD)/$(1)/design.json tools/synth.tcl flow/sources.py \
  flow/settings/cells.tcl $(wildcard constraints/*.sdc) eco-base-borders eco-src-force
	@$(ECO_SRC_STAMP) $$@ --text '$$(SYNTH_RUN)' --text '$$(SYNTH_VERSION)' --text '$$(ECO_SRC_PLATFORM)' \
	  $$(filter-out eco-src-force eco-base-borders,$$^) $(ECO_BASE_BORDERS) \
	  $$$$(find $(ECO_BUILD)/$(1)/src/rtl -name '*.sv' | sort)

$(ECO_BUILD)/$(1)/synth/ffd_top.v: $(ECO_BUILD)/$(1)/synth/inputs.sha256
	@mkdir -p $(ECO_BUILD)/$(1)/synth
	cd $(ECO_BUILD)/$(1) && $(ECO_SRC_PYTHON) $(CURDIR)/flow/sources.py synth/sources.f
	@start=$$$$(date +%s); \
	PLATFORM_DIR=$$(ECO_SRC_PLATFORM) $$(SYNTH_RUN) $(ECO_BUILD)/$(1)/synth/sources.f $(ECO_BUILD)/$(1)/synth $(ECO_BASE_BORDERS) \
	  > $(ECO_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/$(1)/synth/synth.log; exit 1; }; \
	echo "$(1) synth $$$$(( $$$$(date +%s) - start )) s"
	@cat $(ECO_BUILD)/$(1)/synth/cell_counts.txt
endef

$(eval $(call eco_synth,eco1))
$(eval $(call eco_synth,eco2))

# A revision's cases patch, written again from its other patches and the cases it
# starts from. It is needed after a change of the base's cases or generator, or of
# the revision's own model patch, which eco1-src and eco2-src report as stale cases.
.PHONY: eco1-cases-patch eco2-cases-patch
eco1-cases-patch:
	$(ECO_SRC_PYTHON) eco/cases_patch.py . eco/eco1 $(ECO_BUILD)/eco1/cases-patch

eco2-cases-patch: $(ECO_BUILD)/eco1/design.json
	$(ECO_SRC_PYTHON) eco/cases_patch.py $(ECO_BUILD)/eco1/src eco/eco2 $(ECO_BUILD)/eco2/cases-patch
