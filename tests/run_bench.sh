#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb/bench}
threads=3
use_verilator=1
use_simulator=1
check_cases=1
runs=()
for argument in "$@"; do
  case "$argument" in
    --verilator-only) use_simulator=0 ;;
    --simulator-only) use_verilator=0 ;;
    --no-case-check) check_cases=0 ;;
    -*) echo "unknown option $argument" >&2; exit 2 ;;
    *) runs+=("$argument") ;;
  esac
done

design=${DESIGN_JSON:-design.json}
if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing, so the RTL file list is unknown"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set, so the SRAM and cell models are missing"
  exit 1
fi

sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
for model in "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"; do
  if [ ! -f "$model" ]; then
    echo "FAIL: $model is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# sources: the design's RTL, the kit's models, then the bench
python3 - "$design" "$out/sources.f" "$sram_models" "$cell_models" <<'EOF' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
files = list(design["files"])
bench = design.get("bench") or {}
bench_files = [f for f in bench.get("files", []) if f not in files] or ["tb/tcr_tb.sv"]
sram, cells = sys.argv[3], sys.argv[4]
models = [f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"]
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(files + models + bench_files) + "\n")
EOF

if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL: $design lists no bench runs"
  exit 1
fi

failed=0

# the committed vectors must be what the generator writes now
if [ $check_cases -eq 1 ]; then
  mkdir -p "$out/cases"
  if ! python3 tests/gen_cases.py --out "$out/cases" > "$out/gen_cases.log" 2>&1; then
    echo "FAIL: tests/gen_cases.py (see $out/gen_cases.log)"
    failed=1
  else
    stale=0
    for file in "$out"/cases/*.hex tests/cases/*.hex; do
      name=$(basename "$file")
      if ! cmp -s "$out/cases/$name" "tests/cases/$name"; then
        echo "FAIL: tests/cases/$name differs from the generator's output"
        stale=1
      fi
    done
    if [ $stale -eq 0 ]; then
      echo "PASS: tests/cases is what tests/gen_cases.py writes"
    else
      failed=1
    fi
  fi
fi

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

# judges one run from its log: the last line must be BENCH PASS
judge() {
  local tool=$1 name=$2 log=$3 status=$4 seconds=$5
  local last
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR cycle" "$log"; then
    printf 'PASS  %-10s %-28s %6.1f s\n' "$tool" "$name" "$seconds"
  else
    printf 'FAIL  %-10s %-28s %6.1f s  (exit %s, %s)\n' "$tool" "$name" "$seconds" "$status" "$log"
    grep -m 5 "ERROR\|%Error\|BENCH FAIL" "$log" | sed 's/^/      /'
    failed=1
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /'
}

if [ $use_verilator -eq 1 ]; then
  # registers start from random values, so no run depends on a zero start
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
       --x-assign unique --x-initial unique --top-module tcr_tb -j "$threads" --Mdir "$out/verilator" \
       -f "$out/sources.f" > "$out/verilator_build.log" 2>&1; then
    echo "FAIL: Verilator build (see $out/verilator_build.log)"
    exit 1
  fi
  total=0
  start_seed=0
  for entry in "${runs[@]}"; do
    name=$(run_name "$entry")
    log="$out/verilator_$name.log"
    start_seed=$((start_seed + 1))
    start_state="+verilator+rand+reset+2 +verilator+seed+$start_seed"
    if [ "${RANDOM_START:-1}" = 0 ]; then
      start_state="+verilator+rand+reset+0"
    fi
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$out/verilator/Vtcr_tb" $start_state $entry +period_ns=7.843 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    judge verilator "$name" "$log" "$status" "$seconds"
  done
  printf 'verilator total %.1f s for %d runs\n' "$total" "${#runs[@]}"
fi

# the simulator's command line lives in tools/; the hook takes the source list,
# the top, a work folder, the thread count and the plusargs
if [ $use_simulator -eq 1 ]; then
  simulate=${SIMULATE:-tools/simulate.sh}
  if [ ! -x "$simulate" ]; then
    echo "FAIL: no simulator hook at $simulate"
    exit 1
  fi
  for entry in "${runs[@]}"; do
    name=$(run_name "$entry")
    log="$out/simulator_$name.log"
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 1800 "$simulate" "$out/sources.f" tcr_tb "$out/simulator" "$threads" $entry +period_ns=7.843 \
      > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    judge simulator "$name" "$log" "$status" "$seconds"
  done
fi

if [ $failed -ne 0 ]; then
  echo "BENCH RUNS FAIL"
  exit 1
fi
echo "BENCH RUNS PASS"
