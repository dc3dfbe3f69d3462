#!/usr/bin/env bash
# The bank alone, from its placed database: no root gate stops its clock, so the idle filter still clocks
# every clock gate and free flop of the bank, and idle power is about a third of full load.
# Usage: tests/cases/check_power_idle_free_clock.sh OUT_FOLDER
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
ODB=$root/build/tag_bank/placed.odb OUT=$1/bank \
  openroad -exit -no_init "$root/tests/cases/check_flat_timing_untreed.tcl" > "$1/bank.log" 2>&1
python3 "$root/scripts/checks/power_idle.py" --out "$1/power" --top tag_bank --top-out "$1/bank" \
  --scope power_trace/bench/dut/u_bank0 --sdc constraints/tag_bank.sdc
