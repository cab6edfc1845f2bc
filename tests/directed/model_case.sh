#!/bin/bash
# Chip runs of the directed cases that model/make_directed.py writes, one line a case at the end:
#   tests/directed/model_case.sh directed_w2 directed_w4 directed_w6
set -euo pipefail
cd "$(dirname "$0")/../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
objects=${OBJ:-build/directed/case_obj}
mkdir -p "$objects"
rm -f "$objects/summary.log"
timeout 1500 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -O2 \
  --top-module model_case_tb -Mdir "$objects" -j 2 \
  rtl/oleander_pkg.sv $(ls rtl/*.sv | grep -v oleander_pkg) tb/models/kit_cells.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/sdram_model.sv tb/spi_master.sv tb/demod_driver.sv tb/modulator_monitor.sv \
  tests/directed/model_case_tb.sv > "$objects/build.log" 2>&1 \
  || { tail -20 "$objects/build.log"; exit 1; }

# A run that fails does not stop the others
failed=()
for name in "$@"; do
  log=$objects/$name.log
  began=$(date +%s)
  timeout 900 "$objects/Vmodel_case_tb" +case="$name" > "$log" 2>&1 || true
  grep -E "^ERROR" "$log" | head -5 || true
  grep -E "^model_case_tb: (layer|TMCC|BITS)|^DIRECTED" "$log" || true
  if grep -q "^DIRECTED PASS" "$log"; then
    echo "model_case: $name passed in $(( $(date +%s) - began )) s"
  else
    echo "model_case: $name FAILED in $(( $(date +%s) - began )) s (log: $log)"
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "model_case: failed: ${failed[*]}" | tee "$objects/summary.log"
  exit 1
fi
echo "model_case: every case passed" | tee "$objects/summary.log"
