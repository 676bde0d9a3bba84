#!/bin/sh
# Scan shift bench in poppy: four-state, cells from X, no specify blocks.
# usage: tools/scan_sim.sh WORK_DIR (with files.f), log in WORK_DIR/sim.log
set -eu
work=$1
threads=${FLOW_THREADS:-4}
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
  -f "$work/files.f" --top scan_tb --seed 1 > "$work/sim.log" 2>&1
