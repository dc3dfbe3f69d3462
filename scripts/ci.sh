#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each step writes its log and its verdict under build/ci, so that steps can run side by side.
step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
  else
    echo fail > "build/ci/$name.status"
  fi
}

names=()

# FUNCTION
# The three levels run side by side with four threads each, beside the flow steps below.
for level in tag_bank conflict_tracker snoop_filter; do
  names+=("function_$level")
  step "function_$level" signoff run signoff/$level.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out build/signoff/$level.ci &
done

# PLACEMENT OF THE MAIN PARTITION AND EARLY SIGN-OFF
names+=(place_tag_bank floorplan_tag_bank early_tag_bank)
{
  step place_tag_bank make --no-print-directory ci-place-tag_bank
  step floorplan_tag_bank make --no-print-directory ci-floorplan
  step early_tag_bank signoff run signoff/tag_bank.toml --early build/tag_bank/global_place.odb \
    --out build/signoff/tag_bank.early
} &

names+=(synth_conflict_tracker early_conflict_tracker)
{
  step synth_conflict_tracker make --no-print-directory synth-conflict_tracker
  step early_conflict_tracker signoff run signoff/conflict_tracker.toml --early build/conflict_tracker/synth.v \
    --out build/signoff/conflict_tracker.early
} &

names+=(synth_snoop_filter early_snoop_filter)
{
  step synth_snoop_filter make --no-print-directory synth-snoop_filter
  step early_snoop_filter signoff run signoff/snoop_filter.toml --early build/snoop_filter/synth.v \
    --out build/signoff/snoop_filter.early
} &

wait

# SUMMARY
# A step without a verdict did not run to its end, and counts as failed.
passed=0
failed=0
for name in "${names[@]}"; do
  echo "=== $name"
  cat "build/ci/$name.log" 2>/dev/null
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
for name in "${names[@]}"; do
  [ "$(cat "build/ci/$name.status" 2>/dev/null)" = pass ] || echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
