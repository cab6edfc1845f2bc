#!/bin/bash
# Four-state start of oleander_regen in Icarus Verilog
# Usage: run.sh BUILD_DIR [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run.sh BUILD_DIR [RTL_DIR]}
rtl=${2:-$root/rtl}
compile_seconds=${FOURSTATE_COMPILE_SECONDS:-600}
run_seconds=${FOURSTATE_RUN_SECONDS:-1800}

fail() {
  echo "check-fourstate: FAIL: $*" >&2
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$build" || fail "cannot create $build"

# Kit models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
kit_cells=("$io" "$stdcell/sg13g2_udp.v" "$stdcell/sg13g2_stdcell.v")
kit_srams=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${kit_cells[@]}" "${kit_srams[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Icarus warns ("sorry") on the stdcell models' conditional edge paths and
# ignores them, since specify blocks are not simulated
if ! iverilog -g2012 -o "$build/kit_cells.vvp" "${kit_cells[@]}" > "$build/kit_cells.log" 2>&1; then
  cat "$build/kit_cells.log" >&2
  fail "the kit's pad and standard-cell Verilog do not load in Icarus"
fi
echo "kit pad and standard-cell models load in Icarus"

# Every RTL file, the package first
[ -f "$rtl/oleander_pkg.sv" ] || fail "missing $rtl/oleander_pkg.sv"
sources=("$rtl/oleander_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/oleander_pkg.sv" ] || sources+=("$file")
done
printf '%s\n' "${sources[@]}" > "$build/files.txt"
echo "${#sources[@]} RTL files from $rtl"

timeout "$compile_seconds" iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
  "${sources[@]}" "${kit_srams[@]}" "${kit_cells[@]}" "$root/scripts/fourstate/fourstate_tb.sv" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$build/compile.log" | grep -i "error\|sorry\|assert" | grep -v "constant selects in always_" | head -40 >&2
  [ $status -eq 124 ] && fail "iverilog timed out after $compile_seconds s"
  fail "iverilog could not build the chip (log: $build/compile.log)"
fi

timeout "$run_seconds" vvp -n "$build/fourstate.vvp" ${FOURSTATE_PLUSARGS:-} > "$build/run.log" 2>&1
status=$?
grep -E "FOURSTATE|checking from|data outputs" "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status (log: $build/run.log)"
grep -q "^FOURSTATE FAIL" "$build/run.log" && fail "a control output is unknown after reset (log: $build/run.log)"
grep -q "^FOURSTATE PASS$" "$build/run.log" || fail "the testbench did not finish (log: $build/run.log)"
echo "check-fourstate: PASS"
