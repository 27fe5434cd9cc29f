# Synthesis and layout of ffd, from the repository root: make -f flow/Makefile place
include tools/tools.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

BUILD := build/flow
export NETLIST ?= $(BUILD)/synth/ffd_top.v

RTL := $(shell find rtl -name '*.sv' -not -path 'rtl/mem/model/*') $(wildcard design.json)
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := flow/scripts/common.tcl flow/settings/floorplan.tcl flow/settings/cells.tcl $(CONSTRAINTS)

# each stage reads the one before it and saves build/flow/STAGE/ffd_top.odb and ffd_top.def
STAGES := floorplan pins macros power taps scan_swap global_place scan_stitch place

.PHONY: synth place clean $(STAGES)

synth: $(BUILD)/synth/ffd_top.v

$(BUILD)/synth/ffd_top.v: $(RTL) tools/synth.tcl flow/sources.py flow/settings/cells.tcl $(CONSTRAINTS)
	@mkdir -p $(BUILD)/synth
	$(PYTHON) flow/sources.py $(BUILD)/synth/sources.f
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(BUILD)/synth/sources.f $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
	@cat $(BUILD)/synth/cell_counts.txt

# $(1) stage, $(2) what it reads, $(3) its settings
define stage
$(1): $(BUILD)/$(1)/ffd_top.odb
$(BUILD)/$(1)/ffd_top.odb: $(2) flow/scripts/$(1).tcl $(COMMON) $(3)
	@mkdir -p $(BUILD)/$(1)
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
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/ffd_top.odb,$(S)/scan.tcl $(S)/place.tcl))
$(eval $(call stage,place,$(BUILD)/scan_stitch/ffd_top.odb,$(S)/place.tcl))

place: $(BUILD)/place/layout.png $(BUILD)/place/floorplan_check.txt
	@cat $(BUILD)/place/timing_summary.rpt $(BUILD)/place/utilization.rpt

$(BUILD)/place/layout.png: $(BUILD)/place/ffd_top.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

$(BUILD)/place/floorplan_check.txt: $(BUILD)/place/ffd_top.odb scripts/check_floorplan.py $(wildcard flow/settings/*.tcl)
	$(PYTHON) scripts/check_floorplan.py --start $(BUILD)/scan_swap/ffd_top.def --placed $(BUILD)/place/ffd_top.def > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

clean:
	rm -rf $(BUILD)
