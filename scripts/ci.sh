#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# FUNCTION
for level in tag_bank conflict_tracker snoop_filter; do
  step "bench, coverage and mutants $level" signoff run signoff/$level.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/$level.ci
done

# PLACEMENT OF THE MAIN PARTITION
step "place tag_bank" make --no-print-directory ci-place-tag_bank
step "floorplan tag_bank" make --no-print-directory ci-floorplan

# EARLY SIGN-OFF
step "early tag_bank" signoff run signoff/tag_bank.toml --early build/tag_bank/global_place.odb --out build/signoff/tag_bank.early
step "synth conflict_tracker" make --no-print-directory synth-conflict_tracker
step "early conflict_tracker" signoff run signoff/conflict_tracker.toml --early build/conflict_tracker/synth.v --out build/signoff/conflict_tracker.early
step "synth snoop_filter" make --no-print-directory synth-snoop_filter
step "early snoop_filter" signoff run signoff/snoop_filter.toml --early build/snoop_filter/synth.v --out build/signoff/snoop_filter.early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
