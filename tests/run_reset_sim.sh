#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: $0 [--netlist FILE] [--swap RTL=FILE] [--out DIR] [--seed N]"
netlist=
swap=
out=
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 ;;
    --swap) swap=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

design=${DESIGN_JSON:-design.json}
if [ -n "$netlist" ]; then
  kind=netlist
else
  kind=rtl
fi
out=${out:-build/reset_sim/$kind}

fail() {
  echo "FAIL: $*"
  echo "RESET SIM FAIL"
  exit 1
}

# the netlist runs through its own hook, which adds the gate-level options
if [ -z "${SIM:-}" ]; then
  fail "SIM is not set, so the simulator is unknown (tools/sim.mk exports it)"
fi
if [ "$kind" = netlist ]; then
  simulate=(tools/simulate_netlist.sh)
  seconds=1800
else
  read -r -a simulate <<< "$SIM"
  seconds=300
fi
if ! command -v "${simulate[0]}" > /dev/null; then
  fail "${simulate[0]} is not there"
fi
if [ -z "${PDK_ROOT:-}" ]; then
  fail "PDK_ROOT is not set, so the SRAM and cell models are missing"
fi
if [ "$kind" = netlist ] && [ ! -f "$netlist" ]; then
  fail "the netlist $netlist is missing (make synth writes it)"
fi
if [ "$kind" = rtl ] && [ ! -f "$design" ]; then
  fail "$design is missing, so the RTL file list is unknown"
fi

sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=("$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model is missing"
done

rm -rf "$out"
mkdir -p "$out"

# sources: the design, the kit's models, then the bench
if [ "$kind" = netlist ]; then
  printf '%s\n' "$netlist" > "$out/sources.f"
else
  python3 - "$design" "$swap" > "$out/sources.f" <<'EOF' || fail "no file list from $design"
import json, sys
files = json.load(open(sys.argv[1]))["files"]
if sys.argv[2]:
    old, new = sys.argv[2].split("=", 1)
    if old not in files:
        sys.exit(f"{old} is not in the design's file list")
    files = [new if name == old else name for name in files]
print("\n".join(files))
EOF
fi
printf '%s\n' "${models[@]}" tb/reset_tb.sv >> "$out/sources.f"
while read -r source; do
  [ -f "$source" ] || fail "$source is missing"
done < "$out/sources.f"

defines=(-DFUNCTIONAL)
if [ "$kind" = netlist ]; then
  defines+=(-DNETLIST)
fi

log="$out/reset_sim.log"
begin=$(date +%s)
timeout "$seconds" "${simulate[@]}" -f "$out/sources.f" "${defines[@]}" --timescale 1ns/1ps \
  --top-module reset_tb "+seed=$seed" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - begin ))

sed -n '/^reset simulation, seed/,$p' "$log" | grep -v "^RESET SIM PASS$" | head -n 40

last=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  fail "the $kind run timed out after $seconds s (see $log)"
fi
if [ $status -ne 0 ] || [ "$last" != "RESET SIM PASS" ] || grep -q "RESET SIM FAIL" "$log"; then
  fail "the $kind run, exit $status after $elapsed s (see $log)"
fi
echo "RESET SIM PASS: $kind in $elapsed s"
