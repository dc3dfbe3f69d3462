# MEMORY-CONTROLLER PIN ECO
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= $(FLOW_BUILD)/snoop_filter_eco
ECO_BASE ?= final-snoop_filter
ECO_THREADS ?= 4
ECO_BUDGET_PS := 590
ECO_SDC = $(ECO_BUILD)/snoop_filter_eco.sdc
eco_results = $(ECO_BUILD)/results/asap7/snoop_filter/base
eco_paths_dir = $(ECO_BUILD)/paths

eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/snoop_filter/backend.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=base NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(call flow_dont_use,snoop_filter)" \
  PARTITION_VIEWS="$(FLOW_BUILD)/tag_bank/views/tag_bank $(FLOW_BUILD)/conflict_tracker/views/conflict_tracker" \
  ADDITIONAL_GDS="$(FLOW_BUILD)/tag_bank/final.gds $(FLOW_BUILD)/conflict_tracker/final.gds" \
  ECO_SDC=$(ECO_SDC)

# ECO CONSTRAINTS
# The base SDC with its request budget line alone changed, which sets the M2S and memory-controller request
# budgets together. The rule fails unless exactly that line differs.
$(ECO_SDC): $(PROJECT_DIR)/constraints/snoop_filter.sdc $(ECO_DIR)/check_sdc.sh
	@mkdir -p $(ECO_BUILD)
	sed 's/^set request_budget 470$$/set request_budget $(ECO_BUDGET_PS)/' $< > $@.new
	@$(ECO_DIR)/check_sdc.sh $< $@.new > /dev/null || { $(ECO_DIR)/check_sdc.sh $< $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# REQUEST PATH REPORTS
# One openroad session each: the base at its own budgets, the database with the south pins before repair, and
# the ECO's result.
eco_paths = rm -f $(eco_paths_dir)/$(1).txt && $(eco_orfs) run RUN_SCRIPT=$(ECO_DIR)/request_paths.tcl \
  RUN_LOG_NAME_STEM=request_paths_$(1) REQUEST_ODB=$(2) REQUEST_SDC=$(3) REQUEST_SPEF=$(eco_paths_dir)/$(1).spef \
  REQUEST_REPORT=$(eco_paths_dir)/$(1) > $(eco_paths_dir)/$(1).log 2>&1 && test -s $(eco_paths_dir)/$(1).txt

eco_check_pins = PROJECT_DIR=$(PROJECT_DIR) CHECK_ODB=$(1) openroad -no_init -no_splash -threads 1 -exit $(ECO_DIR)/check_pins.tcl

# STAGES
# ORFS run pipes through tee, so each result is removed first and must exist afterwards.
eco_inputs = $(FLOW_BUILD)/snoop_filter/final.odb $(ECO_SDC) $(sort $(wildcard $(ECO_DIR)/*.tcl)) \
  $(FLOW_DIR)/snoop_filter/global_route.tcl $(FLOW_DIR)/snoop_filter/backend.mk $(FLOW_DIR)/snoop_filter/config.mk
eco_settings = $(ECO_THREADS) $(call flow_dont_use,snoop_filter) $(FLOW_BUILD)
eco_stages = mkdir -p $(eco_paths_dir) \
  && rm -f $(eco_results)/eco_1_pins.odb $(eco_results)/5_route.odb $(eco_results)/6_final.odb $(eco_results)/6_final.gds \
  && $(eco_orfs) run RUN_SCRIPT=$(ECO_DIR)/route_pins.tcl RUN_LOG_NAME_STEM=eco_1_pins \
    ECO_BASE_ODB=$(FLOW_BUILD)/snoop_filter/final.odb > $(ECO_BUILD)/eco_1_pins.log 2>&1 \
  && test -s $(eco_results)/eco_1_pins.odb \
  && $(call eco_paths,pins_590,$(eco_results)/eco_1_pins.odb,$(ECO_SDC)) \
  && $(eco_orfs) run RUN_SCRIPT=$(ECO_DIR)/route_requests.tcl RUN_LOG_NAME_STEM=eco_2_requests \
    ECO_SPEF=$(eco_paths_dir)/pins_590.spef > $(ECO_BUILD)/eco_2_requests.log 2>&1 \
  && test -s $(eco_results)/5_route.odb \
  && $(call eco_paths,routed_590,$(eco_results)/5_route.odb,$(ECO_SDC)) \
  && mv $(eco_results)/5_route.odb $(eco_results)/5_route_requests.odb \
  && $(eco_orfs) run RUN_SCRIPT=$(ECO_DIR)/route_slew.tcl RUN_LOG_NAME_STEM=eco_3_slew \
    ECO_ROUTED_ODB=$(eco_results)/5_route_requests.odb ECO_SPEF=$(eco_paths_dir)/routed_590.spef \
    > $(ECO_BUILD)/eco_3_slew.log 2>&1 \
  && test -s $(eco_results)/5_route.odb \
  && $(eco_orfs) do-finish do-gds > $(ECO_BUILD)/eco_4_finish.log 2>&1 \
  && cp $(eco_results)/6_final.odb $(ECO_BUILD)/final.odb && cp $(eco_results)/6_final.gds $(ECO_BUILD)/final.gds \
  && $(call eco_paths,base_470,$(FLOW_BUILD)/snoop_filter/final.odb,$(PROJECT_DIR)/constraints/snoop_filter.sdc) \
  && $(call eco_paths,eco_590,$(ECO_BUILD)/final.odb,$(ECO_SDC))

.PHONY: eco-snoop_filter check-eco-pins check-eco-sdc
eco-snoop_filter: $(ECO_BASE) $(ECO_SDC)
	@{ $(call flow_hash,,$(eco_inputs),$(eco_settings)); } > $(ECO_BUILD)/eco.want
	@if cmp -s $(ECO_BUILD)/eco.want $(ECO_BUILD)/eco.stamp; then \
	  echo "snoop_filter_eco: inputs unchanged"; \
	else \
	  rm -f $(ECO_BUILD)/eco.stamp && $(eco_stages) && mv $(ECO_BUILD)/eco.want $(ECO_BUILD)/eco.stamp; \
	fi
	@grep -h FLW-099[02] $(ECO_BUILD)/eco_2_requests.log
	@paste $(eco_paths_dir)/base_470.txt $(eco_paths_dir)/pins_590.txt $(eco_paths_dir)/eco_590.txt \
	  | awk -F '\t' '{ split($$1, b, " +"); split($$2, p, " +"); split($$3, e, " +"); \
	    printf "%-18s %-5s %-4s %9s %9s %9s\n", b[1], b[2], b[3], b[4], p[4], e[4] }' \
	  | tee $(eco_paths_dir)/summary.txt
	$(call eco_check_pins,$(ECO_BUILD)/final.odb)
	@awk '$$1 != "all" { count++; if ($$4 == "none" || $$4 < 0) bad++ } \
	  END { if (count != 16 || bad) { print "FAIL eco timing: " bad + 0 " of " count + 0 " request figures missing or negative"; exit 1 } \
	  print "PASS eco timing: request paths met at the slow and fast corners" }' $(eco_paths_dir)/eco_590.txt

check-eco-sdc:
	$(ECO_DIR)/check_sdc.sh $(PROJECT_DIR)/constraints/snoop_filter.sdc $(ECO_SDC)

CHECK_ODB ?= $(ECO_BUILD)/final.odb
check-eco-pins:
	$(call eco_check_pins,$(CHECK_ODB))
