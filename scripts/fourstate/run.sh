#!/bin/bash
# Four-state start of oleander_regen in Icarus Verilog
# Usage: run.sh BUILD_DIR [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run.sh BUILD_DIR [RTL_DIR]}
rtl=${2:-$root/rtl}
elaborate_seconds=${FOURSTATE_ELABORATE_SECONDS:-900}
compile_seconds=${FOURSTATE_COMPILE_SECONDS:-600}
run_seconds=${FOURSTATE_RUN_SECONDS:-1200}

fail() {
  echo "check-fourstate: FAIL: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/*.log "$build"/*.vvp "$build"/chip.v

# Kit models
: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io
macros=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
kit_cells=("$io/verilog/sg13g2_io.v" "$stdcell/verilog/sg13g2_udp.v" "$stdcell/verilog/sg13g2_stdcell.v")
kit_srams=(
  "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
kit_libs=("$stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")
for macro in "${macros[@]}"; do
  kit_libs+=("$sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "${kit_cells[@]}" "${kit_srams[@]}" "${kit_libs[@]}"; do
  [ -f "$file" ] || fail "missing kit file $file"
done

# Every RTL file, the package first
[ -f "$rtl/oleander_pkg.sv" ] || fail "missing $rtl/oleander_pkg.sv"
sources=("$rtl/oleander_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/oleander_pkg.sv" ] || sources+=("$file")
done
echo "${#sources[@]} RTL files from $rtl"

# Icarus 13 cannot read some of the RTL's SystemVerilog (unpacked array
# parameters, assignments to packed struct members), so the chip goes through
# read_slang and proc first. The result keeps the hierarchy, the registers and
# the memories of the RTL, while every mux selects X on an X select, which is
# as pessimistic as gates.
script=$build/elaborate.ys
{
  for lib in "${kit_libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top oleander_regen ${sources[*]}"
  echo "hierarchy -check -top oleander_regen"
  echo "proc"
  echo "bwmuxmap"
  echo "check"
  echo "write_verilog -noattr $build/chip.v"
} > "$script"
TMPDIR=/tmp timeout "$elaborate_seconds" yosys -q -l "$build/elaborate.log" -s "$script" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -i -E "error|fatal" "$build/elaborate.log" | head -20 >&2
  [ $status -eq 124 ] && fail "yosys timed out after $elaborate_seconds s"
  fail "yosys could not elaborate the chip (log: $build/elaborate.log)"
fi
echo "elaborated with read_slang into $build/chip.v"
grep "^Warning: " "$build/elaborate.log" | sort -u | head -20

# The stdcell models warn ("sorry") about conditional edge paths in specify
# blocks, which Icarus ignores since it does not simulate them
timeout "$compile_seconds" iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
  "$build/chip.v" "${kit_srams[@]}" "${kit_cells[@]}" "$root/scripts/fourstate/fourstate_tb.sv" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$build/compile.log" | grep -i "error\|sorry" | head -20 >&2
  [ $status -eq 124 ] && fail "iverilog timed out after $compile_seconds s"
  fail "iverilog could not build the chip (log: $build/compile.log)"
fi

timeout "$run_seconds" vvp -n "$build/fourstate.vvp" ${FOURSTATE_PLUSARGS:-} > "$build/run.log" 2>&1
status=$?
grep -E "^FOURSTATE|^checking|^spi read|^data outputs" "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status (log: $build/run.log)"
grep -q "^FOURSTATE FAIL" "$build/run.log" && fail "a control output is unknown after reset (log: $build/run.log)"
grep -q "^FOURSTATE PASS$" "$build/run.log" || fail "the testbench did not finish (log: $build/run.log)"
echo "check-fourstate: PASS"
