#!/usr/bin/env bash
# Four-state reset simulation of a level. Usage: run.sh [--self-test] LEVEL [NETLIST]
# NETLIST replaces build/LEVEL/1_synth.v.
set -uo pipefail

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
level=${1:-}
case $level in
  nlm_tile) bench=tile_tb.sv; rtl_dirs="rtl/common rtl/tile"; controls="col_out_valid col_out_first" ;;
  nlm_top) bench=top_tb.sv; rtl_dirs="rtl/common rtl/tile rtl/top"
    controls="s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser apb_pready apb_pslverr" ;;
  "") [ $self_test = 1 ] && { level=nlm_tile; bench=tile_tb.sv; rtl_dirs="rtl/common rtl/tile"; controls="col_out_valid col_out_first"; } \
        || { echo "usage: $0 [--self-test] nlm_tile|nlm_top" >&2; exit 2; } ;;
  *) echo "four_state $level: FAIL, unknown level"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/four_state
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
start=$(date +%s)

fail() {
  echo "four_state $level: FAIL, $*"
  exit 1
}

# Tools, kit and netlist
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"; do
  [ -f "$model" ] || fail "no cell model $model"
done

netlist=${2:-build/$level/1_synth.v}
[ -f "$netlist" ] || fail "no synthesized netlist $netlist, run the flow to 1_synth first"
if [ -z "${2:-}" ]; then
  [ -f "build/$level/1_synth.stamp" ] || fail "$netlist has no stamp, synthesis did not finish"
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
rtl=()
for dir in $rtl_dirs; do rtl+=("$dir"/*.sv); done

# Hardened tiles are simulated from their own synthesized netlist
models=("$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v")
if grep -q '^ *nlm_tile ' "$netlist" && ! grep -q '^module nlm_tile\b' "$netlist"; then
  [ -f build/nlm_tile/1_synth.v ] || fail "the top instantiates nlm_tile but build/nlm_tile/1_synth.v is missing"
  models+=(build/nlm_tile/1_synth.v)
fi
sram=()
for macro in $(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" "${rtl[@]}" | sort -u); do
  [ -f "$sram_models/$macro.v" ] || fail "no model for $macro in $sram_models"
  sram+=("$sram_models/$macro.v")
done
[ ${#sram[@]} = 0 ] || sram+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

work=build/checks/$level/four_state
mkdir -p "$work"

# One simulation: compile, run, and keep the verdict line
simulate() {
  local name=$1
  shift
  iverilog -g2012 -DFUNCTIONAL -o "$work/$name.vvp" -s four_state_tb "$@" "$here/$bench" \
    > "$work/$name.compile.log" 2>&1 || return 2
  (cd "$work" && vvp -n "$name.vvp" > "$name.log" 2>&1)
  local verdict
  verdict=$(grep -m1 '^FOUR_STATE' "$work/$name.log")
  [ -n "$verdict" ] || { echo "no verdict, see $work/$name.log"; return 1; }
  echo "${verdict#FOUR_STATE }"
  [[ $verdict == "FOUR_STATE PASS"* ]]
}

# The kit's models carry specify blocks that Icarus does not support, which
# it reports once per cell and then ignores.
compile_error() {
  grep -v -e 'ifnone with an edge-sensitive path' -e 'cannot be synthesized' "$work/$1.compile.log" | head -3
}

if [ $self_test = 0 ]; then
  netlist_result=$(simulate netlist "${models[@]}" "${sram[@]}" "$netlist")
  netlist_status=$?
  [ $netlist_status = 2 ] && fail "Icarus cannot read $netlist: $(compile_error netlist)"
  grep -h '^X at' "$work/netlist.log" | sed 's/^/netlist: /'

  rtl_result=$(simulate rtl "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "${sram[@]}" "${rtl[@]}")
  rtl_status=$?
  if [ $rtl_status = 2 ]; then
    rtl_result="not run, Icarus cannot read it ($(compile_error rtl | head -1))"
    rtl_status=0
  else
    grep -h '^X at' "$work/rtl.log" | sed 's/^/rtl: /'
  fi

  if [ $netlist_status = 0 ] && [ $rtl_status = 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "four_state $level: $verdict, netlist: $netlist_result; RTL: $rtl_result; $(( $(date +%s) - start )) s"
  [ $verdict = PASS ]
  exit $?
fi

# Self-test
# Every bad copy of the netlist must fail: a reset synchronizer whose output
# floats, and a control flop without its reset. The unchanged netlist must
# pass first, or the failures prove nothing.
result=$(simulate netlist "${models[@]}" "${sram[@]}" "$netlist")
status=$?
[ $status = 2 ] && fail "self-test: Icarus cannot read $netlist: $(compile_error netlist)"
[ $status = 0 ] || fail "self-test: the unchanged netlist already fails ($result), so a bad copy proves nothing"

bad=$work/self_test
mkdir -p "$bad"
python3 "$here/mutate.py" --netlist "$netlist" --out-dir "$bad" --ports $controls > "$bad/mutants.txt" 2>&1 \
  || fail "self-test: $(cat "$bad/mutants.txt")"
caught=0
total=0
while IFS=: read -r file description; do
  total=$((total + 1))
  name=${file%.v}
  result=$(simulate "self_test_$name" "${models[@]}" "${sram[@]}" "$root/$bad/$file")
  status=$?
  [ $status = 2 ] && fail "self-test: Icarus cannot read $bad/$file: $(compile_error "self_test_$name")"
  if [ $status != 0 ]; then
    caught=$((caught + 1))
    echo "caught:$description: $result"
  else
    echo "missed:$description: $result"
  fi
done < "$bad/mutants.txt"

if [ $caught = $total ]; then
  echo "four_state self-test $level: PASS, all $total bad netlists fail the check, $(( $(date +%s) - start )) s"
  exit 0
fi
echo "four_state self-test $level: FAIL, $((total - caught)) of $total bad netlists pass the check"
exit 1
