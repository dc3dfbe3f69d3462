LEVELS := tag_bank conflict_tracker snoop_filter
SIGNOFF ?= signoff

.PHONY: all ci bench mutants early signoff checks model clean

all: ci

include flow/flow.mk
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
# Rebuilds every level to GDS and the partitions' views, then runs the sign-off command on each level and
# the own checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_THREADS := 4

signoff:
	$(MAKE) --no-print-directory abstracts-tag_bank abstracts-conflict_tracker final-snoop_filter
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# CI
ci:
	scripts/ci.sh
