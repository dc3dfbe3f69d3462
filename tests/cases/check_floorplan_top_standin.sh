#!/usr/bin/env bash
# Builds a top database that holds only the five partitions, from their placed databases and the top's macro
# placement, for the damage cases check_floorplan_wide_gap.tcl and check_floorplan_square_die.tcl.
# Usage: tests/cases/check_floorplan_top_standin.sh OUT_FOLDER
set -euo pipefail
out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
cd "$out"

for level in tag_bank conflict_tracker; do
  openroad -exit -no_init <(printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s.lef\n' \
    "$root/build/$level/placed.odb" "$level") > "abstract_$level.log" 2>&1
done

cat > top.v <<'VERILOG'
module snoop_filter ();
  tag_bank u_bank0 ();
  tag_bank u_bank1 ();
  tag_bank u_bank2 ();
  tag_bank u_bank3 ();
  conflict_tracker u_tracker ();
endmodule
VERILOG

die=$(sed -n 's/^export DIE_AREA = //p' "$root/flow/snoop_filter/config.mk")
core=$(sed -n 's/^export CORE_AREA = //p' "$root/flow/snoop_filter/config.mk")
openroad -exit -no_init <(cat <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef tag_bank.lef
read_lef conflict_tracker.lef
read_verilog top.v
link_design snoop_filter
initialize_floorplan -die_area {$die} -core_area {$core} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $root/flow/snoop_filter/macros.tcl
write_db standin_top.odb
TCL
) > standin_top.log 2>&1
echo "$out/standin_top.odb"
