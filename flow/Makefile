# Synthesis and layout of ffd, from the repository root: make -f flow/Makefile place
include tools/tools.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

BUILD := build/flow
export NETLIST ?= $(BUILD)/synth/ffd_top.v

RTL := $(shell find rtl -name '*.sv' -not -path 'rtl/mem/model/*' | sort) $(wildcard design.json)
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := flow/scripts/common.tcl flow/settings/floorplan.tcl flow/settings/cells.tcl $(CONSTRAINTS)

# Each step depends on a stamp, build/flow/STEP/inputs.sha256, that holds the SHA-256 of its
# inputs and is rewritten only when one of them changes. A step is redone when the content
# of its inputs changes, and touching a file without changing it redoes nothing.
STAMP = $(PYTHON) flow/stamp.py

# each stage reads the one before it and saves build/flow/STAGE/ffd_top.odb and ffd_top.def
STAGES := floorplan pins macros power taps scan_swap global_place scan_stitch resize repair_timing place

.PHONY: synth place clean FORCE $(STAGES)
FORCE:

synth: $(BUILD)/synth/ffd_top.v $(BUILD)/synth/cells_by_unit.txt
	@cat $(BUILD)/synth/cell_counts.txt $(BUILD)/synth/cells_by_unit.txt

$(BUILD)/synth/inputs.sha256: $(RTL) tools/synth.tcl flow/sources.py flow/settings/cells.tcl $(CONSTRAINTS) FORCE
	@$(STAMP) $@ --text '$(SYNTH_RUN)' --text '$(SYNTH_VERSION)' $(filter-out FORCE,$^)

$(BUILD)/synth/ffd_top.v: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(BUILD)/synth
	$(PYTHON) flow/sources.py $(BUILD)/synth/sources.f
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(BUILD)/synth/sources.f $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

$(BUILD)/synth/cells_by_unit.sha256: $(BUILD)/synth/ffd_top.v flow/cells_by_unit.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/synth/cells_by_unit.txt: $(BUILD)/synth/cells_by_unit.sha256
	$(PYTHON) flow/cells_by_unit.py $(BUILD)/synth/ffd_top.v > $@.tmp
	@mv $@.tmp $@

# $(1) stage, $(2) what it reads, $(3) its settings
define stage
$(1): $(BUILD)/$(1)/ffd_top.odb
$(BUILD)/$(1)/inputs.sha256: $(2) flow/scripts/$(1).tcl $(COMMON) $(3) FORCE
	@$(STAMP) $$@ --text '$(PNR_RUN)' --text '$(PNR_VERSION)' $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/ffd_top.odb: $(BUILD)/$(1)/inputs.sha256
	@start=$$$$(date +%s); \
	$(PNR_RUN) flow/scripts/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

S := flow/settings
$(eval $(call stage,floorplan,$(NETLIST),$(S)/taps.tcl))
$(eval $(call stage,pins,$(BUILD)/floorplan/ffd_top.odb,$(S)/pins.tcl $(S)/macros.tcl))
$(eval $(call stage,macros,$(BUILD)/pins/ffd_top.odb,$(S)/macros.tcl))
$(eval $(call stage,power,$(BUILD)/macros/ffd_top.odb,$(S)/power.tcl))
$(eval $(call stage,taps,$(BUILD)/power/ffd_top.odb,$(S)/taps.tcl $(S)/macros.tcl))
$(eval $(call stage,scan_swap,$(BUILD)/taps/ffd_top.odb))
$(eval $(call stage,global_place,$(BUILD)/scan_swap/ffd_top.odb,$(S)/place.tcl))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/ffd_top.odb,$(S)/scan.tcl $(S)/cts.tcl))
$(eval $(call stage,resize,$(BUILD)/scan_stitch/ffd_top.odb,$(S)/scan.tcl $(S)/repair.tcl))
$(eval $(call stage,repair_timing,$(BUILD)/resize/ffd_top.odb,$(S)/scan.tcl $(S)/repair.tcl))
$(eval $(call stage,place,$(BUILD)/repair_timing/ffd_top.odb))

place: $(BUILD)/place/layout.png $(BUILD)/place/floorplan_check.txt
	@cat $(BUILD)/place/timing_summary.rpt $(BUILD)/place/utilization.rpt

$(BUILD)/place/picture.sha256: $(BUILD)/place/ffd_top.odb flow/scripts/picture.tcl FORCE
	@$(STAMP) $@ $(BUILD)/place/ffd_top.def flow/scripts/picture.tcl

$(BUILD)/place/layout.png: $(BUILD)/place/picture.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

$(BUILD)/place/floorplan_check.sha256: $(BUILD)/place/ffd_top.odb scripts/check_floorplan.py $(wildcard flow/settings/*.tcl) FORCE
	@$(STAMP) $@ $(BUILD)/scan_swap/ffd_top.def $(BUILD)/place/ffd_top.def $(filter-out %.odb FORCE,$^)

$(BUILD)/place/floorplan_check.txt: $(BUILD)/place/floorplan_check.sha256
	$(PYTHON) scripts/check_floorplan.py --start $(BUILD)/scan_swap/ffd_top.def --placed $(BUILD)/place/ffd_top.def > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# Clock tree, timing repair behind it, and global routing. Each stage reads the one before
# it, and the two stages behind the tree share flow/scripts/tree.tcl.
.PHONY: cts cts_repair global_route route-global
TREE := flow/scripts/tree.tcl $(S)/cts.tcl
$(eval $(call stage,cts,$(BUILD)/place/ffd_top.odb,$(S)/cts.tcl $(S)/scan.tcl))
$(eval $(call stage,cts_repair,$(BUILD)/cts/ffd_top.odb,$(TREE) $(S)/repair.tcl $(S)/scan.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts_repair/ffd_top.odb,$(TREE) $(S)/route.tcl flow/scripts/routing.tcl))

cts: $(BUILD)/cts/clock_report.rpt $(BUILD)/cts_repair/clock_report.rpt
	@cat $(BUILD)/cts_repair/summary.rpt

route-global: $(BUILD)/global_route/ffd_top.odb $(BUILD)/global_route/clock_report.rpt
	@cat $(BUILD)/global_route/summary.rpt

# Repair on the global routes, detailed routing, antennas, fill and the final views. Each
# stage reads the one before it.
.PHONY: route_repair detailed_route route_timing antennas fill final route gds
ROUTE := $(TREE) $(S)/route.tcl flow/scripts/routing.tcl
$(eval $(call stage,route_repair,$(BUILD)/global_route/ffd_top.odb,$(ROUTE) $(S)/repair.tcl $(S)/scan.tcl))
$(eval $(call stage,detailed_route,$(BUILD)/route_repair/ffd_top.odb,$(ROUTE)))
$(eval $(call stage,route_timing,$(BUILD)/detailed_route/ffd_top.odb,$(ROUTE) $(PNR_HOOKS)))
$(eval $(call stage,antennas,$(BUILD)/route_timing/ffd_top.odb,$(ROUTE)))
$(eval $(call stage,fill,$(BUILD)/antennas/ffd_top.odb,$(S)/final.tcl))
$(eval $(call stage,final,$(BUILD)/fill/ffd_top.odb,$(ROUTE) $(S)/final.tcl))

route: $(BUILD)/route_repair/clock_report.rpt $(BUILD)/detailed_route/clock_report.rpt
	@cat $(BUILD)/route_repair/summary.rpt $(BUILD)/detailed_route/summary.rpt

gds: $(BUILD)/final/ffd_top.gds $(BUILD)/final/clock_report.rpt $(BUILD)/final/layout_figures.rpt
	@cat $(BUILD)/final/summary.rpt $(BUILD)/final/layout_figures.rpt

# The stream takes the wires and vias from the DEF and each cell from the platform's GDS.
# The macros' views have no GDS and stay empty.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
GDS_PYTHON ?= $(PYTHON)

$(BUILD)/final/gds.sha256: $(BUILD)/final/ffd_top.odb flow/scripts/gds.py FORCE
	@$(STAMP) $@ --text '$(GDS_ALLOW_EMPTY)' $(BUILD)/final/ffd_top.def flow/scripts/gds.py $(KLAYOUT_TECH) $(LEF_FILES) $(CELL_GDS)

$(BUILD)/final/ffd_top.gds: $(BUILD)/final/gds.sha256
	@start=$$(date +%s); \
	$(GDS_PYTHON) flow/scripts/gds.py --def $(BUILD)/final/ffd_top.def --top ffd_top --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.tmp > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; rm -f $@.tmp; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

# placed cells, hold buffers, SLVT share and utilization of the final DEF
LIBERTY_FILES := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(BUILD)/final/layout_figures.sha256: $(BUILD)/final/ffd_top.odb scripts/layout_figures.py FORCE
	@$(STAMP) $@ $(BUILD)/final/ffd_top.def scripts/layout_figures.py

$(BUILD)/final/layout_figures.rpt: $(BUILD)/final/layout_figures.sha256
	$(PYTHON) scripts/layout_figures.py --def $(BUILD)/final/ffd_top.def --lef $(LEF_FILES) \
	  --liberty $(LIBERTY_FILES) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Insertion delay and skew of both clocks at SS, which fail the step when missed, and the
# tready register's offset, which fails it on extracted routes (detailed_route, final) and is
# reported only before them, where the clock wires are estimates.
PARASITICS := placement
$(BUILD)/global_route/clock_report.rpt: PARASITICS := global_routing
$(BUILD)/route_repair/clock_report.rpt: PARASITICS := global_routing
$(BUILD)/detailed_route/clock_report.rpt: PARASITICS := extracted
$(BUILD)/final/clock_report.rpt: PARASITICS := extracted
.PRECIOUS: $(BUILD)/%/clock_report.sha256
$(BUILD)/%/clock_report.sha256: $(BUILD)/%/ffd_top.odb scripts/clock_report.tcl $(COMMON) $(S)/cts.tcl FORCE
	@$(STAMP) $@ --text '$(PNR_RUN)' --text '$(PNR_VERSION)' $(filter-out FORCE,$^)

$(BUILD)/%/clock_report.rpt: $(BUILD)/%/clock_report.sha256
	STAGE=$* PARASITICS=$(PARASITICS) $(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/$*/clock_report.log 2>&1 \
	  || { mv -f $@ $(BUILD)/$*/clock_report.failed.rpt 2>/dev/null; cat $(BUILD)/$*/clock_report.failed.rpt 2>/dev/null; \
	       tail -n 3 $(BUILD)/$*/clock_report.log; exit 1; }
	@cat $@

clean:
	rm -rf $(BUILD)
