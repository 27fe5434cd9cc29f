# Layout of ECO 1 on the routed base, and of ECO 2 on ECO 1, stamped as in flow/Makefile

-include tools/eco.mk
-include tools/eco_equiv.mk

BUILD ?= build
PYTHON ?= python3
ECO_PLATFORM := $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
ECO_STAMP = $(PYTHON) flow/stamp.py
ECO_COMMON := flow/scripts/common.tcl flow/scripts/tree.tcl flow/settings/floorplan.tcl flow/settings/cells.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/scripts/routing.tcl flow/settings/scan.tcl flow/settings/final.tcl \
  flow/eco/settings.tcl flow/eco/eco.tcl $(wildcard constraints/*.sdc)

# the base flow's lists of the kit's files (flow/Makefile)
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(ECO_PLATFORM)/lib/NLDM/$(macro).lib)
ECO_LEF := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(ECO_PLATFORM)/lef/$(macro).lef)
ECO_CELL_GDS := $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_KLAYOUT_TECH := $(ECO_PLATFORM)/KLayout/asap7.lyt

.PHONY: eco1 eco2 eco-base eco-force
eco-force:

# The base comes from the flow, which builds into build/ alone; another BUILD must hold it.
eco-base:
ifeq ($(BUILD),build)
	$(MAKE) -f flow/Makefile gds
else
	@test -f $(BUILD)/flow/final/ffd_top.odb -a -f $(BUILD)/flow/synth/ffd_top.v -a -f $(BUILD)/flow/scan_stitch/chains.txt \
	  || { echo "eco-base: $(BUILD)/flow holds no base layout (make gds builds it in build/)"; exit 1; }
endif

# $(1) revision, $(2) stage, $(3) folder of the start's final views, $(4) the start's chain record
define eco_stage
$(BUILD)/eco/$(1)/$(2)/ffd_top.odb: $(BUILD)/eco/$(1)/$(2)/inputs.sha256
	@start=$$$$(date +%s); \
	PLATFORM_DIR=$(ECO_PLATFORM) ECO_DIR=$(BUILD)/eco/$(1) ECO_PREFIX=$(1)_ ECO_START=$(3)/ffd_top.odb \
	  ECO_EDITS=$(BUILD)/eco/$(1)/patch/edits.tcl ECO_CHAINS=$(4) \
	  $$(ECO_PNR_RUN) flow/eco/$(2).tcl > $(BUILD)/eco/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/eco/$(1)/$(2)/$(2).log; exit 1; }; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/eco/times.txt
endef

# $(1) revision, $(2) folder of the start's synthesis, $(3) folder of the start's final views,
# $(4) the start's chain record
define eco_revision
$(1): eco-base $(BUILD)/eco/$(1)/final/ffd_top.gds $(BUILD)/eco/$(1)/final/clock_report.rpt \
  $(BUILD)/eco/$(1)/final/layout_figures.rpt $(BUILD)/eco/$(1)/final/changes.rpt $(BUILD)/eco/$(1)/final/frozen.toml
	@sed -n 4p $(BUILD)/eco/$(1)/patch/edits.rpt
	@cat $(BUILD)/eco/$(1)/final/summary.rpt $(BUILD)/eco/$(1)/final/changes.rpt

# netlist edit: the revised synthesis against the start's, on the start's layout netlist
$(BUILD)/eco/$(1)/patch/edits.sha256: $(2)/ffd_top.v $(BUILD)/eco/$(1)/synth/ffd_top.v $(3)/ffd_top.v \
  flow/eco/cone_patch.py eco-force
	@$$(ECO_STAMP) $$@ --text '$(ECO_LIBERTY)' $$(filter-out eco-force,$$^)
$(BUILD)/eco/$(1)/patch/edits.tcl: $(BUILD)/eco/$(1)/patch/edits.sha256
	$(PYTHON) flow/eco/cone_patch.py --base $(2)/ffd_top.v --revised $(BUILD)/eco/$(1)/synth/ffd_top.v \
	  --layout $(3)/ffd_top.v --liberty $(ECO_LIBERTY) --prefix $(1)_ \
	  --edits $$@.tmp --report $(BUILD)/eco/$(1)/patch/edits.rpt
	@mv $$@.tmp $$@

# layout stages: patch (edit, placement, repair, global routes), route, final
$(BUILD)/eco/$(1)/patch/inputs.sha256: $(BUILD)/eco/$(1)/patch/edits.tcl $(3)/ffd_top.odb $(4) \
  flow/eco/patch.tcl $(ECO_COMMON) eco-force
	@$$(ECO_STAMP) $$@ --text '$$(ECO_PNR_RUN)' --text '$$(PNR_VERSION)' $$(filter-out eco-force,$$^)
$(BUILD)/eco/$(1)/route/inputs.sha256: $(BUILD)/eco/$(1)/patch/ffd_top.odb \
  $(addprefix $(BUILD)/eco/$(1)/patch/,touched_nets.txt timing_nets.txt new_cells.txt endpoints.txt) \
  flow/eco/route.tcl $(ECO_COMMON) eco-force
	@$$(ECO_STAMP) $$@ --text '$$(ECO_PNR_RUN)' --text '$$(PNR_VERSION)' $$(filter-out eco-force,$$^)
$(BUILD)/eco/$(1)/final/inputs.sha256: $(BUILD)/eco/$(1)/route/ffd_top.odb $(BUILD)/eco/$(1)/route/new_cells.txt \
  $(BUILD)/eco/$(1)/patch/chains.txt $(BUILD)/eco/$(1)/patch/removed.txt flow/eco/final.tcl $(ECO_COMMON) eco-force
	@$$(ECO_STAMP) $$@ --text '$$(ECO_PNR_RUN)' --text '$$(PNR_VERSION)' $$(filter-out eco-force,$$^)

$(call eco_stage,$(1),patch,$(3),$(4))
$(call eco_stage,$(1),route,$(3),$(4))
$(call eco_stage,$(1),final,$(3),$(4))

$(BUILD)/eco/$(1)/final/ffd_top.v $(BUILD)/eco/$(1)/final/ffd_top.def $(BUILD)/eco/$(1)/final/chains.txt: \
  $(BUILD)/eco/$(1)/final/ffd_top.odb
	@test -f $$@
$(addprefix $(BUILD)/eco/$(1)/patch/,touched_nets.txt timing_nets.txt new_cells.txt endpoints.txt chains.txt removed.txt): \
  $(BUILD)/eco/$(1)/patch/ffd_top.odb
	@test -f $$@
$(BUILD)/eco/$(1)/route/new_cells.txt: $(BUILD)/eco/$(1)/route/ffd_top.odb
	@test -f $$@

# GDS, layout figures, the clock report and the changes against the start
$(BUILD)/eco/$(1)/final/gds.sha256: $(BUILD)/eco/$(1)/final/ffd_top.odb flow/scripts/gds.py eco-force
	@$$(ECO_STAMP) $$@ $(BUILD)/eco/$(1)/final/ffd_top.def flow/scripts/gds.py $(ECO_KLAYOUT_TECH) $(ECO_LEF) $(ECO_CELL_GDS)
$(BUILD)/eco/$(1)/final/ffd_top.gds: $(BUILD)/eco/$(1)/final/gds.sha256
	$(PYTHON) flow/scripts/gds.py --def $(BUILD)/eco/$(1)/final/ffd_top.def --top ffd_top --tech $(ECO_KLAYOUT_TECH) \
	  --lef $(ECO_LEF) --gds $(ECO_CELL_GDS) --allow-empty 'fake.*' --out $$@.tmp > $(BUILD)/eco/$(1)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/eco/$(1)/final/gds.log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@

$(BUILD)/eco/$(1)/final/layout_figures.sha256: $(BUILD)/eco/$(1)/final/ffd_top.odb scripts/layout_figures.py eco-force
	@$$(ECO_STAMP) $$@ $(BUILD)/eco/$(1)/final/ffd_top.def scripts/layout_figures.py
$(BUILD)/eco/$(1)/final/layout_figures.rpt: $(BUILD)/eco/$(1)/final/layout_figures.sha256
	$(PYTHON) scripts/layout_figures.py --def $(BUILD)/eco/$(1)/final/ffd_top.def --lef $(ECO_LEF) \
	  --liberty $(ECO_LIBERTY) > $$@.tmp || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@

# scripts/clock_report.tcl finds a stage below build/flow, so the folder is given from there.
# The script writes its report before it fails on a miss, so the report is moved aside,
# or the next make would take it as done.
$(BUILD)/eco/$(1)/final/clock_report.sha256: $(BUILD)/eco/$(1)/final/ffd_top.odb scripts/clock_report.tcl \
  flow/eco/clock_report.tcl $(ECO_COMMON) eco-force
	@$$(ECO_STAMP) $$@ --text '$$(ECO_PNR_RUN)' --text '$$(PNR_VERSION)' $$(filter-out eco-force,$$^)
$(BUILD)/eco/$(1)/final/clock_report.rpt: $(BUILD)/eco/$(1)/final/clock_report.sha256
	STAGE=$$$$(realpath -m --relative-to=build/flow $(BUILD)/eco/$(1)/final) PARASITICS=extracted \
	  PLATFORM_DIR=$(ECO_PLATFORM) $$(ECO_PNR_RUN) flow/eco/clock_report.tcl > $(BUILD)/eco/$(1)/final/clock_report.log 2>&1 \
	  || { mv -f $$@ $(BUILD)/eco/$(1)/final/clock_report.failed.rpt 2>/dev/null; \
	       cat $(BUILD)/eco/$(1)/final/clock_report.failed.rpt 2>/dev/null; \
	       tail -n 3 $(BUILD)/eco/$(1)/final/clock_report.log; exit 1; }
	@cat $$@

$(BUILD)/eco/$(1)/final/changes.sha256: $(BUILD)/eco/$(1)/final/ffd_top.odb flow/eco/compare.py eco-force
	@$$(ECO_STAMP) $$@ $(3)/ffd_top.def $(BUILD)/eco/$(1)/final/ffd_top.def flow/eco/compare.py
$(BUILD)/eco/$(1)/final/changes.rpt: $(BUILD)/eco/$(1)/final/changes.sha256
	$(PYTHON) flow/eco/compare.py $(3)/ffd_top.def $(BUILD)/eco/$(1)/final/ffd_top.def \
	  --list $(BUILD)/eco/$(1)/final/changes.txt > $$@.tmp
	@mv $$@.tmp $$@

# Sign-off's [frozen] check allows the start's cells that the edit removed and the flops it
# added by this list, which signoff/ffd_eco*.toml includes. The removed gates differ from one
# start to the next, so the list is taken from the changes. The check prints the database's
# escaped names, so brackets become wildcards, and so does the $ of a flop's name, which the
# configuration would read as a variable. Moved cells are left out, since the layout must
# move none.
$(BUILD)/eco/$(1)/final/frozen.toml: $(BUILD)/eco/$(1)/final/changes.rpt
	awk -v prefix='$(1)_' 'BEGIN { print "# generated by flow/eco.mk from $(BUILD)/eco/$(1)/final/changes.txt"; \
	  print "[frozen]"; printf "except = [" } \
	  $$$$1 == "removed:" || ($$$$1 == "added:" && index($$$$2, prefix) != 1) { \
	  name = $$$$2; gsub(/[][\\$$$$]/, "*", name); gsub(/[*]+/, "*", name); printf "%s\"%s\"", sep, name; sep = ", " } \
	  END { print "]" }' $(BUILD)/eco/$(1)/final/changes.txt > $$@.tmp
	@mv $$@.tmp $$@
endef

$(eval $(call eco_revision,eco1,$(BUILD)/flow/synth,$(BUILD)/flow/final,$(BUILD)/flow/scan_stitch/chains.txt))
$(eval $(call eco_revision,eco2,$(BUILD)/eco/eco1/synth,$(BUILD)/eco/eco1/final,$(BUILD)/eco/eco1/final/chains.txt))

.PRECIOUS: $(BUILD)/eco/%/ffd_top.odb

# Bypass loop slack with sign-off's parasitics, from a run of the slack check into
# LOOP_SIGNOFF: make eco-loop LOOP_DB=... LOOP_SIGNOFF=... LOOP_REPORT=...
.PHONY: eco-loop
eco-loop:
	@test -f $(LOOP_DB) -a -f $(LOOP_SIGNOFF)/parasitics/SS.spef \
	  || { echo "eco-loop: $(LOOP_DB) or $(LOOP_SIGNOFF)/parasitics/SS.spef is missing"; exit 1; }
	PLATFORM_DIR=$(ECO_PLATFORM) ECO_DIR=$(dir $(LOOP_REPORT)) ECO_PREFIX=none LOOP_DB=$(LOOP_DB) \
	  LOOP_SPEF=$(LOOP_SIGNOFF)/parasitics/SS.spef LOOP_REPORT=$(LOOP_REPORT) \
	  $(ECO_PNR_RUN) flow/eco/loop.tcl > $(LOOP_REPORT:.rpt=.log) 2>&1 || { tail -n 20 $(LOOP_REPORT:.rpt=.log); exit 1; }
	@tail -n 2 $(LOOP_REPORT)
