#!/bin/bash
# Chip-level directed runs of the reset table and the TMCC delay ring:
#   tests/directed/run.sh resets
#   tests/directed/run.sh tmcc_ring +delay=37 +symbols=4200
set -euo pipefail
cd "$(dirname "$0")/../.."
test_name=${1:-resets}
shift || true
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
objects=${OBJ:-build/directed/obj}
mkdir -p "$objects"
timeout 1500 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -O2 \
  --top-module reset_ring_tb -Mdir "$objects" -j 2 \
  rtl/oleander_pkg.sv $(ls rtl/*.sv | grep -v oleander_pkg) tb/models/kit_cells.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/sdram_model.sv tb/spi_master.sv tests/directed/reset_ring_tb.sv > "$objects/build.log" 2>&1 \
  || { tail -20 "$objects/build.log"; exit 1; }
timeout 3000 "$objects/Vreset_ring_tb" +test="$test_name" "$@"
