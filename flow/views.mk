# Hand-off views of the base and final revisions, described in doc/integration.rst. The
# Makefile includes this file after tools/tools.mk.

include tools/views.mk

.PHONY: views views-base views-final check-views-mutant views-force
views-force:

VIEWS := $(BUILD)/views
VIEWS_BASE_FROM ?= $(BUILD)/flow/final
VIEWS_FINAL_FROM ?= $(BUILD)/eco/eco2/final
VIEWS_PLATFORM := $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_STAMP := python3 flow/stamp.py
VIEWS_COMMON := flow/scripts/views_common.tcl flow/settings/cts.tcl

views: views-base views-final

# The timing models read the constraints without set_driving_cell, in a copy of their own.
VIEWS_MODEL_SDC := $(VIEWS)/model_sdc
VIEWS_SDC := $(sort $(wildcard constraints/*.sdc))

$(VIEWS_MODEL_SDC)/inputs.sha256: $(VIEWS_SDC) views-force
	@$(VIEWS_STAMP) $@ $(VIEWS_SDC)

$(VIEWS_MODEL_SDC)/ffd_func.sdc: $(VIEWS_MODEL_SDC)/inputs.sha256
	@rm -f $(VIEWS_MODEL_SDC)/*.sdc
	@for sdc in $(VIEWS_SDC); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(VIEWS_MODEL_SDC)/$$(basename $$sdc); done
	@if grep -l 'set_driving_cell' $(VIEWS_MODEL_SDC)/*.sdc; then \
	  echo "views: set_driving_cell is left in the model constraints above"; rm -f $@; exit 1; fi
	@if ! grep -q '^[[:space:]]*set_driving_cell' $(VIEWS_SDC); then \
	  echo "views: no set_driving_cell line was found to leave out of $(VIEWS_SDC)"; rm -f $@; exit 1; fi

# $(1) revision, $(2) routed folder, $(3) session, $(4) script, $(5) outputs, $(6) more environment
define views_session
@start=$$$$(date +%s); \
PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_SOURCE=$(2) VIEWS_OUT=$(VIEWS)/$(1) $(6) \
  $(VIEWS_PNR_RUN) $(4) > $(VIEWS)/$(1)/$(3).log 2>&1 \
  || { rm -f $(5); tail -n 30 $(VIEWS)/$(1)/$(3).log; exit 1; }; \
echo "$(1) $(3) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(VIEWS)/$(1)/times.txt
endef

# $(1) revision, $(2) routed folder, $(3) corner: parasitics and timing model, one session a corner
define views_corner
$(VIEWS)/$(1)/$(3).sha256: $(2)/ffd_top.odb flow/scripts/views_corner.tcl $(VIEWS_COMMON) \
  $(VIEWS_MODEL_SDC)/ffd_func.sdc views-force
	@$(VIEWS_STAMP) $$@ --text '$(VIEWS_PNR_RUN)' --text '$(PNR_VERSION)' --text 'corner $(3)' \
	  $(2)/ffd_top.odb flow/scripts/views_corner.tcl $(VIEWS_COMMON) $(VIEWS_MODEL_SDC)/*.sdc

$(VIEWS)/$(1)/ffd_top_$(3).lib $(VIEWS)/$(1)/ffd_top_$(3).spef &: $(VIEWS)/$(1)/$(3).sha256
	$(call views_session,$(1),$(2),corner_$(3),flow/scripts/views_corner.tcl,$(VIEWS)/$(1)/ffd_top_$(3).lib $(VIEWS)/$(1)/ffd_top_$(3).spef,VIEWS_CORNER=$(3) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)/ffd_func.sdc)

endef

# $(1) revision, $(2) routed folder, $(3) mode: the constraints as the timer holds them
define views_mode
$(VIEWS)/$(1)/$(3).sha256: $(2)/ffd_top.odb flow/scripts/views_sdc.tcl $(VIEWS_COMMON) $(VIEWS_SDC) views-force
	@$(VIEWS_STAMP) $$@ --text '$(VIEWS_PNR_RUN)' --text '$(PNR_VERSION)' --text 'mode $(3)' \
	  $$(filter-out views-force,$$^)

$(VIEWS)/$(1)/ffd_top_$(3).sdc: $(VIEWS)/$(1)/$(3).sha256
	$(call views_session,$(1),$(2),sdc_$(3),flow/scripts/views_sdc.tcl,$$@,VIEWS_MODE=$(3))

endef

# $(1) revision, $(2) routed folder, $(3) what builds that folder
define views_revision
VIEWS_$(1)_FILES := $(VIEWS)/$(1)/ffd_top.gds $(VIEWS)/$(1)/ffd_top.lef $(VIEWS)/$(1)/ffd_top.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/ffd_top_$(corner).lib $(VIEWS)/$(1)/ffd_top_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(1)/ffd_top_$(mode).sdc)

views-$(1): $(VIEWS)/$(1)/check.txt $$(VIEWS_$(1)_FILES)
	@ls -l $$(VIEWS_$(1)_FILES)

$(if $(filter base,$(1)),$(2)/ffd_top.odb $(2)/ffd_top.def $(2)/ffd_top.gds:
	@echo "views-$(1): $$@ does not exist. $(3)"; exit 1)

$(VIEWS)/$(1)/gds.sha256: $(2)/ffd_top.gds views-force
	@$(VIEWS_STAMP) $$@ $(2)/ffd_top.gds

$(VIEWS)/$(1)/ffd_top.gds: $(VIEWS)/$(1)/gds.sha256
	cp $(2)/ffd_top.gds $$@.tmp
	@mv $$@.tmp $$@

$(VIEWS)/$(1)/layout.sha256: $(2)/ffd_top.odb flow/scripts/views_layout.tcl $(VIEWS_COMMON) flow/settings/final.tcl views-force
	@$(VIEWS_STAMP) $$@ --text '$(VIEWS_PNR_RUN)' --text '$(PNR_VERSION)' $$(filter-out views-force,$$^)

$(VIEWS)/$(1)/ffd_top.lef $(VIEWS)/$(1)/ffd_top.v &: $(VIEWS)/$(1)/layout.sha256
	$(call views_session,$(1),$(2),layout,flow/scripts/views_layout.tcl,$(VIEWS)/$(1)/ffd_top.lef $(VIEWS)/$(1)/ffd_top.v)

$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(1),$(2),$(corner)))
$(foreach mode,$(VIEWS_MODES),$(call views_mode,$(1),$(2),$(mode)))

# abstract and models against the routed die and ports
$(VIEWS)/$(1)/check.sha256: $(2)/ffd_top.def $(VIEWS)/$(1)/ffd_top.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/ffd_top_$(corner).lib) scripts/check_views.py views-force
	@$(VIEWS_STAMP) $$@ $$(filter-out views-force,$$^)

$(VIEWS)/$(1)/check.txt: $(VIEWS)/$(1)/check.sha256
	python3 scripts/check_views.py --def $(2)/ffd_top.def --lef $(VIEWS)/$(1)/ffd_top.lef \
	  --liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/ffd_top_$(corner).lib) > $$@.tmp \
	  || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@
endef

$(eval $(call views_revision,base,$(VIEWS_BASE_FROM),The base layout is built by make gds.))
$(eval $(call views_revision,final,$(VIEWS_FINAL_FROM),The final revision needs the routed database, DEF and GDS of ECO 2, which its own flow builds.))

# An abstract with one pin dropped, one on the wrong layer and the wrong width, and a model
# with a pin renamed and another turned round, must fail the check on each count.
VIEWS_MUTANT := $(VIEWS)/base/mutant
check-views-mutant: $(VIEWS)/base/check.txt
	@rm -rf $(VIEWS_MUTANT) && mkdir -p $(VIEWS_MUTANT)
	sed -e '/^  PIN rec_data\[5\]$$/,/^  END rec_data\[5\]$$/d' -e 's/^\(  SIZE \)[0-9.]*/\1100.000/' \
	  -e '/^  PIN scan_en$$/,/^  END scan_en$$/s/LAYER M5 ;/LAYER M3 ;/' \
	  $(VIEWS)/base/ffd_top.lef > $(VIEWS_MUTANT)/ffd_top.lef
	sed -e 's/pin("rec_ready")/pin("rec_readx")/' -e '/pin("s_axis_tlast")/,/direction/s/direction : input/direction : output/' \
	  $(VIEWS)/base/ffd_top_ss.lib > $(VIEWS_MUTANT)/ffd_top_ss.lib
	@status=0; \
	python3 scripts/check_views.py --def $(VIEWS_BASE_FROM)/ffd_top.def --lef $(VIEWS_MUTANT)/ffd_top.lef \
	  --liberty $(VIEWS_MUTANT)/ffd_top_ss.lib > $(VIEWS_MUTANT)/check.txt 2>&1 || status=$$?; \
	cat $(VIEWS_MUTANT)/check.txt; \
	report=$(VIEWS_MUTANT)/check.txt; \
	if [ $$status -eq 1 ] && grep -q 'FAIL size 100.000 x' $$report \
	  && grep -q 'FAIL ports missing from the LEF: 1 (rec_data\[5\])' $$report \
	  && grep -q 'FAIL layers that differ: 1 (scan_en M3 for M5)' $$report \
	  && grep -q 'FAIL ports missing from the model: 1 (rec_ready)' $$report \
	  && grep -q 'FAIL model pins that are no port: 1 (rec_readx)' $$report \
	  && grep -q 'FAIL directions that differ: 1 (s_axis_tlast output for input)' $$report; then \
	  echo "check-views-mutant: the broken copies fail the check on every count, as they must"; \
	else echo "check-views-mutant: expected exit 1 and the six faults above"; exit 1; fi
