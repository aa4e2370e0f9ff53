CORRELATION := $(BUILD)/correlation
ROUTED_DB ?= $(BUILD)/final.odb
LAYER_RC ?= flow/layer_rc.tcl
CORRELATION_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# extraction of the routed database
# the database is no prerequisite, so that these targets never run the flow;
# the extraction reruns when its content changes
$(CORRELATION)/routed.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(ROUTED_DB) || { echo "correlation: $(ROUTED_DB) does not exist" ; exit 1 ; }
	@{ sha256sum $(ROUTED_DB) flow/rc_fit.tcl flow/rc_fit.py flow/wire_estimate.tcl flow/load.tcl $(FUNC_SDC) ; echo '$(ROUTED_DB)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; fi

$(CORRELATION)/routed_nets.txt: $(CORRELATION)/routed.sha
	ROUTED_DB=$(ROUTED_DB) CORRELATION_DIR=$(CORRELATION) $(CORRELATION_OPENROAD) flow/rc_fit.tcl 2>&1 \
	  | grep -v 'STA-1212' | tee $(CORRELATION)/rc_fit.log

# layer values
# RC_FIT_MORE names folders of earlier extractions to fit together with this
# one, RC_FIT_MORE_DATABASES their databases and RC_FIT_MORE_RUNS their run
# names, each quoted
RC_FIT_MORE ?=
RC_FIT_MORE_DATABASES ?=
RC_FIT_MORE_RUNS ?=
rc-fit: $(CORRELATION)/routed_nets.txt
	python3 flow/rc_fit.py --nets $< $(addsuffix /routed_nets.txt,$(RC_FIT_MORE)) \
	  --delays $(CORRELATION)/routed_delays.txt $(addsuffix /routed_delays.txt,$(RC_FIT_MORE)) \
	  --stages $(CORRELATION)/routed_stages.txt $(addsuffix /routed_stages.txt,$(RC_FIT_MORE)) \
	  --database $(ROUTED_DB) $(RC_FIT_MORE_DATABASES) --run "$(RUN_NAME)" $(RC_FIT_MORE_RUNS) \
	  --setrc $(PLATFORM_DIR)/setRC.tcl \
	  --route-layers $$(tclsh <<< 'source $(TECH_DIR)/technology.tcl ; puts [lrange $$tech_signal_layers 1 end]') \
	  --output flow/layer_rc.tcl | tee $(CORRELATION)/rc_fit.txt

# estimate against extraction
# the bad case raises the M3 capacitance by 20% and must fail
define correlation_tables
$(1)/estimate_nets.txt: $(CORRELATION)/routed_nets.txt $(2) flow/correlation.tcl flow/wire_estimate.tcl flow/endpoints.tcl flow/corners.tcl $(FUNC_SDC)
	@mkdir -p $(1)
	ROUTED_DB=$(ROUTED_DB) ROUTED_SPEF=$(CORRELATION)/routed.spef LAYER_RC=$(2) CORRELATION_DIR=$(1) \
	  $(CORRELATION_OPENROAD) flow/correlation.tcl 2>&1 | grep -v 'STA-1212' | tee $(1)/correlation.log
endef

$(eval $(call correlation_tables,$(CORRELATION)/estimate,$(LAYER_RC)))
$(eval $(call correlation_tables,$(CORRELATION)/bad,$(CORRELATION)/bad_layer_rc.tcl))

$(CORRELATION)/bad_layer_rc.tcl: $(LAYER_RC)
	awk '$$1 == "set_layer_rc" && $$3 == "M3" { for (i = 1 ; i < NF ; i++) if ($$i == "-capacitance") $$(i + 1) *= 1.2 } { print }' $< > $@
	grep -q 'M3 .*-capacitance' $@

correlation_check = python3 flow/correlation.py --routed $(CORRELATION)/routed_nets.txt \
  --estimate $(1)/estimate_nets.txt --layers $(1)/estimate_layers.txt \
  --estimated-endpoints $(1)/estimated_endpoints.txt --extracted-endpoints $(1)/extracted_endpoints.txt \
  --route-layers $$(tclsh <<< 'source $(TECH_DIR)/technology.tcl ; puts [lrange $$tech_signal_layers 1 end]') \
  --report $(1)/correlation.txt

correlation: $(CORRELATION)/estimate/estimate_nets.txt
	$(call correlation_check,$(CORRELATION)/estimate)

correlation-bad: $(CORRELATION)/bad/estimate_nets.txt
	! $(call correlation_check,$(CORRELATION)/bad) > $(CORRELATION)/bad/correlation.out 2>&1
	grep 'M3 .* FAIL' $(CORRELATION)/bad/correlation.txt
	@echo "correlation-bad: the layer values with M3 raised by 20% failed as they must"

# stage margins
# each stage writes its endpoint slacks at its end, and the clock tree and
# global route also before their repair. The first bad case takes 100 ps more
# off every routed endpoint; the second takes 200 ps off the worst endpoint of
# the tree before its repair alone, which only a check on every endpoint sees.
MARGIN_SLACKS ?= $(foreach stage,3_place 4_cts 5_1_groute,$(BUILD)/$(stage)_endpoints.txt)
MARGIN_NEXT_SLACKS ?= $(foreach stage,4_cts_before_repair 5_1_groute_before_repair 5_2_droute,$(BUILD)/$(stage)_endpoints.txt)

margins:
	@mkdir -p $(CORRELATION)
	python3 flow/margins.py --plan doc/plan.rst --slacks $(MARGIN_SLACKS) --next-slacks $(MARGIN_NEXT_SLACKS) \
	  --report $(CORRELATION)/margins.txt

margins-bad:
	@mkdir -p $(CORRELATION)/bad
	awk '/^#/ { print ; next } { print $$1, $$2 - 100 }' $(lastword $(MARGIN_NEXT_SLACKS)) > $(CORRELATION)/bad/routed_endpoints.txt
	! python3 flow/margins.py --plan doc/plan.rst --slacks $(MARGIN_SLACKS) \
	  --next-slacks $(wordlist 1,2,$(MARGIN_NEXT_SLACKS)) $(CORRELATION)/bad/routed_endpoints.txt \
	  --report $(CORRELATION)/bad/margins.txt
	grep '^global route .* FAIL' $(CORRELATION)/bad/margins.txt
	@echo "margins-bad: routed slacks 100 ps lower failed as they must"
	awk 'FNR == NR { if ($$1 !~ /^#/ && (worst == "" || $$2 < worst)) { worst = $$2 ; pin = $$1 } ; next } \
	  /^#/ { print ; next } { print $$1, ($$1 == pin ? $$2 - 200 : $$2) }' \
	  $(firstword $(MARGIN_NEXT_SLACKS)) $(firstword $(MARGIN_NEXT_SLACKS)) > $(CORRELATION)/bad/tree_endpoints.txt
	! python3 flow/margins.py --plan doc/plan.rst --slacks $(MARGIN_SLACKS) \
	  --next-slacks $(CORRELATION)/bad/tree_endpoints.txt $(wordlist 2,3,$(MARGIN_NEXT_SLACKS)) \
	  --report $(CORRELATION)/bad/margins_one.txt
	grep '^placement .* FAIL' $(CORRELATION)/bad/margins_one.txt
	@echo "margins-bad: one tree endpoint 200 ps lower failed as it must"

.PHONY: rc-fit correlation correlation-bad margins margins-bad
