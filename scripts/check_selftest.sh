#!/bin/bash
# Each project check on a good input and on bad ones from tests/cases/checks
# Usage: check_selftest.sh BUILD_DIR
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "${1:?usage: check_selftest.sh BUILD_DIR}" && cd "$1" && pwd)
cases=$root/tests/cases/checks
openroad_run="timeout 600 openroad -no_init -no_splash -exit -threads 1"
passed=0
failed=0

# expect pass|fail NAME TEXT COMMAND...: the outcome, and a line the output must hold
expect() {
  local outcome=$1 name=$2 text=$3
  shift 3
  local log=$build/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local ok=0
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q -F -- "$text" "$log"; then
    ok=1
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -F -- "$text" "$log"; then
    ok=1
  fi
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
    echo "ok   $name: $outcome as expected"
    grep -F -- "$text" "$log" | head -3 | sed 's/^/       /'
  else
    failed=$((failed + 1))
    echo "FAIL $name: expected $outcome with '$text', got status $status (log: $log)"
    tail -5 "$log" | sed 's/^/       /'
  fi
}

# Stand-in chip: the flow's pad and macro scripts on a small netlist
python3 "$cases/synthetic_chip.py" "$build/chip.v"
python3 "$cases/synthetic_chip.py" "$build/chip_falling.v" --falling 3
(cd "$build" && SYNTHETIC_NETLIST=chip.v SYNTHETIC_DB=good.odb CORE_SIZE=1790 FLOW_DIR=$root/flow \
  $openroad_run "$cases/synthetic_floorplan.tcl" > floorplan.log 2>&1) \
  || { echo "FAIL the stand-in database could not be built (log: $build/floorplan.log)"; exit 1; }
(cd "$build" && SYNTHETIC_NETLIST=chip.v SYNTHETIC_DB=large_core.odb CORE_SIZE=2300 FLOW_DIR=$root/flow \
  $openroad_run "$cases/synthetic_floorplan.tcl" > floorplan_large_core.log 2>&1) \
  || { echo "FAIL the stand-in database could not be built (log: $build/floorplan_large_core.log)"; exit 1; }

# Floorplan and scan targets
floorplan() {
  CHECK_DB=$1 FLOW_DIR=${2:-$root/flow} $openroad_run "$root/scripts/check_floorplan.tcl"
}
expect pass floorplan_good "FLOORPLAN CHECK PASSED" floorplan "$build/good.odb"
expect fail floorplan_missing "cannot read" floorplan "$build/missing.odb"
expect fail floorplan_utilization "FAIL utilization" floorplan "$build/large_core.odb"
expect fail floorplan_layers "routes signals on Metal2-TopMetal1" floorplan "$build/good.odb" "$cases/wide_layers"
for fault in orientation:"FAIL macro orientations" column:"FAIL west column" pad_side:"FAIL west pads" \
             keepout:"standard cells in macro keep-outs" chain:"FAIL chain 2" \
             lockup:"chain 1 changes clock root at u_regen_core.chain1_q1_reg without a lockup latch" \
             inset:"FAIL core edge"; do
  name=${fault%%:*}
  (cd "$build" && GOOD_DB=good.odb BAD_DB=$name.odb FAULT=$name $openroad_run "$cases/floorplan_fault.tcl" \
    > "fault_$name.log" 2>&1) || echo "FAIL could not plant the fault $name (log: $build/fault_$name.log)"
  expect fail "floorplan_$name" "${fault#*:}" floorplan "$build/$name.odb"
done

# Cells that drive nothing. The stand-in leaves its SRAMs and several pads
# without loads, so these cases start from a copy in which every cell has one.
for case in complete dummy buffer clock_buffer; do
  (cd "$build" && GOOD_DB=good.odb BAD_DB=dead_$case.odb DEAD_CASE=$case $openroad_run "$cases/dead_cells.tcl" \
    > "plant_dead_$case.log" 2>&1) || echo "FAIL could not make the case $case (log: $build/plant_dead_$case.log)"
done
dead_cells() {
  CHECK_DEAD_CELLS=1 CHECK_DB=$1 FLOW_DIR=$root/flow $openroad_run "$root/scripts/check_floorplan.tcl"
}
expect pass dead_complete "cells that drive nothing: 0 (0 accepted)" dead_cells "$build/dead_complete.odb"
expect pass dead_dummy "ok   1 tree builder's dummy loads (clkload) drive nothing, accepted" \
  dead_cells "$build/dead_dummy.odb"
expect fail dead_buffer "FAIL 1 repair and ECO buffers, inverters and delay cells drive nothing" \
  dead_cells "$build/dead_buffer.odb"
expect fail dead_clock_buffer "FAIL 1 clock buffers, inverters and delay cells drive nothing" \
  dead_cells "$build/dead_clock_buffer.odb"
expect fail dead_standin "FAIL 14 macros drive nothing" dead_cells "$build/good.odb"

# Scan shift
scan() {
  python3 "$root/scripts/scan_shift/scan_shift.py" "$1" --build "$build/scan_$2" --threads 2 --seconds 600
}
expect pass scan_good "check-scan: PASS" scan "$build/chip.v" good
expect fail scan_missing "no such file" scan "$build/missing.v" missing
expect fail scan_falling "SCAN chain 3: length 4, 9 of 46 bits wrong" scan "$build/chip_falling.v" falling

# Four-state start
mkdir -p "$build/fourstate_reset"
cp "$cases/fourstate_unreset/oleander_pkg.sv" "$build/fourstate_reset/"
sed 's/valid_q <= valid_q | car_in_valid;/valid_q <= car_in_valid;/' "$cases/fourstate_unreset/oleander_regen.sv" \
  > "$build/fourstate_reset/oleander_regen.sv"
export FOURSTATE_PLUSARGS="+stop_ns=20000"
expect pass fourstate_good "check-fourstate: PASS" \
  "$root/scripts/fourstate/run.sh" "$build/fourstate_good" "$build/fourstate_reset"
expect fail fourstate_unreset "FOURSTATE FAIL: car_out_valid is x" \
  "$root/scripts/fourstate/run.sh" "$build/fourstate_unreset" "$cases/fourstate_unreset"
unset FOURSTATE_PLUSARGS

# signoff verdicts
expect pass verdict_open "signoff verdict: PARTIAL accepted" \
  python3 "$root/scripts/signoff_verdict.py" "$cases/verdict_open.json" --status 0 --checks lock,design,bench
expect fail verdict_failed "bench is fail" \
  python3 "$root/scripts/signoff_verdict.py" "$cases/verdict_failed.json" --status 0 --checks lock,design,bench
expect fail verdict_unrun "mutants was not run" \
  python3 "$root/scripts/signoff_verdict.py" "$cases/verdict_open.json" --status 0 --checks lock,bench,mutants

# IR maps on a small run folder, then clock tree and IR maps on missing inputs
expect pass ir_map_good "VDD: worst drop 11.82 mV" \
  python3 "$root/scripts/ir_map.py" "$cases/ir_run/ir" --out "$build/ir_maps"
expect fail clocks_missing "check-clocks: FAIL: cannot read" \
  env CLOCK_DB="$build/missing.odb" $openroad_run "$root/scripts/clock_tree_report.tcl"
expect fail ir_map_missing "check-ir-map: FAIL" \
  python3 "$root/scripts/ir_map.py" "$build/missing_ir" --out "$build/ir_maps"
expect fail sram_pins_missing "sram-pin-timing: FAIL: cannot read" \
  env ODB="$build/good.odb" SPEF="$build/missing.spef" CORNER=fast OUT="$build/sram_pins.txt" \
  MODE_SDC="constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc" \
  $openroad_run "$root/scripts/sram_pin_timing.tcl"

# Supply current density on a small grid, with the kit's limits and with TopVia2's taken out
tech_lef=${FLOW_HOME:-}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
sed '/^LAYER TopVia2/,/^END TopVia2/{/DCCURRENTDENSITY/d}' "$tech_lef" > "$build/current_no_limit.lef"
current() {
  timeout 300 openroad -python -no_splash "$root/scripts/current_density.py" "$1" \
    --db "$cases/current_run/grid.def" --lef "${2:-$tech_lef}"
}
expect pass current_good "check-current: PASS" current "$cases/current_run/ir"
expect fail current_over "FAIL TopVia2 over its limit of 10: 11.2500" current "$cases/current_over/ir"
expect fail current_no_limit "FAIL TopVia2 carries supply current" \
  current "$cases/current_run/ir" "$build/current_no_limit.lef"
expect fail current_unread "line 4 unread" current "$cases/current_unread/ir"
expect fail current_empty "holds no segment" current "$cases/current_empty/ir"
expect fail current_off_grid "VDD: 1 segments on no shape of the net" current "$cases/current_off_grid/ir"
expect fail current_missing "check-current: FAIL: cannot read" current "$build/missing_ir"

echo "check-selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
