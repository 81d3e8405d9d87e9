.DEFAULT_GOAL := ci

include flow/Makefile

SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci check-model check-schedule check-signoff bench-3-bands scan-flush x-check

# the test command of every landing
ci: check-model check-schedule check-signoff bench-3-bands ci-place ci-early

check-model:
	python3 model/check_model.py

# the generator must pass the built schedule and reject the one the design review rejected
check-schedule:
	mkdir -p build
	python3 scripts/slot_table.py --rows 16 17 18 21 33 64
	if python3 scripts/slot_table.py --rejected --rows 40 > build/rejected_schedule.log; then \
	    echo "the rejected schedule passed the slot-table check"; exit 1; fi
	grep -q "needs .* accesses in period" build/rejected_schedule.log

check-signoff:
	signoff run signoff/anoa_svc.toml --only $(SIGNOFF_CHECKS) --out build/signoff/ci

# the sign-off bench's twelve runs with NUM_BANDS = 3, against the three-band reference of every case
bench-3-bands:
	python3 scripts/bench_bands.py --bands 3 --threads $(THREADS) --out build/bench_3_bands

.PHONY: signoff shrink-signoff shift-gated-clocks shift-gated-clocks-bad own-checks clock-figures clock-figures-bad pin-tables

# the full sign-off from a clean build: the flow to GDS, the hand-off views (three sessions of 4 threads side by
# side), the command in full, then the project's own checks; every part runs, and the target fails if any of them
# failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff:
	$(MAKE) finish BUILD=$(BUILD) THREADS=$(THREADS)
	status=0; \
	$(MAKE) -j3 views BUILD=$(BUILD) THREADS=4 || status=1; \
	signoff run signoff/anoa_svc.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks BUILD=$(BUILD) || status=1; \
	exit $$status

own-checks:
	status=0; \
	CHECK_DB=$(BUILD)/final.odb $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/check_final.log scripts/check_floorplan.tcl \
	    || status=1; \
	$(MAKE) scan-flush NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) x-check NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) clock-figures BUILD=$(BUILD) || status=1; \
	$(MAKE) shift-gated-clocks BUILD=$(BUILD) || status=1; \
	exit $$status

# the second revision's sign-off: its ECO stages from the base's routed ECO database, the command in full on its
# configuration, then its own checks (outline, pins, cells moved, utilization) and the gate-level checks
shrink-signoff:
	$(MAKE) shrink BUILD=$(BUILD) THREADS=$(THREADS)
	status=0; \
	$(MAKE) -j3 shrink-views BUILD=$(BUILD) THREADS=4 || status=1; \
	signoff run signoff/anoa_svc_shrink.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-shrink BUILD=$(BUILD) || status=1; \
	$(MAKE) scan-flush NETLIST=$(SHRINK)/final.v || status=1; \
	$(MAKE) x-check NETLIST=$(SHRINK)/final.v || status=1; \
	$(MAKE) clock-figures BUILD=$(SHRINK) CLOCK_SUBTREES=$(SHRINK)/reports/moved_clock_buffers.txt || status=1; \
	$(MAKE) clock-figures BUILD=$(BUILD) CLOCK_SUBTREES=$(SHRINK)/reports/moved_clock_buffers.txt || status=1; \
	$(MAKE) shift-gated-clocks BUILD=$(SHRINK) || status=1; \
	exit $$status

# pin tables of the integration notes, from the committed abstracts
pin-tables:
	python3 scripts/pin_table.py views/base/anoa_svc.lef doc/generated/pins_base.csv
	python3 scripts/pin_table.py views/shrink/anoa_svc.lef doc/generated/pins_shrink.csv

# shift mode: every register clock pin clocked and every SI and SE pin and scan port timed under the shift constraints
# (SHIFT_SDC), with setup and hold at SS, TT and FF; fails on any pin left unclocked or untimed
SHIFT_SDC ?= constraints/anoa_svc_shift.sdc
shift-gated-clocks:
	mkdir -p $(BUILD)/logs
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef SHIFT_SDC=$(SHIFT_SDC) $(STAGE_ENV) $(OPENROAD) \
	    -log $(BUILD)/logs/shift_gated_clocks.log scripts/shift_gated_clocks.tcl

# bad inputs: release 1.0's shift constraints, which hold scan_en at 1 and so stop the clock at every clock gate, and
# release 1.1's, which hold every scan register's SE pin at 1
shift-gated-clocks-bad:
	mkdir -p $(BUILD)/logs
	if CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef SHIFT_SDC=tests/cases/shift_release_1_0.sdc \
	    $(STAGE_ENV) $(OPENROAD) scripts/shift_gated_clocks.tcl > $(BUILD)/logs/shift_gated_clocks_bad.log 2>&1; then \
	    echo "shift_gated_clocks passed release 1.0's shift constraints"; exit 1; fi
	grep "shift: FAIL .* untimed SI pins" $(BUILD)/logs/shift_gated_clocks_bad.log
	grep "shift: FAIL .* unclocked clock pins" $(BUILD)/logs/shift_gated_clocks_bad.log
	if CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef SHIFT_SDC=tests/cases/shift_release_1_1.sdc \
	    $(STAGE_ENV) $(OPENROAD) scripts/shift_gated_clocks.tcl > $(BUILD)/logs/shift_gated_clocks_bad_1_1.log 2>&1; then \
	    echo "shift_gated_clocks passed release 1.1's shift constraints"; exit 1; fi
	grep "shift: FAIL .* untimed SE pins" $(BUILD)/logs/shift_gated_clocks_bad_1_1.log

# insertion delay and skew of both clocks at the registers, SRAMs and clock gates, from the final database, and
# below each clock buffer listed in the file CLOCK_SUBTREES
CLOCK_SUBTREES ?=
clock-figures:
	mkdir -p $(BUILD)/logs
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CLOCK_SUBTREES=$(CLOCK_SUBTREES) $(STAGE_ENV) $(OPENROAD) \
	    -log $(BUILD)/logs/clock_insertion.log scripts/clock_insertion.tcl

# bad input: the final database with one SRAM's clk pin cut, which must stop the figures
clock-figures-bad:
	mkdir -p $(BUILD)/logs
	CHECK_DB=$(BUILD)/final.odb BAD_DB=$(BUILD)/clock_tap_cut.odb $(OPENROAD) -log $(BUILD)/logs/clock_tap_cut.log \
	    tests/cases/clock_tap_cut.tcl
	if CHECK_DB=$(BUILD)/clock_tap_cut.odb CHECK_SPEF=$(BUILD)/final.spef $(STAGE_ENV) $(OPENROAD) scripts/clock_insertion.tcl \
	    > $(BUILD)/logs/clock_insertion_bad.log 2>&1; then \
	    echo "clock_insertion passed an SRAM with its clock pin cut"; exit 1; fi
	grep "clock_insertion: no propagated clock arrival at .*/clk" $(BUILD)/logs/clock_insertion_bad.log

# gate-level checks on a netlist, by default the one written from the placement-repair database; any other
# netlist of anoa_svc with ASAP7 cells (a routed build/flow/<stage>.v, build/flow/1_synth.v) is given by NETLIST.
# Neither is in ci: CI stops at global placement, and each takes minutes at full size.
NETLIST ?= $(BUILD)/5_repair.v
SCAN_SIM ?= verilator

# every scan chain shifts a pattern from scan_in to scan_out in exactly its traced length
scan-flush: $(NETLIST)
	python3 scripts/scan_flush.py $(NETLIST) --sim $(SCAN_SIM) --threads $(THREADS)

# no control output unknown after reset, four-state under Icarus; X_SEEDS random starts under Verilator judge
# each unknown output as a register without reset or as pessimism of the gate models
X_SEEDS ?= 0
x-check: $(NETLIST)
	python3 scripts/x_check.py $(NETLIST) --seeds $(X_SEEDS) --threads $(THREADS)
