#!/usr/bin/env bash
# SIM runs the four-state simulator (-f, -v, --top-module, plusargs) and
# SIM_RANDOM_START holds its options for a random start of {module} from
# {seed}. Both come from tools/.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/regs
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(-v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v")
list=tests/unit/regs/sources.f
top=tcr_regs_tb

if [ -z "${SIM:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
  echo "SIM and SIM_RANDOM_START must name the four-state simulator (see tools/README.rst)"
  exit 2
fi
for file in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "missing cell model $file"
    exit 2
  fi
done

runs=(
  "basic +test=basic +seed=1"
  "basic_2 +test=basic +seed=2"
  "uncommitted +test=uncommitted +seed=1"
  "minimum_1 +test=minimum +seed=1"
  "minimum_2 +test=minimum +seed=2"
  "minimum_3 +test=minimum +seed=3"
  "sweep_cfg_commit +test=sweep +reset=cfg +transfer=commit +seed=1"
  "sweep_core_commit +test=sweep +reset=core +transfer=commit +seed=1"
  "sweep_both_commit +test=sweep +reset=both +transfer=commit +seed=1"
  "sweep_cfg_status +test=sweep +reset=cfg +transfer=status +seed=1"
  "sweep_core_status +test=sweep +reset=core +transfer=status +seed=1"
  "sweep_both_status +test=sweep +reset=both +transfer=status +seed=1"
  "traffic_cfg +test=traffic +reset=cfg +seed=1"
  "traffic_core +test=traffic +reset=core +seed=1"
)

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

# four states, from unknown and from a random start of the unit
mkdir -p "$out/four_state"
index=0
for run in "${runs[@]}"; do
  read -r name plusargs <<< "$run"
  index=$((index + 1))
  log=$out/four_state/$name.log
  timeout 600 $SIM -f "$list" "${models[@]}" --top-module "$top" $plusargs > "$log" 2>&1
  judge "$log" $?
  random=${SIM_RANDOM_START//\{module\}/tcr_regs}
  random=${random//\{seed\}/$index}
  log=$out/four_state/${name}_random.log
  timeout 600 $SIM -f "$list" "${models[@]}" --top-module "$top" $random $plusargs > "$log" 2>&1
  judge "$log" $?
done

# two states in Verilator, every run from a random start
mkdir -p "$out/verilator"
if ! verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
     --top-module "$top" -f "$list" "${models[@]}" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --Mdir "$out/verilator/obj" -o "$top" > "$out/verilator/build.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL  $out/verilator/build.log"
else
  index=0
  for run in "${runs[@]}"; do
    read -r name plusargs <<< "$run"
    index=$((index + 1))
    log=$out/verilator/$name.log
    timeout 600 "$out/verilator/obj/$top" $plusargs +verilator+rand+reset+2 +verilator+seed+$index > "$log" 2>&1
    judge "$log" $?
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
