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
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/ffd_top.odb,$(S)/scan.tcl))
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
$(eval $(call stage,cts,$(BUILD)/place/ffd_top.odb,$(S)/cts.tcl))
$(eval $(call stage,cts_repair,$(BUILD)/cts/ffd_top.odb,$(TREE) $(S)/repair.tcl $(S)/scan.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts_repair/ffd_top.odb,$(TREE) $(S)/route.tcl))

cts: $(BUILD)/cts/clock_report.rpt $(BUILD)/cts_repair/clock_report.rpt
	@cat $(BUILD)/cts_repair/summary.rpt

route-global: $(BUILD)/global_route/ffd_top.odb $(BUILD)/global_route/clock_report.rpt
	@cat $(BUILD)/global_route/summary.rpt

# insertion delay and skew of both clocks at SS, which fail the step when a target is missed
PARASITICS := placement
$(BUILD)/global_route/clock_report.rpt: PARASITICS := global_routing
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
