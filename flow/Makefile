PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/anoa_svc/base/1_2_yosys.v
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
OPENROAD := openroad -threads $(THREADS) -no_init -exit
TIME = /usr/bin/time -f "$@: %e s"

STAGE_ENV := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: synth-3-bands synth floorplan scan place repair ci-place check-floorplan ci-early layout-image FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
repair: $(BUILD)/5_repair.odb

# a stage reruns when the content of its inputs changes, so each stamp is rewritten only on a new hash
define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/power_grid.tcl $(SETTINGS)))
$(eval $(call stamp,scan,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS)))
$(eval $(call stamp,place,$(BUILD)/3_scan.odb flow/global_place.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,repair,$(BUILD)/4_place.odb flow/repair.tcl $(SETTINGS) $(CONSTRAINTS)))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)/logs
	$(TIME) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(abspath $(RTL_FILES))" \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_NETLIST) > $(BUILD)/logs/1_synth.log 2>&1
	cp $(ORFS_NETLIST) $@

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan_swap.tcl

$(BUILD)/4_place.odb: $(BUILD)/stamps/place.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/4_place.log flow/global_place.tcl

$(BUILD)/5_repair.odb: $(BUILD)/stamps/repair.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/5_repair.log flow/repair.tcl

# the same synthesis at three bands, for the band-count comparison of the specification
synth-3-bands: $(BUILD)/stamps/synth.hash
	rm -rf $(BUILD)/bands3
	mkdir -p $(BUILD)/logs
	$(TIME) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(BUILD)/bands3) PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(abspath $(RTL_FILES))" \
	    VERILOG_TOP_PARAMS="NUM_BANDS 3" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    $(abspath $(BUILD)/bands3)/results/asap7/anoa_svc/base/1_2_yosys.v > $(BUILD)/logs/synth_3_bands.log 2>&1
	grep -B1 -A0 " cells$$" $(BUILD)/bands3/reports/asap7/anoa_svc/base/synth_stat.txt | head -2

# the CI part: synthesis to global placement with its constraint and supply checks, then the floorplan check
ci-place: check-floorplan

check-floorplan: $(BUILD)/4_place.odb
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

ci-early: $(BUILD)/4_place.odb
	signoff run signoff/anoa_svc.toml --early $(BUILD)/4_place.odb

# the gate netlist of a stage, for the gate-level checks of the top Makefile
$(BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/netlist_$*.log scripts/write_netlist.tcl

layout-image: $(BUILD)/5_repair.odb
	QT_QPA_PLATFORM=offscreen $(STAGE_ENV) $(OPENROAD) flow/layout_image.tcl
	convert $(BUILD)/placed.png -resize 700x -colors 64 runs/placed.png
