BACKEND_INPUTS := flow/corners.tcl flow/endpoints.tcl flow/layer_rc.tcl flow/wire_estimate.tcl $(SYNTH_SDC) $(FUNC_SDC)

$(eval $(call openroad_stage,4_cts,flow/cts.tcl flow/clock_cells.tcl flow/clock_slew.tcl flow/port_skew.tcl flow/port_registers.tcl $(BACKEND_INPUTS),$(BUILD)/3_place.odb,,cts))
$(eval $(call openroad_stage,5_1_groute,flow/groute.tcl flow/port_registers.tcl $(BACKEND_INPUTS),$(BUILD)/4_cts.odb,,groute))
$(eval $(call openroad_stage,5_2_droute,flow/droute.tcl flow/port_registers.tcl $(BACKEND_INPUTS),$(BUILD)/5_1_groute.odb,,droute))
# ECO rounds
# flow/eco.tcl runs one round a session: it takes its input as the result when
# that passes its check, repairs and routes it otherwise, and stops the stage
# when its last round still misses
$(eval $(call stage_hash,5_3_eco,$(STAGE_COMMON) flow/eco.tcl flow/leakage_recovery.tcl $(BACKEND_INPUTS) $(BUILD)/5_2_droute.odb,,$(BUILD)/5_2_droute.odb $(TECH_DIR)/technology.tcl))
$(BUILD)/5_3_eco.odb: $(HASH_DIR)/5_3_eco.sha | $(BUILD)/5_2_droute.odb
	rm -f $@ $(BUILD)/5_3_eco_round* $(BUILD)/5_3_eco.log
	for round in 1 2 3 4 5 ; do \
	  test -f $@ && break ; \
	  ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/5_3_eco.log ; \
	done
	test -f $@
# the finish stage starts from the ECO round; FINISH_FROM=5_2_droute finishes
# the detailed route as it stands
FINISH_FROM ?= 5_3_eco
export FINISH_FROM
$(eval $(call openroad_stage,final,flow/finish.tcl $(BACKEND_INPUTS),$(BUILD)/$(FINISH_FROM).odb,$(FINISH_FROM),finish))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# gds
# the cells stay instances of the kit's layouts; the macros have no layout and
# stay empty
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final.lyt \
	  --lef-files $$(tclsh <<< 'source $(TECH_DIR)/technology.tcl ; puts $$tech_lefs') $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=vrt \
	  -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/final.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final_gds.log
	test -s $@

.PHONY: cts groute droute route eco finish gds
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_groute.odb
droute: $(BUILD)/5_2_droute.odb
route: droute
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds
