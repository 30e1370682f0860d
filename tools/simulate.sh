#!/usr/bin/env bash
# simulator hook: SOURCES TOP WORK THREADS PLUSARGS...
sources=$1 top=$2 work=$3 threads=$4
shift 4
mkdir -p "$work"
exec poppy sim -f "$sources" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" --threads 1 \
  --build-threads "$threads" --cache "$work/cache" "$@"
