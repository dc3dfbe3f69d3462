# OWN CHECKS
CHECKS := scripts/checks
CHECK_OUT ?= build/checks
CHECK_STAGE ?= 6_final
CHECK_THREADS := 4
CHECK_LEVELS := tag_bank conflict_tracker snoop_filter
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_ODB_tag_bank ?= build/tag_bank/results/asap7/tag_bank/base/$(CHECK_STAGE).odb
CHECK_ODB_conflict_tracker ?= build/conflict_tracker/results/asap7/conflict_tracker/base/$(CHECK_STAGE).odb
CHECK_ODB_snoop_filter ?= build/snoop_filter/results/asap7/snoop_filter/base/$(CHECK_STAGE).odb

SIGNOFF_OUT_tag_bank ?= build/signoff/tag_bank
SIGNOFF_OUT_conflict_tracker ?= build/signoff/conflict_tracker
SIGNOFF_OUT_snoop_filter ?= build/signoff/snoop_filter
BENCH_OUT ?= build/signoff/snoop_filter.bench

CHECK_PARTITIONS ?= $(foreach bank,0 1 2 3,u_bank$(bank)=$(SIGNOFF_OUT_tag_bank)) u_tracker=$(SIGNOFF_OUT_conflict_tracker)

FLAT_TOP ?= snoop_filter
FLAT_TOP_OUT ?= $(SIGNOFF_OUT_snoop_filter)
FLAT_SDC ?= constraints/snoop_filter.sdc
FLAT_PARTITIONS ?= $(CHECK_PARTITIONS)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

GATING_NETLIST_tag_bank ?= $(SIGNOFF_OUT_tag_bank)/layout/final.v
GATING_NETLIST_conflict_tracker ?= $(SIGNOFF_OUT_conflict_tracker)/layout/final.v
GATING_NETLIST_snoop_filter ?= $(SIGNOFF_OUT_snoop_filter)/layout/final.v

# BAD INPUTS
# A patch to a copy of the RTL, a Tcl file that edits the database after it is read, or a log in place of the bench's.
FOUR_STATE_PATCH ?=
FLOORPLAN_DAMAGE ?=
SLVT_DAMAGE ?=
GATING_DAMAGE ?=
BENCH_LOG ?=

# The tools' output goes to the log, and only verdicts, notes and errors are shown.
check_run = mkdir -p $(CHECK_OUT) && { $(2); } > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note|Error|\[ERROR|[a-z_]+( \S+)?: [0-9]+ )' $(CHECK_OUT)/$(1).log; \
  echo "$(1): exit $$status, log $(CHECK_OUT)/$(1).log"; exit $$status

.PHONY: checks check-four_state check-floorplan-top check-floorplan-bank check-floorplan-tracker check-slvt \
  check-power check-power-idle check-gating check-bench-figures check-ir check-scan-shift check-flat-timing

# FUNCTION
check-four_state:
	@$(call check_run,four_state,python3 $(CHECKS)/four_state.py --out $(CHECK_OUT)/four_state \
	  $(if $(FOUR_STATE_PATCH),--patch $(FOUR_STATE_PATCH)))

check-bench-figures:
	@$(call check_run,bench_figures,python3 $(CHECKS)/bench_figures.py \
	  $(if $(BENCH_LOG),--log $(BENCH_LOG),--out $(BENCH_OUT)))

# FLOORPLAN
check_floorplan = LEVEL=$(1) ODB=$(CHECK_ODB_$(1)) DAMAGE=$(FLOORPLAN_DAMAGE) \
  openroad -exit -no_init -threads $(CHECK_THREADS) $(CHECKS)/floorplan.tcl

check-floorplan-top:
	@$(call check_run,floorplan_snoop_filter,$(call check_floorplan,snoop_filter))

check-floorplan-bank:
	@$(call check_run,floorplan_tag_bank,$(call check_floorplan,tag_bank))

check-floorplan-tracker:
	@$(call check_run,floorplan_conflict_tracker,$(call check_floorplan,conflict_tracker))

check-slvt:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(CHECK_MAKE) check-slvt-$$level || status=1; \
	done; exit $$status

check-slvt-%:
	@$(call check_run,slvt_$*,LEVEL=$* ODB=$(CHECK_ODB_$*) DAMAGE=$(SLVT_DAMAGE) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) $(CHECKS)/slvt_share.tcl)

# POWER
check-power:
	@status=0; \
	$(CHECK_MAKE) check-power-idle || status=1; \
	$(CHECK_MAKE) check-gating || status=1; \
	exit $$status

check-power-idle:
	@$(call check_run,power_idle,python3 $(CHECKS)/power_idle.py --out $(CHECK_OUT)/power_idle \
	  --top-out $(SIGNOFF_OUT_snoop_filter) $(addprefix --partition ,$(CHECK_PARTITIONS)))

check-gating:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(CHECK_MAKE) check-gating-$$level || status=1; \
	done; exit $$status

# A netlist is read by sta. A database (GATING_ODB_LEVEL) needs openroad.
check-gating-%:
	@$(call check_run,gating_$*,$(if $(GATING_ODB_$*),LEVEL=$* ODB=$(GATING_ODB_$*) DAMAGE=$(GATING_DAMAGE) \
	  openroad -exit -no_init -threads $(CHECK_THREADS),LEVEL=$* NETLIST=$(GATING_NETLIST_$*) \
	  sta -no_init -exit -threads $(CHECK_THREADS)) $(CHECKS)/gating_share.tcl)

check-ir:
	@$(call check_run,ir_share,python3 $(CHECKS)/ir_share.py --top $(SIGNOFF_OUT_snoop_filter) \
	  --partition $(SIGNOFF_OUT_tag_bank) --partition $(SIGNOFF_OUT_conflict_tracker))

# SCAN
# The shift simulation runs on each level's final netlist with its chain map. The top reads the partitions' netlists too.
scan_results = build/$(1)/results/asap7/$(1)/base
SCAN_NETLIST_tag_bank ?= $(call scan_results,tag_bank)/6_final.v
SCAN_NETLIST_conflict_tracker ?= $(call scan_results,conflict_tracker)/6_final.v
SCAN_NETLIST_snoop_filter ?= $(call scan_results,snoop_filter)/6_final.v
SCAN_PARTITIONS_snoop_filter ?= --partition $(SCAN_NETLIST_tag_bank) --partition $(SCAN_NETLIST_conflict_tracker)

check-scan-shift:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(CHECK_MAKE) check-scan-shift-$$level || status=1; \
	done; exit $$status

check-scan-shift-%:
	@$(call check_run,scan_shift_$*,python3 scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST_$*) \
	  --map $(call scan_results,$*)/scan_chains.txt $(SCAN_PARTITIONS_$*) --work $(CHECK_OUT)/scan_shift/$*)

# TIMING
check-flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(CHECK_MAKE) check-flat-timing-$$mode-$$corner || status=1; \
	done; done; exit $$status

check-flat-timing-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	$(call check_run,flat_timing_$*,MODE=$$mode CORNER=$$corner TOP=$(FLAT_TOP) TOP_OUT=$(FLAT_TOP_OUT) \
	  SDC=$(FLAT_SDC) PARTITIONS="$(FLAT_PARTITIONS)" OUT=$(CHECK_OUT)/flat_timing/$* \
	  sta -no_init -exit -threads $(CHECK_THREADS) $(CHECKS)/flat_timing.tcl)

# ALL
# Every check runs, even after a failure, and the last line counts them.
CHECK_TARGETS := check-four_state check-bench-figures check-floorplan-top check-floorplan-bank check-floorplan-tracker \
  check-slvt check-power check-ir check-scan-shift check-flat-timing

checks:
	@passed=0; failed=""; for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  if $(CHECK_MAKE) $$target; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	for target in $$failed; do echo "failed: $$target"; done; \
	echo "checks: $$passed passed, $$(echo $$failed | wc -w) failed"; test -z "$$failed"
