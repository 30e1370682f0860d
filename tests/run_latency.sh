#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/tb/latency}
threads=3
design=${DESIGN_JSON:-design.json}
if [ ! -f "$design" ] || [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: $design or PDK_ROOT is missing"
  exit 1
fi
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

rm -rf "$out"
mkdir -p "$out"
python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print("\n".join(files + sys.argv[2:]))' "$design" \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" tb/tcr_tb.sv tb/latency_tb.sv > "$out/sources.f" || exit 1

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
     --top-module latency_tb -j "$threads" --Mdir "$out/verilator" -f "$out/sources.f" \
     > "$out/build.log" 2>&1; then
  echo "FAIL: Verilator build (see $out/build.log)"
  exit 1
fi

timeout 300 "$out/verilator/Vlatency_tb" +test=latency +period_ns=7.843 "$@" > "$out/latency.log" 2>&1
status=$?
grep "^FIGURE\|^ERROR\|loop_cycles:" "$out/latency.log"

last=$(grep -v '^- ' "$out/latency.log" | grep -v '^\s*$' | tail -n 1)
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$out/latency.log" || [ "$last" != "LATENCY PASS" ] \
   || [ "$(grep -c '^FIGURE .*_loop_cycles ' "$out/latency.log")" -ne 2 ]; then
  echo "FAIL: latency bench (see $out/latency.log)"
  exit 1
fi
echo "PASS: latency bench"
