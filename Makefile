SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build/vrt
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL_FILES ?= $(sort $(shell find rtl -name '*.sv' 2>/dev/null))
SYNTH_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc

export BUILD
export TECH_DIR := $(BUILD)/tech
export FUNC_SDC

# the run named in generated files
RUN_NAME ?= the run of commit $(shell git describe --always --dirty 2>/dev/null)
export RUN_NAME

.PHONY: all tech synth floorplan place ci-flow check-placed check-floorplan check-floorplan-bad FORCE
all: place

# input hashes
# a stage reruns when the content of its inputs changes, not their dates
HASH_DIR := $(BUILD)/hash
define stage_hash
$(HASH_DIR)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ ; then rm $$@.new ; else mv $$@.new $$@ ; echo "$(1): inputs changed" ; fi
endef

# technology set-up
TECH_INPUTS := flow/technology.tcl $(FLOW_HOME)/platforms/asap7/config.mk
$(eval $(call stage_hash,tech,$(TECH_INPUTS),$(FLOW_HOME)))

$(TECH_DIR)/technology.tcl $(TECH_DIR)/dont_use.txt &: $(HASH_DIR)/tech.sha
	@mkdir -p $(BUILD)
	$(OPENROAD) flow/technology.tcl 2>&1 | tee $(BUILD)/0_technology.log

tech: $(TECH_DIR)/technology.tcl

# synthesis
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/vrt/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/vrt/base
SYNTH_INPUTS := flow/synth.mk $(RTL_FILES) $(SYNTH_SDC) $(TECH_DIR)/dont_use.txt
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(RTL_FILES),$(TECH_DIR)/dont_use.txt))

# ORFS makes the netlist and its sdc as two targets of one yosys recipe,
# which parallel jobs would run twice at once, so its make runs one job
$(BUILD)/synth.v: $(HASH_DIR)/synth.sha | $(TECH_DIR)/dont_use.txt
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL under rtl/" ; exit 1 ; }
	@test -f $(SYNTH_SDC) || { echo "synthesis: $(SYNTH_SDC) is missing" ; exit 1 ; }
	rm -rf $(ORFS_WORK)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/synth.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  DONT_USE_CELLS="$$(grep -v '^#' $(TECH_DIR)/dont_use.txt)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E 'cells|Chip area' $(ORFS_REPORTS)/synth_stat.txt | tail -2 | tee $(BUILD)/synth_cells.txt

synth: $(BUILD)/synth.v

# openroad stages
# each reads the database before it and writes its own
STAGE_COMMON := flow/load.tcl flow/settings.tcl $(TECH_DIR)/technology.tcl
define openroad_stage
$(eval $(call stage_hash,$(1),$(STAGE_COMMON) $(2) $(3),$(4),$(3) $(TECH_DIR)/technology.tcl))
$(BUILD)/$(1).odb: $(HASH_DIR)/$(1).sha | $(3)
	$$(OPENROAD) flow/$(5).tcl 2>&1 | tee $(BUILD)/$(1).log
endef

$(eval $(call openroad_stage,2_1_floorplan,flow/floorplan.tcl,$(BUILD)/synth.v,,floorplan))
$(eval $(call openroad_stage,2_2_pins,flow/pins.tcl flow/interface.tcl doc/interface.rst,$(BUILD)/2_1_floorplan.odb,,pins))
$(eval $(call openroad_stage,2_3_macros,flow/macros.tcl,$(BUILD)/2_2_pins.odb,,macros))
$(eval $(call openroad_stage,2_4_pdn,flow/pdn.tcl,$(BUILD)/2_3_macros.odb,,pdn))
$(eval $(call openroad_stage,3_1_scan,flow/scan.tcl $(wildcard flow/scan_swap.tcl),$(BUILD)/2_4_pdn.odb,$(wildcard flow/scan_swap.tcl),scan))
$(eval $(call openroad_stage,3_2_gplace,flow/gplace.tcl flow/clock_groups.tcl flow/clock_cells.tcl flow/layer_rc.tcl $(SYNTH_SDC) $(wildcard flow/scan_stitch.tcl),$(BUILD)/3_1_scan.odb,$(SYNTH_SDC) $(wildcard flow/scan_stitch.tcl),gplace))
$(eval $(call openroad_stage,3_place,flow/place.tcl flow/endpoints.tcl flow/layer_rc.tcl $(SYNTH_SDC) $(FUNC_SDC),$(BUILD)/3_2_gplace.odb,$(SYNTH_SDC),place))

export SYNTH_SDC

floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place_report.log $(BUILD)/3_place.png

# placement report and picture
$(BUILD)/3_place_report.log: $(BUILD)/3_place.odb flow/report.tcl $(wildcard $(FUNC_SDC))
	$(OPENROAD) flow/report.tcl 2>&1 | tee $@.new
	mv $@.new $@

$(BUILD)/3_place.def: $(BUILD)/3_place_report.log

$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png_file=$@ \
	  -rd lefs="$$(tclsh <<< 'source $(TECH_DIR)/technology.tcl ; puts $$tech_lefs') $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef"
	test -s $@

# database of the placed checks
# make ci holds the global placement to them, the whole flow the placement
PLACED_STAGE ?= 3_place
PLACED_DB := $(BUILD)/$(PLACED_STAGE).odb

# constraints, macros and supplies
# a name in the sdc that matches nothing is only a warning of the timer, so
# the target fails on any warning printed while the constraints are read
check-placed: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(OPENROAD) flow/checks.tcl 2>&1 | grep -v 'STA-1212' | tee $(BUILD)/checks.log
	@! awk '/^checks: reading/ { inside = 1 ; next } /^checks: constraints read/ { inside = 0 } inside && /WARNING|ERROR/' \
	  $(BUILD)/checks.log | grep . || { echo "check-placed: the constraints name objects that do not exist" ; exit 1 ; }
	@grep -q '^checks: passed' $(BUILD)/checks.log

# floorplan and scan targets
FLOORPLAN_CHECK := PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(BUILD)/2_4_pdn.odb

check-floorplan: $(PLACED_DB)
	$(FLOORPLAN_CHECK) INTERFACE=doc/interface.rst $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | grep -v 'STA-1212' | tee $(BUILD)/check_floorplan.log

# the bad case lists the north ports in another order and must fail on it
check-floorplan-bad: $(PLACED_DB)
	! $(FLOORPLAN_CHECK) INTERFACE=tests/cases/floorplan/interface.rst $(OPENROAD) flow/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_bad.log 2>&1
	grep 'FAIL pins: north pin order' $(BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case failed as it must"

# checks of the placed database, each its own job
ci-flow: check-placed check-floorplan check-floorplan-bad check-cells check-cells-bad

# trial synthesis at each accepted lane count, for the size target
LANE_COUNTS := 3 4 5 6
LANE_TRIALS := $(foreach lanes,$(LANE_COUNTS),build/lanes/$(lanes)/cells.txt)

build/lanes/%/cells.txt: flow/synth.mk $(RTL_FILES) $(SYNTH_SDC) $(TECH_DIR)/dont_use.txt
	rm -rf build/lanes/$*
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/synth.mk WORK_HOME=build/lanes/$* \
	  NUM_CORES=2 RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) VERILOG_TOP_PARAMS="LANES $*" \
	  DONT_USE_CELLS="$$(grep -v '^#' $(TECH_DIR)/dont_use.txt)" synth > build/lanes/$*.log 2>&1
	grep -E 'cells$$' build/lanes/$*/reports/asap7/vrt/base/synth_stat.txt | tail -1 > $@

lanes-trial: $(LANE_TRIALS)
	@for lanes in $(LANE_COUNTS) ; do echo "LANES $$lanes: $$(cat build/lanes/$$lanes/cells.txt)" ; done

include model/model.mk
include tests/xcheck/xcheck.mk

# scan shift through every chain of the placed netlist
$(BUILD)/3_%.v: $(BUILD)/3_%.odb
	echo 'read_db $< ; write_verilog $@' | $(OPENROAD) > $(BUILD)/3_$*_verilog.log 2>&1
	test -s $@

scan-shift: $(BUILD)/$(PLACED_STAGE).v
	python3 tests/scan_shift/scan_shift.py --netlist $< --chains $(BUILD)/scan_chains.json --work build/scan_shift

# the bad case shifts through a chain file with one flop left out and must fail
scan-shift-bad: $(BUILD)/$(PLACED_STAGE).v
	mkdir -p build/scan_shift_bad
	python3 tests/scan_shift/drop_flop.py $(BUILD)/scan_chains.json build/scan_shift_bad/dropped.json
	! python3 tests/scan_shift/scan_shift.py --netlist $< --chains build/scan_shift_bad/dropped.json \
	  --work build/scan_shift_bad > build/scan_shift_bad.log 2>&1
	@echo "scan-shift-bad: the chain file with one flop left out failed as it must"

# sign-off of the sources, and of the constraints on the placed database
SIGNOFF_THREADS := 4

signoff-function:
	signoff run signoff/vrt.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff-function

signoff-early: $(PLACED_DB)
	signoff run signoff/vrt.toml --early $(PLACED_DB) -j $(SIGNOFF_THREADS)

# the test command of the README
# it runs the flow to the global placement and holds that database to the
# checks; the placement stage and the rest of the flow run in make signoff
ci:
	$(MAKE) ci-targets PLACED_STAGE=3_2_gplace CHECK_STAGE=3_2_gplace

ci-targets: model-test xcheck signoff-function ci-flow signoff-early scan-shift scan-shift-bad

.PHONY: scan-shift scan-shift-bad signoff-function signoff-early ci ci-targets lanes-trial

include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/correlation.mk
include flow/mutants.mk

# scan shift through the chains of the final netlist
scan-shift-final: $(BUILD)/final.odb
	python3 tests/scan_shift/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.json \
	  --work build/scan_shift_final

# whole sign-off
# every stage to the GDS and the hand-off views, the command, then the
# project's own checks on the final database. The command exits 0 while every
# miss is on the pending list; each own check runs even when another fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: finish views
	status=0 ; signoff run signoff/vrt.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/vrt || status=1 ; \
	$(MAKE) -k xcheck scan-shift scan-shift-bad scan-shift-final check-floorplan check-floorplan-bad \
	  check-cells check-cells-bad correlation correlation-bad margins margins-bad views-check-bad \
	  clock-slew clock-slew-bad || status=1 ; \
	exit $$status

.PHONY: scan-shift-final signoff

# register clock pin slew at TT on the wires of the tree, global route and
# detailed route stages, against sign-off's limit
CLOCK_SLEW_STAGES := 4_cts 5_1_groute 5_2_droute
$(BUILD)/4_cts_estimate_slow.spef: $(BUILD)/4_cts.odb
$(BUILD)/5_1_groute_estimate_slow.spef: $(BUILD)/5_1_groute.odb
$(BUILD)/5_2_droute.spef: $(BUILD)/5_2_droute.odb
clock_slew_spef = $(if $(filter 5_2_droute,$(1)),$(BUILD)/$(1).spef,$(BUILD)/$(1)_estimate_slow.spef)

$(BUILD)/%_clock_slew.log: $(BUILD)/%.odb flow/clock_slew.tcl
	CLOCK_SLEW_DB=$< CLOCK_SLEW_SPEF=$(call clock_slew_spef,$*) $(OPENROAD) flow/clock_slew.tcl 2>&1 | tee $@.new
	mv $@.new $@

clock-slew: $(foreach stage,$(CLOCK_SLEW_STAGES),$(BUILD)/$(stage)_clock_slew.log)

# the bad case gives the check every wire at ten times its resistance and
# capacitance and must fail on it
clock-slew-bad: $(BUILD)/4_cts.odb flow/clock_slew.tcl
	awk '/^\*(CAP|RES)$$/ { scale = 1 ; print ; next } /^\*/ { scale = 0 } scale && NF >= 3 { $$NF = $$NF * 10 } { print }' \
	  $(call clock_slew_spef,4_cts) > $(BUILD)/clock_slew_bad.spef
	! CLOCK_SLEW_DB=$< CLOCK_SLEW_SPEF=$(BUILD)/clock_slew_bad.spef $(OPENROAD) flow/clock_slew.tcl \
	  > $(BUILD)/clock_slew_bad.log 2>&1
	grep 'clock slew: FAIL' $(BUILD)/clock_slew_bad.log
	@echo "clock-slew-bad: the heavier wires failed as they must"

.PHONY: clock-slew clock-slew-bad
