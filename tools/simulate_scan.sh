#!/usr/bin/env bash
# scan shift hook: SOURCES TOP WORK THREADS PLUSARGS...
# the cells run from their function alone, since their specify blocks hold only zero delays and checks
sources=$1 top=$2 work=$3 threads=$4
shift 4
mkdir -p "$work"
exec poppy sim -f "$sources" -nospecify --timescale 1ns/1ps --top "$top" --threads "$threads" \
  --build-threads "$threads" --cache "$work/cache" "$@"
