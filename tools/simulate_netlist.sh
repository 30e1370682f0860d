#!/usr/bin/env bash
# simulator for gate-level runs: SIM, with the cell models' timing left out
if [ -z "${SIM:-}" ]; then
  echo "SIM is not set (tools/sim.mk exports it)" >&2
  exit 2
fi
read -r -a simulator <<< "$SIM"
exec "${simulator[@]}" -nospecify "$@"
