#!/usr/bin/env bash
# Builds and runs the nlm_tile unit testbench in Verilator. Usage: run_tile.sh [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tile_unit"
seed=${1:-1}
cells="${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"

# The specify blocks of the kit cell models are ignored with a warning each.
verilator --binary --timing --assert --quiet -j 4 \
  --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  -Wno-SPECIFYIGN \
  --top-module tile_tb \
  --Mdir "$build/obj" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/common/reset_sync.sv" \
  "$root/rtl/tile/window.sv" \
  "$root/rtl/tile/lane.sv" \
  "$root/rtl/tile/lane_sum.sv" \
  "$root/rtl/tile/nlm_tile.sv" \
  "$root/tb/unit/tile_tb.sv"

"$build/obj/Vtile_tb" \
  +cases="$root/tests/cases/tile_blocks.hex" \
  +seed="$seed" \
  +verilator+rand+reset+2 \
  +verilator+seed+"$seed"
