LEVELS := tag_bank conflict_tracker snoop_filter
SIGNOFF ?= signoff

.PHONY: all ci bench mutants early signoff checks model clean

all: ci

include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
-include protocol/models.mk

# FUNCTION
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

clean:
	rm -rf build/*

# FLOORPLAN AND SCAN TARGETS
check-floorplan-%:
	LEVEL=$* ODB=build/$*/placed.odb CONFIG=flow/$*/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

ci-floorplan: ci-place-tag_bank
	LEVEL=tag_bank ODB=build/tag_bank/global_place.odb GLOBAL=1 CONFIG=flow/tag_bank/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# SIGN-OFF
# Rebuilds every level to GDS and the partitions' views, then runs the sign-off command on each level, the
# ECO what-if on the top after its tree, and the own checks. The partitions build side by side, and their sign-off runs go on while the top is built.
# The top's run comes last, since its levels check reads the partitions' reports, and the own checks take
# the bench figures from it (a clean checkout has no build/signoff/snoop_filter.bench). Every step runs, and the
# target fails if any of them failed.
SIGNOFF_THREADS_tag_bank := 4
SIGNOFF_THREADS_conflict_tracker := 4
SIGNOFF_THREADS_snoop_filter := 8
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS_$(1)) --record --out build/signoff/$(1) \
  > build/signoff/$(1).log 2>&1

# The partitions build in two plain sub-makes side by side, since under make -j the flow's own make would also
# run the steps of a stage in parallel.
signoff:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory abstracts-tag_bank > build/tag_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory abstracts-conflict_tracker > build/conflict_tracker.log 2>&1 & tracker=$$!; \
	wait $$bank || status=1; \
	wait $$tracker || status=1; \
	test $$status = 0 || { tail -n 20 build/tag_bank.log build/conflict_tracker.log; exit 1; }; \
	$(call signoff_run,tag_bank) & bank=$$!; \
	$(call signoff_run,conflict_tracker) & tracker=$$!; \
	$(MAKE) --no-print-directory final-snoop_filter || status=1; \
	$(MAKE) --no-print-directory whatif-snoop_filter || status=1; \
	wait $$bank || status=1; \
	wait $$tracker || status=1; \
	$(call signoff_run,snoop_filter) || status=1; \
	for level in $(LEVELS); do tail -n 1 build/signoff/$$level.log; done; \
	$(MAKE) --no-print-directory checks BENCH_OUT=build/signoff/snoop_filter || status=1; \
	exit $$status

# CI
ci:
	scripts/ci.sh
