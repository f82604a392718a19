#!/usr/bin/env bash
# Lint, synthesis check and Verilator testbench for apb_regs and cfg_sync
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cfg_unit
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell
mkdir -p "$build"
cd "$root"

for tool in verilator yosys; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" \
            "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
  [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

rtl="rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv rtl/top/apb_regs.sv rtl/top/cfg_sync.sv"
kit="-v $cells/verilog/sg13g2_stdcell.v -v $cells/verilog/sg13g2_udp.v"

# Lint waivers
# The reserved bits of apb_pwdata are ignored by definition.
cat > "$build/lint.vlt" <<EOF
\`verilator_config
lint_off -file "$cells/*"
lint_off -rule UNUSEDSIGNAL -file "*/apb_regs.sv" -match "*apb_pwdata*"
EOF

echo "== lint"
for top in apb_regs cfg_sync; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/lint.vlt" $rtl $kit --top-module $top
done

echo "== synthesis check"
# Both copies in cfg_sync must map to 64 flops without reset or enable, and
# nothing may become a latch. In apb_regs only the response flops (error,
# commit decision and the 32 read bits at most) go without reset.
check_cfg_sync='select -assert-count 64 t:$_DFF_P_'
check_apb_regs='select -assert-max 34 t:$_DFF_P_; select -assert-none t:$_DFFE_PP_'
for top in apb_regs cfg_sync; do
  check=check_$top
  yosys -q -l "$build/synth_$top.log" -p "
    read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_slang $rtl --top $top
    synth -top $top -flatten
    select -assert-none t:\$_DLATCH*
    ${!check}
    tee -q -o $build/stat_$top.txt stat
  "
done

echo "== testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ns/1ps \
  -Mdir "$build/obj" --top-module cfg_tb -o cfg_tb \
  tb/unit/cfg_tb.sv $rtl $kit > "$build/verilate.log" 2>&1 \
  || { tail -30 "$build/verilate.log"; echo "FAIL: build"; exit 1; }

"$build/obj/cfg_tb" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log" || { echo "FAIL: testbench"; exit 1; }
