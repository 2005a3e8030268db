#!/usr/bin/env bash
# View checks on broken copies of the views
set -uo pipefail
flow_dir=${1:-build/flow}
views_dir=${2:-$flow_dir/views_check}
out=$views_dir/broken
mkdir -p "$out"
run="env FLOW_DIR=$flow_dir VIEWS_DIR=$out"
passed=""

# Expect a step to fail with a line that names the broken pin or cell
expect_failure() {
  local label=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "views_broken: the $label check passed a broken view (see $log)"
    passed="$passed $label"
  elif ! grep -q -- "$pattern" "$log" "$out"/*_ports.tsv 2>/dev/null; then
    echo "views_broken: the $label check failed, but not on the broken item (see $log)"
    passed="$passed $label"
  else
    echo "views_broken: the $label check failed as it must: $(grep -h -m1 -- "$pattern" "$log" "$out"/*_ports.tsv 2>/dev/null | head -1)"
  fi
}

# Shift one pin of the abstract 0.144 um north
awk '/^  PIN noc_in_data\[0\]$/ { inside = 1 }
     inside && $1 == "RECT" { $3 += 0.144; $5 += 0.144; $0 = "        " $0; inside = 0; moved = 1 }
     { print } END { if (!moved) exit 1 }' "$flow_dir/rxl_top.lef" > "$out/shifted.lef" || {
  echo "views_broken: no pin noc_in_data[0] in $flow_dir/rxl_top.lef"; exit 1; }
echo "views_broken: moved noc_in_data[0] by 0.144 um in $out/shifted.lef"
expect_failure abstract "FAIL abstract pin noc_in_data\[0\]" "$out/layout_lef.log" \
  $run CHECK_STEP=layout CHECK_LEF="$out/shifted.lef" openroad -exit -no_init -threads 2 scripts/check_views.tcl

# Move one pin shape of the layout to M5
"${PYTHON_EXE:?the Python with the klayout module}" - "$flow_dir/6_final.gds" "$out/moved.gds" <<'EOF' || { echo "views_broken: could not write the broken layout"; exit 1; }
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
cell = layout.top_cell()
source = layout.layer(60, 251)
target = layout.layer(50, 251)
for shape in cell.shapes(source).each():
    if shape.property(1) == "noc_out_data[0]":
        cell.shapes(target).insert(shape)
        cell.shapes(source).erase(shape)
        break
else:
    sys.exit("no M6 pin shape of noc_out_data[0]")
layout.write(sys.argv[2])
EOF
echo "views_broken: moved the pin shape of noc_out_data[0] from M6 to M5 in $out/moved.gds"
expect_failure layout "FAIL layout pin noc_out_data\[0\]" "$out/layout_gds.log" \
  $run CHECK_STEP=layout CHECK_GDS="$out/moved.gds" openroad -exit -no_init -threads 2 scripts/check_views.tcl

# Make the clock-to-output arcs of one pass-through output 60 ps slower in the slow model
# The port must pass on the flow's own model, or its failure would show nothing.
grep -q "^noc_out_data\[0\]	pass_through_outputs	max	.*	PASS$" "$views_dir/model_slow_ports.tsv" 2>/dev/null || {
  echo "views_broken: noc_out_data[0] does not pass setup in $views_dir/model_slow_ports.tsv; run make check-views first"; exit 1; }
awk '/pin\("noc_out_data\[0\]"\)/ { inside = 1 }
     inside && /^    pin\(/ && !/noc_out_data\[0\]/ { inside = 0 }
     inside && /cell_(rise|fall)/ { table = 1 }
     inside && table && /values\(/ {
       line = $0; text = ""
       while (match(line, /-?[0-9]+\.[0-9]+/)) {
         text = text substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 60)
         line = substr(line, RSTART + RLENGTH)
       }
       $0 = text line; table = 0; slowed++
     }
     { print } END { if (!slowed) exit 1 }' "$flow_dir/rxl_top_slow.lib" > "$out/slowed.lib" || {
  echo "views_broken: no delay table of noc_out_data[0] in $flow_dir/rxl_top_slow.lib"; exit 1; }
echo "views_broken: slowed noc_out_data[0] by 60 ps in $out/slowed.lib"
expect_failure model "noc_out_data\[0\].*max.*FAIL" "$out/model.log" \
  $run CHECK_STEP=model CHECK_CORNER=slow CHECK_LIB="$out/slowed.lib" \
  CHECK_FLAT="$views_dir/flat_slow.tsv" CHECK_MODEL_SDC="$views_dir/model_slow.sdc" \
  sta -exit -no_init -no_splash -threads 2 scripts/check_views.tcl

# Give one pass-through input 60 ps more outside the block in the functional constraints
awk '!done && /^set_input_delay 500\.0000 .* -max .*\[get_ports \{noc_in_data\[0\]\}\]$/ { sub(/^set_input_delay 500\.0000/, "set_input_delay 560.0000"); done = 1 }
     { print } END { if (!done) exit 1 }' "$flow_dir/rxl_top_func.sdc" > "$out/late_input.sdc" || {
  echo "views_broken: no maximum input delay of noc_in_data[0] in $flow_dir/rxl_top_func.sdc"; exit 1; }
echo "views_broken: raised the input delay of noc_in_data[0] to 560 ps in $out/late_input.sdc"
expect_failure constraints "FAIL noc_in_data\[0\] max" "$out/constraints.log" \
  $run CHECK_STEP=constraints CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC="$out/late_input.sdc" \
  CHECK_FLAT="$views_dir/flat_slow.tsv" sta -exit -no_init -no_splash -threads 2 scripts/check_views.tcl

# Give one buffer of the netlist a cell that the kit does not have
awk '!done && /^ *BUFx2_ASAP7_75t_R / { sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_Q"); done = 1 }
     { print } END { if (!done) exit 1 }' "$flow_dir/6_final.v" > "$out/unknown_cell.v" || {
  echo "views_broken: no BUFx2_ASAP7_75t_R in $flow_dir/6_final.v"; exit 1; }
echo "views_broken: renamed one BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_Q in $out/unknown_cell.v"
expect_failure netlist "BUFx2_ASAP7_75t_Q" "$out/netlist.log" \
  $run CHECK_STEP=netlist CHECK_CORNER=slow CHECK_NETLIST="$out/unknown_cell.v" \
  sta -exit -no_init -no_splash -threads 2 scripts/check_views.tcl

if [ -n "$passed" ]; then
  echo "views_broken: checks that did not fail as they must:$passed"
  exit 1
fi
echo "views_broken: every view check failed on its broken view"
