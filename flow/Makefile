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
# each stage's stamp names the constraint files that the stage reads: the functional SDC and the two files that it
# sources. The shift SDC is read only by the views and by the shift check, so a change to it rebuilds no stage.
FUNC_CONSTRAINTS := constraints/anoa_svc_func.sdc constraints/anoa_svc_ports.sdc constraints/anoa_svc_exceptions.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: synth-3-bands synth floorplan scan place repair clock-tree clock-repair global-route detail-route eco finish ci-place check-floorplan ci-early layout-image routed-image FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
repair: $(BUILD)/5_repair.odb
clock-tree: $(BUILD)/6_clock_tree.odb
clock-repair: $(BUILD)/6_clock_repair.odb
global-route: $(BUILD)/7_global_route.odb
detail-route: $(BUILD)/8_detail_route.odb
eco: $(BUILD)/9_eco.odb
finish: $(BUILD)/final.gds

# a stage reruns when the content of its inputs changes, so each stamp is rewritten only on a new hash. The new
# hash is written under the shell's process id, because two makes on one build folder (the sign-off of each
# revision) check the same stamps, and one would otherwise remove the other's file.
define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | sha256sum > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/power_grid.tcl $(SETTINGS)))
$(eval $(call stamp,scan,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS)))
$(eval $(call stamp,place,$(BUILD)/3_scan.odb flow/global_place.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,repair,$(BUILD)/4_place.odb flow/repair.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,clock_tree,$(BUILD)/5_repair.odb flow/clock_tree.tcl flow/port_registers.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,clock_repair,$(BUILD)/6_clock_tree.odb flow/clock_repair.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,global_route,$(BUILD)/6_clock_repair.odb flow/global_route.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,detail_route,$(BUILD)/7_global_route.odb flow/detail_route.tcl flow/malloc_trim.c $(SETTINGS)))
$(eval $(call stamp,eco,$(BUILD)/8_detail_route.odb flow/extract.tcl flow/eco.tcl flow/port_registers.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,finish,$(BUILD)/9_eco.odb flow/finish.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))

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

$(BUILD)/6_clock_tree.odb: $(BUILD)/stamps/clock_tree.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/6_clock_tree.log flow/clock_tree.tcl

$(BUILD)/6_clock_repair.odb: $(BUILD)/stamps/clock_repair.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/6_clock_repair.log flow/clock_repair.tcl

$(BUILD)/7_global_route.odb: $(BUILD)/stamps/global_route.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/7_global_route.log flow/global_route.tcl

# The router's memory: each batch of the router's workers (a quarter of the block's clips, made at once and kept
# until the batch ends) holds 31 to 45 GB while it runs, and the router frees it; but glibc kept the freed chunks in
# its arenas (on flow19's global routes, 25.5 of the 36.3 GB that malloc held early in the first iteration were
# free), and flow17's route peaked at 48.6 GB. The session therefore runs with flow/malloc_trim.c preloaded, a
# thread that calls malloc_trim(0) every 10 s; it moves no allocation, so the route is the same (flow19's first
# iteration ended with flow17's 47,577 violations). The largest batch still peaks near 45 GB, inside the router, so
# the stage checks the available memory before it starts. Its thread count is pinned for repeatable routes, nothing
# else may run beside it, and its peak is kept in the stage's time report.
ROUTE_THREADS ?= 10
# available memory that the route stage needs before it starts, swap not counted (scripts/memory_check.py): the
# larger peak of the two revisions' routes, 45.5 GiB in shrink19 (flow19 44.2 GiB)
ROUTE_MEMORY_GB ?= 45.5
ROUTE_MEMORY_CHECK = python3 scripts/memory_check.py --need $(ROUTE_MEMORY_GB) --stage "detailed route"
MALLOC_TRIM := $(abspath $(BUILD))/malloc_trim.so
ROUTE_ENV = env LD_PRELOAD=$(MALLOC_TRIM) MALLOC_TRIM_SECONDS=10
$(MALLOC_TRIM): flow/malloc_trim.c
	@mkdir -p $(dir $@)
	gcc -O2 -shared -fPIC -o $@ $< -lpthread

$(BUILD)/8_detail_route.odb: $(BUILD)/stamps/detail_route.hash | $(MALLOC_TRIM)
	$(ROUTE_MEMORY_CHECK)
	mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) FLOW_THREADS=$(ROUTE_THREADS) /usr/bin/time -v -o $(BUILD)/logs/8_detail_route.time \
	    $(ROUTE_ENV) openroad -threads $(ROUTE_THREADS) -no_init -exit -log $(BUILD)/logs/8_detail_route.log \
	    flow/detail_route.tcl
	grep -E "Elapsed|Maximum resident" $(BUILD)/logs/8_detail_route.time

$(BUILD)/9_eco.odb: $(BUILD)/stamps/eco.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/9_extract.log flow/extract.tcl
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/9_eco.log flow/eco.tcl

$(BUILD)/final.odb: $(BUILD)/stamps/finish.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl

# GDS from the final DEF and the kit's cell layouts; the SRAM abstracts have no layout, so they stay empty cells
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(abspath $(BUILD)) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' $(TIME) klayout -zz -rd design_name=anoa_svc -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1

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
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=5_repair $(STAGE_ENV) $(OPENROAD) flow/layout_image.tcl
	convert $(BUILD)/5_repair.png -resize 700x -colors 64 runs/placed.png

ROUTED_IMAGE ?= runs/routed.png
routed-image: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $(STAGE_ENV) $(OPENROAD) flow/layout_image.tcl
	convert $(BUILD)/final.png -resize 700x -colors 64 $(ROUTED_IMAGE)

# the bump feed for the drop analysis, from the straps of the floorplan
bump-sources: $(BUILD)/2_floorplan.odb
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/bump_sources.log scripts/bump_sources.tcl

# hand-off views from the final database and its SPEF. VIEWS_DB and VIEWS_SPEF point the sessions at another
# database, and an empty VIEWS_SPEF estimates from its global routes: 'make db-views
# VIEWS_DB=build/dev/7_global_route.odb VIEWS_SPEF= VIEWS_DIR=build/dev/views' tries them before routing.
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_SPEF ?= $(BUILD)/final.spef
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
DB_VIEWS := $(VIEWS_DIR)/anoa_svc.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/anoa_svc_$(corner).lib) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/anoa_svc_shift_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/anoa_svc_$(mode).sdc)
view_env = VIEW=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) $(STAGE_ENV)

.PHONY: views db-views

views: db-views $(VIEWS_DIR)/anoa_svc.v $(VIEWS_DIR)/anoa_svc.gds $(VIEWS_DIR)/anoa_svc.spef

db-views: $(DB_VIEWS)
	python3 scripts/check_views.py $(VIEWS_DIR)

$(eval $(call stamp,views,$(VIEWS_DB) $(VIEWS_SPEF) flow/views.tcl $(SETTINGS) $(CONSTRAINTS)))

# finish.tcl writes the SPEF and the netlists along with the final database. The netlists must not fall to the
# gate-netlist rule, which would write final.v again with the fill and tap cells.
$(BUILD)/final.spef $(BUILD)/final.v $(BUILD)/final_pg.v: $(BUILD)/final.odb ;

$(VIEWS_DIR)/anoa_svc.lef: $(BUILD)/stamps/views.hash
	@mkdir -p $(BUILD)/logs
	$(call view_env,lef) $(TIME) $(OPENROAD) -log $(BUILD)/logs/views_lef.log flow/views.tcl

$(VIEWS_DIR)/anoa_svc_%.lib: $(BUILD)/stamps/views.hash
	@mkdir -p $(BUILD)/logs
	$(call view_env,$*) $(TIME) $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl

$(VIEWS_DIR)/anoa_svc_%.sdc: $(BUILD)/stamps/views.hash
	@mkdir -p $(BUILD)/logs
	$(call view_env,$*) $(TIME) $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl

# copied whenever the content differs, since shrink-views marks the final database and SPEF as old
$(VIEWS_DIR)/anoa_svc.v: $(BUILD)/final.odb FORCE
	@mkdir -p $(VIEWS_DIR)
	cmp -s $(BUILD)/final.v $@ || cp $(BUILD)/final.v $@

$(VIEWS_DIR)/anoa_svc.gds: $(BUILD)/final.gds FORCE
	@mkdir -p $(VIEWS_DIR)
	cmp -s $< $@ || cp $< $@

# the extraction has one model for every corner, so one SPEF serves both
$(VIEWS_DIR)/anoa_svc.spef: $(BUILD)/final.spef FORCE
	@mkdir -p $(VIEWS_DIR)
	cmp -s $< $@ || cp $< $@
# second revision: the north strip taken off the routed base by ECO, each stage under $(SHRINK). From its routed
# and repaired database on, the folder takes the base's stage names, so that the base's extraction, Vt-swap ECO,
# finish and GDS sessions run on it unchanged (-o keeps that make from rebuilding the base flow there).
SHRINK := $(BUILD)/shrink
SHRINK_STAGES := $(SHRINK)/1_outline.odb $(SHRINK)/2_legalize.odb $(SHRINK)/3_repair.odb $(SHRINK)/8_detail_route.odb

.PHONY: shrink shrink-trial check-shrink check-shrink-bad shrink-bump-sources shrink-views shrink-image

shrink: $(SHRINK)/final.gds

$(eval $(call stamp,shrink_outline,$(BUILD)/9_eco.odb eco/outline.tcl $(SETTINGS)))
$(eval $(call stamp,shrink_legalize,$(SHRINK)/1_outline.odb eco/legalize.tcl $(SETTINGS)))
$(eval $(call stamp,shrink_repair,$(SHRINK)/2_legalize.odb eco/repair.tcl eco/resize.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)))
$(eval $(call stamp,shrink_route,$(SHRINK)/3_repair.odb eco/route.tcl eco/droute.tcl flow/malloc_trim.c $(SETTINGS)))

$(SHRINK)/1_outline.odb: $(BUILD)/stamps/shrink_outline.hash
	mkdir -p $(SHRINK)/logs
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(SHRINK)/logs/1_outline.log eco/outline.tcl

$(SHRINK)/2_legalize.odb: $(BUILD)/stamps/shrink_legalize.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(SHRINK)/logs/2_legalize.log eco/legalize.tcl

# the detailed route loads the whole block, so the base router's memory rule holds for it too
# Each attempt is a session of its own (eco/droute.tcl): exit code 3 lists the net of a pin that the router found
# without access point, and the next attempt routes that net anew; at most 8 attempts. Each attempt keeps its log
# and its time report.
define shrink_route_attempts
	mkdir -p $(SHRINK)/reports
	rm -f $(SHRINK)/reports/$(2)_retry.txt
	for attempt in 1 2 3 4 5 6 7 8; do \
	    FLOW_BUILD=$(BUILD) FLOW_THREADS=$(ROUTE_THREADS) /usr/bin/time -v -o $(SHRINK)/logs/$(1)_$$attempt.time \
	        $(ROUTE_ENV) openroad -threads $(ROUTE_THREADS) -no_init -exit -log $(SHRINK)/logs/$(1)_$$attempt.log eco/$(2).tcl; \
	    status=$$?; grep -E "Elapsed|Maximum resident" $(SHRINK)/logs/$(1)_$$attempt.time; \
	    if [ $$status -eq 0 ]; then exit 0; elif [ $$status -ne 3 ]; then exit $$status; fi; \
	done; echo "$(2): 8 attempts stopped at pins without access point"; exit 1
endef

$(SHRINK)/3_repair.odb: $(BUILD)/stamps/shrink_repair.hash
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(SHRINK)/logs/3_repair.log eco/repair.tcl

$(SHRINK)/8_detail_route.odb: $(BUILD)/stamps/shrink_route.hash | $(MALLOC_TRIM)
	$(ROUTE_MEMORY_CHECK)
	$(call shrink_route_attempts,8_route,route)

$(SHRINK)/final.odb $(SHRINK)/final.gds: $(SHRINK)/8_detail_route.odb
	$(MAKE) -f flow/Makefile BUILD=$(SHRINK) THREADS=$(THREADS) -o $(SHRINK)/8_detail_route.odb $(SHRINK)/final.gds

# the cut, legalization and repair of the second revision on the base's global routes, read before the base's
# detailed route so that one placement serves both revisions
TRIAL := $(BUILD)/trial
shrink-trial: $(BUILD)/7_global_route.odb
	mkdir -p $(TRIAL)/shrink/logs
	SHRINK_BASE=$< FLOW_BUILD=$(TRIAL) FLOW_THREADS=$(THREADS) $(TIME) $(OPENROAD) \
	    -log $(TRIAL)/shrink/logs/1_outline.log eco/outline.tcl
	FLOW_BUILD=$(TRIAL) FLOW_THREADS=$(THREADS) $(TIME) $(OPENROAD) -log $(TRIAL)/shrink/logs/2_legalize.log eco/legalize.tcl
	FLOW_BUILD=$(TRIAL) FLOW_THREADS=$(THREADS) $(TIME) $(OPENROAD) -log $(TRIAL)/shrink/logs/2_trial.log eco/trial.tcl

check-shrink: $(SHRINK)/final.odb
	CHECK_DB=$< $(STAGE_ENV) $(OPENROAD) -log $(SHRINK)/logs/check_shrink.log scripts/check_shrink.tcl

# the check must fail on a second revision whose first south pin stands one track off its place, and on its SLVT
# share with half the other cells swapped to SLVT
check-shrink-bad: $(SHRINK)/final.odb
	CHECK_DB=$< BAD_DB=$(SHRINK)/pin_moved.odb $(STAGE_ENV) $(OPENROAD) -log $(SHRINK)/logs/pin_moved.log \
	    tests/cases/shrink_pin_moved.tcl
	if CHECK_DB=$(SHRINK)/pin_moved.odb $(STAGE_ENV) $(OPENROAD) scripts/check_shrink.tcl \
	    > $(SHRINK)/logs/check_shrink_bad.log 2>&1; then \
	    echo "check_shrink passed a moved south pin"; exit 1; fi
	grep "FAIL  pins_in_place" $(SHRINK)/logs/check_shrink_bad.log
	grep "FAIL  slvt_share" $(SHRINK)/logs/check_shrink_bad.log
	grep "FAIL  clock_buffers: .* resized from" $(SHRINK)/logs/check_shrink_bad.log

# the bump feed of the smaller die keeps the SoC's bump grid over the base outline
shrink-bump-sources: $(SHRINK)/1_outline.odb
	BUMP_DB=$< BUMP_GRID_DB=$(BUILD)/2_floorplan.odb BUMP_OUT=signoff/anoa_svc_shrink.bumps.toml $(STAGE_ENV) \
	    $(OPENROAD) -log $(SHRINK)/logs/bump_sources.log scripts/bump_sources.tcl

shrink-image: $(SHRINK)/final.odb
	$(MAKE) -f flow/Makefile BUILD=$(SHRINK) -o $(SHRINK)/final.odb ROUTED_IMAGE=runs/routed_shrink.png routed-image

# the hand-off views of the second revision, by the same sessions as the base's, in its own folder;
# -o keeps that make from rebuilding the base flow there
shrink-views: $(SHRINK)/final.odb
	$(MAKE) -f flow/Makefile BUILD=$(SHRINK) -o $(SHRINK)/final.odb -o $(SHRINK)/final.spef \
	    VIEWS_DB=$(SHRINK)/final.odb VIEWS_SPEF=$(SHRINK)/final.spef VIEWS_DIR=$(SHRINK)/views views
