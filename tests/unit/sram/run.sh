#!/usr/bin/env bash
# SIM runs the four-state simulator (-f, -v, --top-module, +define+, plusargs)
# and SIM_RANDOM_START holds its options for a random start of {module} from
# {seed}. Both come from tools/.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/regs/sram
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(-v "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
list=tests/unit/sram/sources.f
top=tcr_sram_tb

if [ -z "${SIM:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
  echo "SIM and SIM_RANDOM_START must name the four-state simulator (see tools/README.rst)"
  exit 2
fi
for file in "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "missing memory model $file"
    exit 2
  fi
done

passed=0
failed=0

judge() {
  local log=$1
  local status=$2
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $log"
  else
    failed=$((failed + 1))
    echo "FAIL  $log"
    tail -5 "$log"
  fi
}

# the kit's model takes its functional form only with FUNCTIONAL defined
mkdir -p "$out/four_state"
for seed in 1 2 3; do
  log=$out/four_state/seed_$seed.log
  timeout 300 $SIM -f "$list" "${models[@]}" +define+FUNCTIONAL --top-module "$top" +seed=$seed > "$log" 2>&1
  judge "$log" $?
  random=${SIM_RANDOM_START//\{module\}/tcr_sram}
  random=${random//\{seed\}/$seed}
  log=$out/four_state/seed_${seed}_random.log
  timeout 300 $SIM -f "$list" "${models[@]}" +define+FUNCTIONAL --top-module "$top" $random +seed=$seed > "$log" 2>&1
  judge "$log" $?
done

mkdir -p "$out/verilator"
if ! verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
     --top-module "$top" -f "$list" "${models[@]}" +define+FUNCTIONAL \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
     --Mdir "$out/verilator/obj" -o "$top" > "$out/verilator/build.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL  $out/verilator/build.log"
else
  for seed in 1 2 3; do
    log=$out/verilator/seed_$seed.log
    timeout 300 "$out/verilator/obj/$top" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    judge "$log" $?
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
