#!/usr/bin/env bash
# Four-state reset simulation of a level in Icarus
set -uo pipefail

usage() {
  cat >&2 <<EOF
usage: $0 [--self-test] [--tile NETLIST] [--rtl DIR] nlm_tile|nlm_top [SOURCE ...]
  SOURCE      rtl, or a netlist of the level (build/nlm_top/12_final.v)
  --rtl       folder that holds the RTL's common/, tile/ and top/, by default
              rtl (release 1.2's patched copy is build/nlm_top_eco/source/rtl)
  --tile      netlist of the hardened tiles inside a top netlist, by default
              the file of the same name in build/nlm_tile
  --self-test run on bad copies of each source, which must all fail
Without a SOURCE the RTL and build/LEVEL/1_synth.v are simulated.
EOF
  exit 2
}

self_test=0
tile_netlist=
rtl_root=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1; shift ;;
    --tile) [ $# -ge 2 ] || usage; tile_netlist=$2; shift 2 ;;
    --rtl) [ $# -ge 2 ] || usage; rtl_root=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
level=${1:-}
[ $# -gt 0 ] && shift
case $level in
  nlm_tile) bench=tile_tb.sv; controls="col_out_valid col_out_first" ;;
  nlm_top) bench=top_tb.sv; controls="s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser apb_pslverr" ;;
  "") usage ;;
  *) echo "four_state $level: FAIL, unknown level"; exit 2 ;;
esac
sources=("$@")
[ ${#sources[@]} -gt 0 ] || sources=(rtl "build/$level/1_synth.v")

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/four_state
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
start=$(date +%s)
name=four_state
[ $self_test = 1 ] && name="four_state self-test"

fail() {
  echo "$name $level: FAIL, $*"
  exit 1
}

# Tools and kit
for tool in iverilog vvp yosys python3; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$kit/sg13g2_sram/verilog
for file in "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$cell_liberty"; do
  [ -f "$file" ] || fail "no kit file $file"
done

work=$root/build/checks/$level/four_state
[ "$rtl_root" = rtl ] || work=$root/build/checks/$level/four_state_$(echo "$rtl_root" | tr / _)
mkdir -p "$work/models"

# Cell models
# The run-time copy delays every flop and latch output by 0.1 ns. The kit's
# models have no delays in Icarus, so behind a clock tree a flop on a deep
# branch would take the new value of a flop on a shallow one.
cells=$work/models/sg13g2_stdcell.v
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cell_models/sg13g2_stdcell.v" > "$cells.$$"
patched=$(diff "$cell_models/sg13g2_stdcell.v" "$cells.$$" | grep -c '^>')
if [ "$patched" -lt 20 ]; then
  rm -f "$cells.$$"
  fail "only $patched flop and latch outputs found to delay in $cell_models/sg13g2_stdcell.v"
fi
mv "$cells.$$" "$cells"
models=("$cells" "$cell_models/sg13g2_udp.v")

# Memories named anywhere in the RTL or a source get their kit model
memories() {
  grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "$@" | grep -v '_core_' | sort -u
}

sram_files() {
  local macro
  for macro in $(memories "$@"); do
    [ -f "$sram_models/$macro.v" ] || { echo "no model for $macro in $sram_models" >&2; return 1; }
    echo "$sram_models/$macro.v"
  done
}

rtl_files() {
  local dirs="$rtl_root/common $rtl_root/tile"
  [ "$1" = nlm_top ] && dirs="$rtl_root/common $rtl_root/top"
  local dir
  for dir in $dirs; do ls "$dir"/*.sv; done
}

# RTL into plain Verilog
# Icarus cannot read all of the RTL's SystemVerilog, so Yosys elaborates it
# with its slang front end. Processes are lowered without ROM inference and
# without optimization, and assertions are dropped. The top keeps nlm_tile as
# an instance, as in its netlist.
# Initial values are removed so that every register starts at X. The only
# ones are the int loop variables in column_feeder, which start at 0 in
# SystemVerilog and are kept in registers that nothing else reads.
convert() {
  local of=$1 out=$2 libs="" macro
  local -a files
  mapfile -t files < <(rtl_files "$of")
  for macro in $(memories "${files[@]}"); do
    libs+="read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib; "
  done
  [ "$of" = nlm_top ] && libs+="read_verilog -lib $work/rtl/nlm_tile.v; "
  yosys -q -l "$out.log" -p "read_liberty -lib $cell_liberty; $libs
    read_slang --no-proc --top $of ${files[*]}
    proc -norom -noopt; chformal -remove; bwmuxmap; setattr -unset init
    hierarchy -check -top $of
    write_verilog -noattr $out" > /dev/null 2>&1 || { echo "Yosys could not convert the RTL of $of, see $out.log"; return 1; }

  # Registers must start unknown, and every cell must be plain Verilog
  local found
  found=$(grep -nE '^[[:space:]]*(initial\b|reg\b[^;]*=)' "$out" | head -3)
  [ -z "$found" ] || { echo "the converted RTL of $of sets initial values: $found"; return 1; }
  found=$(grep -nE '^[[:space:]]*\\?\$[A-Za-z_0-9]+ ' "$out" | head -3)
  [ -z "$found" ] || { echo "the converted RTL of $of keeps Yosys cells: $found"; return 1; }
  grep -q "^module $of\b" "$out" || { echo "no module $of in $out"; return 1; }
}

prepare_rtl() {
  mkdir -p "$work/rtl"
  if [ "$level" = nlm_top ]; then
    convert nlm_tile "$work/rtl/nlm_tile.v" || return 1
  fi
  convert "$level" "$work/rtl/$level.v" || return 1
}

# One simulation: compile, run, and keep the verdict line
simulate() {
  local run=$1
  shift
  iverilog -g2012 -DFUNCTIONAL -o "$work/$run.vvp" -s four_state_tb "$@" "$here/$bench" \
    > "$work/$run.compile.log" 2>&1 || return 2
  (cd "$work" && timeout 900 vvp -n "$run.vvp" > "$run.log" 2>&1)
  local verdict
  verdict=$(grep -m1 '^FOUR_STATE' "$work/$run.log")
  [ -n "$verdict" ] || { echo "no verdict, see $work/$run.log"; return 1; }
  echo "${verdict#FOUR_STATE }"
  [[ $verdict == "FOUR_STATE PASS"* ]]
}

# Icarus reports the kit models' specify blocks, which it ignores, once per cell
compile_error() {
  grep -v -e 'ifnone with an edge-sensitive path' -e 'cannot be synthesized' "$work/$1.compile.log" | head -3
}

# A netlist that the flow wrote in build/ must have the stamp of its stage
unfinished() {
  case $(cd "$(dirname "$1")" && pwd) in
    "$root"/build/nlm_*) [ -f "${1%.v}.stamp" ] || { echo "$1 has no stamp, its stage did not finish"; return 0; } ;;
  esac
  return 1
}

# Files of one source: the level's own design first, then the tiles' netlist
# behind a top netlist and the memory models
design_files() {
  local source=$1 tile
  local -a files
  if [ "$source" = rtl ]; then
    files=("$work/rtl/$level.v")
    [ "$level" = nlm_top ] && files+=("$work/rtl/nlm_tile.v")
    files+=($(sram_files $(rtl_files "$level"))) || return 1
  else
    files=("$source")
    if grep -q '^ *nlm_tile ' "$source" && ! grep -q '^module nlm_tile\b' "$source"; then
      tile=${tile_netlist:-build/nlm_tile/$(basename "$source")}
      [ -f "$tile" ] || { echo "the top instantiates nlm_tile but the tile netlist $tile is missing" >&2; return 1; }
      grep -q '^module nlm_tile\b' "$tile" || { echo "$tile holds no module nlm_tile" >&2; return 1; }
      unfinished "$tile" >&2 && return 1
      files+=("$(cd "$(dirname "$tile")" && pwd)/$(basename "$tile")")
    fi
    files+=($(sram_files "$source")) || return 1
  fi
  if grep -q 'RM_IHPSG13_1P_' "${files[@]}"; then
    files+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  fi
  printf '%s\n' "${files[@]}"
}

# Sources
runs=()
for source in "${sources[@]}"; do
  if [ "$source" = rtl ]; then
    runs+=(rtl)
    continue
  fi
  [ -f "$source" ] || fail "no netlist $source"
  message=$(unfinished "$source") && fail "$message"
  grep -q "^module $level\b" "$source" || fail "$source holds no module $level"
  runs+=("$(cd "$(dirname "$source")" && pwd)/$(basename "$source")")
done

if printf '%s\n' "${runs[@]}" | grep -v '^rtl$' | xargs -r -n1 basename | sort | uniq -d | grep -q .; then
  fail "two netlists with the same file name"
fi

label_of() {
  [ "$1" = rtl ] && echo rtl || basename "$1" .v
}

if printf '%s\n' "${runs[@]}" | grep -qx rtl; then
  message=$(prepare_rtl) || fail "$message"
fi

# Check of every source
if [ $self_test = 0 ]; then
  results=()
  verdict=PASS
  for source in "${runs[@]}"; do
    label=$(label_of "$source")
    mapfile -t files < <(design_files "$source" 2> "$work/$label.files.err")
    [ -s "$work/$label.files.err" ] && fail "$(cat "$work/$label.files.err")"
    result=$(simulate "$label" "${models[@]}" "${files[@]}")
    status=$?
    [ $status = 2 ] && fail "Icarus cannot read the $label design: $(compile_error "$label")"
    grep -h '^X at' "$work/$label.log" | sed "s/^/$label: /"
    [ $status = 0 ] || verdict=FAIL
    results+=("$label: $result")
  done
  summary=$(printf '%s; ' "${results[@]}")
  echo "four_state $level: $verdict, ${summary%; }; $(( $(date +%s) - start )) s"
  [ $verdict = PASS ]
  exit $?
fi

# Self-test
# The unchanged source must pass first, or the failures of its bad copies
# prove nothing. The bad copies leave a reset synchronizer's output unknown,
# and take the reset off the flop nearest to a control output.
caught=0
total=0
for source in "${runs[@]}"; do
  label=$(label_of "$source")
  mapfile -t files < <(design_files "$source" 2> "$work/$label.files.err")
  [ -s "$work/$label.files.err" ] && fail "$(cat "$work/$label.files.err")"
  result=$(simulate "$label" "${models[@]}" "${files[@]}")
  status=$?
  [ $status = 2 ] && fail "Icarus cannot read the $label design: $(compile_error "$label")"
  [ $status = 0 ] || fail "the unchanged $label design already fails ($result), so a bad copy proves nothing"

  bad=$work/self_test/$label
  rm -rf "$bad"
  mkdir -p "$bad"
  kind=netlist
  [ "$source" = rtl ] && kind=rtl
  python3 "$here/mutate.py" --$kind "${files[0]}" --out-dir "$bad" --ports $controls > "$bad/mutants.txt" 2>&1 \
    || fail "$label: $(cat "$bad/mutants.txt")"
  while IFS=: read -r file description; do
    total=$((total + 1))
    run=self_test_${label}_${file%.v}
    result=$(simulate "$run" "${models[@]}" "$bad/$file" "${files[@]:1}")
    status=$?
    [ $status = 2 ] && fail "Icarus cannot read $bad/$file: $(compile_error "$run")"
    if [ $status != 0 ]; then
      caught=$((caught + 1))
      echo "caught: $label:$description: $result"
    else
      echo "missed: $label:$description: $result"
    fi
  done < "$bad/mutants.txt"
done

if [ $caught = $total ]; then
  echo "four_state self-test $level: PASS, all $total bad copies fail the check, $(( $(date +%s) - start )) s"
  exit 0
fi
echo "four_state self-test $level: FAIL, $((total - caught)) of $total bad copies pass the check"
exit 1
