#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# A copy of the RTL and its own output folder may be given, for a mutant
rtl=${1:-rtl}
out=${2:-build/fec_phy_rtl/sim}
mkdir -p "$out"

sources=(
  "$rtl/fec_pkg.sv"
  "$rtl/sync_cell.sv"
  "$rtl/reset_sync.sv"
  "$rtl/rx_elastic.sv"
  "$rtl/rx_align.sv"
  "$rtl/rx_syndrome.sv"
  "$rtl/tx_encoder.sv"
  "$rtl/tx_fifo.sv"
  "$rtl/tx_gearbox.sv"
  "$rtl/fec_phy.sv"
  tests/fec_phy_tb.sv
)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module fec_phy_tb --build-jobs 4 -Mdir "$out/obj" -o fec_phy_tb \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "fec_phy bench: build failed"
  exit 1
fi

status=0
timeout 300 "$out/obj/fec_phy_tb" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
# Verilator prints its own report after $finish, so the verdict is the last BENCH line
verdict=$(grep '^BENCH ' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^%Error\|^ERROR' "$out/run.log"; then
  echo "fec_phy bench: failed"
  exit 1
fi
