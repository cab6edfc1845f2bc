#!/bin/bash
# Chip bench on the RTL with the byte check of outer_start.sv, from the usual start and
# from a negative output position in the outer codec:
#   tests/directed/start_state.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
objects=${OBJ:-build/directed/start_obj}
mkdir -p "$objects"
timeout 1500 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -O2 \
  --top-module oleander_tb -Mdir "$objects" -j 1 -Itb \
  "$rtl"/oleander_pkg.sv $(ls "$rtl"/*.sv | grep -v oleander_pkg) tb/models/kit_cells.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/spi_master.sv tb/demod_driver.sv tb/modulator_monitor.sv tb/sdram_model.sv tb/oleander_tb.sv \
  tests/directed/outer_start.sv > "$objects/build.log" 2>&1 \
  || { tail -20 "$objects/build.log"; exit 1; }

status=0
for start in usual negative; do
  plusargs=()
  [ $start = negative ] && plusargs=(+start_negative)
  log=$objects/uncorrectable.$start.log
  timeout 300 "$objects/Voleander_tb" +test=uncorrectable +period_ns=8.333 "${plusargs[@]}" > "$log" 2>&1 || true
  grep -E "^ERROR|^BENCH|^DIRECTED" "$log" | head -20
  if grep -q "^BENCH PASS" "$log" && grep -q "^DIRECTED PASS" "$log"; then
    echo "start_state: $start start passed"
  else
    echo "start_state: $start start FAILED (log: $log)"
    status=1
  fi
done
exit $status
