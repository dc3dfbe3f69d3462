FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(PROJECT_DIR)/build
FLOW_LEVELS := tag_bank conflict_tracker
FLOW_THREADS := 4
# The tracker and the top route with eight threads beside a bank's four. Counts are fixed so runs repeat.
FLOW_THREADS_conflict_tracker := 8
FLOW_THREADS_snoop_filter := 8
flow_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))

# Large flops have no scan twin, and the platform's list is replaced whole on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The top and the tracker free the HB delay cells, which the platform's *xp* bars, for hold repair on their
# scan links: at the top 4,265 of them did the work of 6,808 BUFx2 after the tree, which crowded the top logic.
FLOW_DONT_USE_HOLD := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_DONT_USE_snoop_filter := $(FLOW_DONT_USE_HOLD)
FLOW_DONT_USE_conflict_tracker := $(FLOW_DONT_USE_HOLD)
flow_dont_use = $(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))

# RTL FILES
# The package comes first, then the level's list from designs/LEVEL.json, else every module and package in rtl/.
# RTL_LEVEL on the command line replaces the list.
flow_rtl = $(if $(RTL_$(1)),$(RTL_$(1)),$(strip $(PROJECT_DIR)/rtl/snoop_filter_pkg.sv $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/snoop_filter_pkg.sv,\
  $(if $(wildcard $(PROJECT_DIR)/designs/$(1).json),\
    $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json),\
    $(patsubst $(PROJECT_DIR)/%,%,$(sort $(shell grep -l -E "^(module|package)" $(PROJECT_DIR)/rtl/*.sv))))))))

# Stages after placement read backend.mk, which includes config.mk, so their settings do not redo placement.
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/$(or $(2),config).mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base NUM_CORES=$(call flow_threads,$(1)) \
  VERILOG_FILES="$(call flow_rtl,$(1))" DONT_USE_CELLS="$(call flow_dont_use,$(1))"

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# STAGE STAMPS
# A stage reruns when the hash of its inputs, its settings and the stamp of the stage before it changes.
flow_hash = cat $(2) | sha256sum | cut -c1-64; echo '$(3)' | sha256sum | cut -c1-64

define flow_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@{ $(call flow_hash,$(1),$(3),$(5)); } > $(FLOW_BUILD)/$(1)/$(2).want
	@if cmp -s $(FLOW_BUILD)/$(1)/$(2).want $(FLOW_BUILD)/$(1)/$(2).stamp; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1)/$(2).stamp && $(4) && mv $(FLOW_BUILD)/$(1)/$(2).want $(FLOW_BUILD)/$(1)/$(2).stamp; \
	fi
endef

flow_settings = $(call flow_threads,$(1)) $(call flow_dont_use,$(1)) $(call flow_rtl,$(1))
flow_synth_inputs = $(call flow_rtl,$(1)) $(PROJECT_DIR)/constraints/$(1).sdc $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/$(1)/config.mk \
  $(flow_synth_needs_$(1))
# The level's scripts count from the floorplan on, except those that only the tree and routing read.
flow_floorplan_inputs = $(FLOW_BUILD)/$(1)/synth.stamp $(FLOW_DIR)/$(1)/config.mk \
  $(filter-out $(flow_cts_needs_$(1)) $(flow_route_needs_$(1)) $(FLOW_DIR)/$(1)/eco_whatif.tcl,$(wildcard $(FLOW_DIR)/$(1)/*.tcl)) \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl $(flow_floorplan_needs_$(1))
flow_place_inputs = $(FLOW_BUILD)/$(1)/floorplan.stamp $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/connect_supplies.tcl $(FLOW_DIR)/place_repair.tcl \
  $(FLOW_DIR)/scan_stitch.tcl \
  $(flow_place_needs_$(1))
flow_cts_inputs = $(FLOW_BUILD)/$(1)/place.stamp $(FLOW_DIR)/$(1)/backend.mk $(FLOW_DIR)/cts_wires.tcl $(FLOW_DIR)/post_cts.tcl \
  $(PROJECT_DIR)/constraints/$(1).sdc $(flow_cts_needs_$(1))
flow_route_inputs = $(FLOW_BUILD)/$(1)/cts.stamp $(FLOW_DIR)/$(1)/backend.mk $(flow_route_needs_$(1))
flow_repair_inputs = $(FLOW_BUILD)/$(1)/route.stamp $(FLOW_DIR)/$(1)/backend.mk $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_swap.tcl \
  $(flow_repair_needs_$(1))
flow_final_inputs = $(FLOW_BUILD)/$(1)/repair.stamp $(FLOW_DIR)/$(1)/backend.mk

# ECO ON THE ROUTED DATABASE
flow_eco_spef = $(if $(filter %/route_clock_eco.tcl,$(flow_repair_needs_$(1))),5_2_route_clock_eco.spef,5_2_route_repair.spef)
flow_clock_eco = && $(call flow_orfs,$(1),backend) run RUN_SCRIPT=$(FLOW_DIR)/route_clock_eco.tcl \
  RUN_LOG_NAME_STEM=5_2_route_clock_eco_$(2) ROUTE_SPEF=$(3)

# LEVEL TARGETS
define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) repair-$(1) final-$(1)

synth-$(1):
	$$(call flow_stage,$(1),synth,$$(call flow_synth_inputs,$(1)),\
	  $$(call flow_orfs,$(1)) $$(or $$(flow_synth_steps_$(1)),clean_synth synth) && cp $$(call flow_results,$(1))/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v,\
	  $$(call flow_settings,$(1)))

floorplan-$(1): synth-$(1)
	$$(call flow_stage,$(1),floorplan,$$(call flow_floorplan_inputs,$(1)),\
	  $$(call flow_orfs,$(1)) $$(or $$(flow_floorplan_steps_$(1)),do-floorplan) && cp $$(call flow_results,$(1))/2_floorplan.odb $(FLOW_BUILD)/$(1)/floorplan.odb,\
	  $$(call flow_settings,$(1)))

place-$(1): floorplan-$(1)
	$$(call flow_stage,$(1),place,$$(call flow_place_inputs,$(1)),\
	  $$(call flow_orfs,$(1)) do-place && cp $$(call flow_results,$(1))/3_place.odb $(FLOW_BUILD)/$(1)/placed.odb,\
	  $$(call flow_settings,$(1)))
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  PLACE_REPORTS=$(FLOW_BUILD)/$(1)/place > $(FLOW_BUILD)/$(1)/place_report.log 2>&1
	@mkdir -p $(PROJECT_DIR)/runs/images
	cp $(FLOW_BUILD)/$(1)/place/layout.png $(PROJECT_DIR)/runs/images/$(1)_place.png
	@cat $(FLOW_BUILD)/$(1)/place/summary.txt

cts-$(1): place-$(1)
	$$(call flow_stage,$(1),cts,$$(call flow_cts_inputs,$(1)),\
	  $$(call flow_orfs,$(1),backend) do-cts && cp $$(call flow_results,$(1))/4_cts.odb $(FLOW_BUILD)/$(1)/cts.odb,\
	  $$(call flow_settings,$(1)))

route-$(1): cts-$(1)
	$$(call flow_stage,$(1),route,$$(call flow_route_inputs,$(1)),\
	  $$(call flow_orfs,$(1),backend) do-5_1_grt do-5_2_route && cp $$(call flow_results,$(1))/5_2_route.odb $$(call flow_results,$(1))/5_2_route_drt.odb,\
	  $$(call flow_settings,$(1)))

# The repair reads the router's database (5_2_route_drt.odb) and writes 5_2_route.odb for the fill step.
# A level that lists route_clock_eco.tcl in flow_repair_needs_LEVEL gets two rounds of clock ECO, and one that
# lists route_hold.tcl gets hold buffers, on its routed database. One that lists route_reroute.tcl then has the
# nets around any routing violation of the hold repair routed again.
repair-$(1): route-$(1)
	$$(call flow_stage,$(1),repair,$$(call flow_repair_inputs,$(1)),\
	  $$(call flow_orfs,$(1),backend) run RUN_SCRIPT=$(FLOW_DIR)/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair \
	  && $$(call flow_orfs,$(1),backend) run RUN_SCRIPT=$(FLOW_DIR)/route_swap.tcl RUN_LOG_NAME_STEM=5_2_route_swap \
	  $$(if $$(filter %/route_clock_eco.tcl,$$(flow_repair_needs_$(1))),$$(call flow_clock_eco,$(1),1,5_2_route_repair.spef) \
	    $$(call flow_clock_eco,$(1),2,5_2_route_clock_eco.spef)) \
	  $$(if $$(filter %/route_hold.tcl,$$(flow_repair_needs_$(1))),&& $$(call flow_orfs,$(1),backend) run RUN_SCRIPT=$(FLOW_DIR)/route_hold.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_hold ROUTE_SPEF=$$(call flow_eco_spef,$(1))) \
	  $$(if $$(filter %/route_reroute.tcl,$$(flow_repair_needs_$(1))),&& $$(call flow_orfs,$(1),backend) run \
	    RUN_SCRIPT=$(FLOW_DIR)/route_reroute.tcl RUN_LOG_NAME_STEM=5_2_route_reroute) \
	  && $$(call flow_orfs,$(1),backend) do-5_3_fillcell do-5_route do-5_route.sdc \
	  && cp $$(call flow_results,$(1))/5_route.odb $(FLOW_BUILD)/$(1)/routed.odb,\
	  $$(call flow_settings,$(1)))

final-$(1): repair-$(1)
	$$(call flow_stage,$(1),final,$$(call flow_final_inputs,$(1)),\
	  $$(call flow_orfs,$(1),backend) do-finish do-gds && cp $$(call flow_results,$(1))/6_final.odb $(FLOW_BUILD)/$(1)/final.odb \
	  && cp $$(call flow_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds,\
	  $$(call flow_settings,$(1)))
	$$(call flow_orfs,$(1),backend) run RUN_SCRIPT=$(FLOW_DIR)/place_report.tcl RUN_LOG_NAME_STEM=final_report \
	  REPORT_STAGE=6_final PLACE_REPORTS=$(FLOW_BUILD)/$(1)/final > $(FLOW_BUILD)/$(1)/final_report.log 2>&1
	cp $(FLOW_BUILD)/$(1)/final/layout.png $(PROJECT_DIR)/runs/images/$(1)_final.png
	$$(if $$(filter $$(FLOW_TOP),$(1)),cp $(FLOW_BUILD)/$(1)/final/layout.png $(PROJECT_DIR)/runs/images/$(1)_top.png)
	@cat $(FLOW_BUILD)/$(1)/final/summary.txt
endef

# The tracker's gated trees leave slow clock edges at some registers after routing (conflict_tracker_route_4),
# so its routed database gets the clock ECO's leaf splits (CLOCK_ECO_RULES in its backend.mk), and hold
# buffers after them.
flow_repair_needs_conflict_tracker = $(FLOW_DIR)/route_clock_eco.tcl $(FLOW_DIR)/route_hold.tcl $(FLOW_DIR)/route_eco.tcl \
  $(FLOW_DIR)/clock_groups.tcl

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# PARTITION VIEWS
# LEF and Liberty of a routed partition for the top, one openroad session a corner, the three side by side.
# ORFS run pipes through tee, so each view is removed first and must exist afterwards.
flow_views = $(FLOW_BUILD)/$(1)/views

flow_view = rm -f $(call flow_views,$(1))/$(1)_$(2).lib \
  && $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/snoop_filter/views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  VIEW_CORNER=$(2) VIEW_ODB=$(FLOW_BUILD)/$(1)/final.odb VIEW_SPEF=$(call flow_results,$(1))/6_final.spef \
  VIEW_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
  VIEW_DIR=$(call flow_views,$(1)) > $(FLOW_BUILD)/$(1)/views_$(2).log 2>&1 \
  && test -s $(call flow_views,$(1))/$(1)_$(2).lib

define flow_abstracts
.PHONY: abstracts-$(1)
abstracts-$(1): final-$(1)
	$$(call flow_stage,$(1),abstracts,$(FLOW_BUILD)/$(1)/final.stamp $(PROJECT_DIR)/constraints/$(1).sdc $(FLOW_DIR)/snoop_filter/views.tcl,\
	  rm -f $$(call flow_views,$(1))/$(1).lef && status=0 \
	  && { ( $$(call flow_view,$(1),slow) ) & slow=$$$$!; ( $$(call flow_view,$(1),fast) ) & fast=$$$$!; \
	  ( $$(call flow_view,$(1),typical) ) & typical=$$$$!; wait $$$$slow || status=1; wait $$$$fast || status=1; \
	  wait $$$$typical || status=1; test $$$$status = 0; } && test -s $$(call flow_views,$(1))/$(1).lef,\
	  $$(call flow_settings,$(1)))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_abstracts,$(level))))


# TOP LEVEL
# Synthesis reads the partitions' RTL for their ports only and writes the netlist without the views, so it runs
# before the partitions are placed. The views enter at the floorplan, where the netlist meets their LEF.
FLOW_TOP := snoop_filter
RTL_$(FLOW_TOP) ?= $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(PROJECT_DIR))
flow_synth_steps_$(FLOW_TOP) = FLOW_STAGE=synth clean_synth do-yosys-canonicalize do-yosys
flow_synth_needs_$(FLOW_TOP) = $(FLOW_DIR)/$(FLOW_TOP)/blackboxes.tcl
flow_floorplan_steps_$(FLOW_TOP) = do-1_synth do-floorplan
flow_floorplan_needs_$(FLOW_TOP) = $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/abstracts.stamp)
flow_cts_needs_$(FLOW_TOP) = $(FLOW_DIR)/$(FLOW_TOP)/post_cts.tcl $(FLOW_DIR)/$(FLOW_TOP)/partition_clocks.tcl $(FLOW_DIR)/clock_leaves.tcl \
  $(FLOW_DIR)/clock_groups.tcl
flow_route_needs_$(FLOW_TOP) = $(FLOW_DIR)/$(FLOW_TOP)/global_route.tcl
# Routing costs the top's hold about 35 ps at the bank results after the repair at global routing (run
# snoop_filter_route_5), so its routed database gets hold buffers. Their routing in the crowded west channel
# left 471 violations in snoop_filter_route_16, so the nets around them are routed again.
flow_repair_needs_$(FLOW_TOP) = $(FLOW_DIR)/route_hold.tcl $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/route_reroute.tcl
flow_place_needs_$(FLOW_TOP) = $(FLOW_DIR)/$(FLOW_TOP)/regions.tcl $(FLOW_DIR)/$(FLOW_TOP)/release_fences.tcl $(FLOW_DIR)/$(FLOW_TOP)/scan_enable_hold.tcl \
  $(FLOW_DIR)/$(FLOW_TOP)/detail_place.tcl \
  $(foreach level,$(FLOW_LEVELS),$(call flow_results,$(level))/scan_chains.txt)

$(eval $(call flow_level,$(FLOW_TOP)))
floorplan-$(FLOW_TOP): $(addprefix abstracts-,$(FLOW_LEVELS))

# ECO WHAT-IF
# The ECO's south memory-controller pins and 590 ps request budgets, repaired on the top's cells after the tree.
# It fails when a request port's path misses setup or hold after that repair.
WHATIF_BUDGET_PS ?= 590
.PHONY: whatif-$(FLOW_TOP)
whatif-$(FLOW_TOP): cts-$(FLOW_TOP)
	rm -rf $(FLOW_BUILD)/$(FLOW_TOP)/whatif
	$(call flow_orfs,$(FLOW_TOP),backend) run RUN_SCRIPT=$(FLOW_DIR)/$(FLOW_TOP)/eco_whatif.tcl RUN_LOG_NAME_STEM=eco_whatif \
	  WHATIF_ODB=$(FLOW_BUILD)/$(FLOW_TOP)/cts.odb WHATIF_REPORTS=$(FLOW_BUILD)/$(FLOW_TOP)/whatif \
	  REQUEST_BUDGET_PS=$(WHATIF_BUDGET_PS) > $(FLOW_BUILD)/$(FLOW_TOP)/whatif.log 2>&1
	cat $(FLOW_BUILD)/$(FLOW_TOP)/whatif/summary.txt
	awk '$$1 == "repaired" { count++; if ($$4 == "none" || $$4 < 0) bad++ } \
	  END { if (count != 8 || bad) { print "FAIL eco what-if: " bad + 0 " of " count + 0 " repaired figures missing or negative"; exit 1 } \
	  print "PASS eco what-if" }' $(FLOW_BUILD)/$(FLOW_TOP)/whatif/summary.txt

# CI THROUGH GLOBAL PLACEMENT
# CI_SDC and CI_DAMAGE let a test case feed a bad constraint file or edit the placed database.
CI_SDC ?= $(PROJECT_DIR)/constraints/tag_bank.sdc
CI_DAMAGE ?=

.PHONY: ci-place-tag_bank ci-check-tag_bank
ci-place-tag_bank: floorplan-tag_bank
	$(call flow_stage,tag_bank,global_place,$(FLOW_BUILD)/tag_bank/floorplan.stamp $(FLOW_DIR)/tag_bank/config.mk $(FLOW_DIR)/connect_supplies.tcl,\
	  $(call flow_orfs,tag_bank) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  && cp $(call flow_results,tag_bank)/3_3_place_gp.odb $(FLOW_BUILD)/tag_bank/global_place.odb,\
	  $(call flow_settings,tag_bank))
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk ci-check-tag_bank

ci-check-tag_bank:
	$(call flow_orfs,tag_bank) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$(FLOW_BUILD)/tag_bank/global_place.odb CHECK_SDC=$(CI_SDC) CHECK_DAMAGE=$(CI_DAMAGE) \
	  > $(FLOW_BUILD)/tag_bank/ci_checks.log 2>&1 || true
	@grep -E 'CI FAIL|CI PLACE|^Error' $(FLOW_BUILD)/tag_bank/ci_checks.log || true
	@! grep -E 'STA-03(49|51|54|61|63|66)\]' $(FLOW_BUILD)/tag_bank/ci_checks.log $(FLOW_BUILD)/tag_bank/logs/asap7/tag_bank/base/2_*.log $(FLOW_BUILD)/tag_bank/logs/asap7/tag_bank/base/3_[123]_*.log
	@grep -q '^CI PLACE PASS' $(FLOW_BUILD)/tag_bank/ci_checks.log
