#!/usr/bin/env bash
# Four-state check of the RTL after reset: scripts/xcheck_sim.sh [DESIGN_JSON] [+seed=N]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/checks/xcheck}
design=design.json
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) design=$argument ;;
  esac
done

fail() {
  echo "XCHECK FAIL ($*)"
  exit 1
}

export TMPDIR=/tmp
: "${FLOW_HOME:?FLOW_HOME is not set}"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in python3 yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in "$design" tests/xcheck/rxeq_xcheck_tb.sv tests/xcheck/registers.py tests/xcheck/elaborate.tcl \
            tests/occ/kit_flavours.awk; do
  test -f "$file" || fail "missing file $file"
done

# Sources named by the design file, with paths from the project root, and the SRAM models
listing=$(python3 - "$design" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
print("top", design["top"])
for name in design["files"]:
    print("file", name)
for folder in design.get("inc") or []:
    print("inc", folder)
for name, value in (design.get("defines") or {}).items():
    print("define", f"{name}={value}")
PYTHON
) || fail "cannot read $design"
top=$(awk '$1 == "top" { print $2 }' <<<"$listing")
mapfile -t files < <(awk '$1 == "file" { print $2 }' <<<"$listing")
mapfile -t folders < <(awk '$1 == "inc" { print $2 }' <<<"$listing")
mapfile -t defines < <(awk '$1 == "define" { print $2 }' <<<"$listing")
test "$top" = rxeq_slice || fail "the testbench is written for rxeq_slice, not $top"
test ${#files[@]} -gt 0 || fail "no files in $design"
sram_models=(tb/models/*.v)
test -f "${sram_models[0]}" || fail "missing SRAM models in tb/models"
for file in "${files[@]}" "${folders[@]}"; do
  test -e "$file" || fail "missing file $file"
done
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${cell_models[@]}"; do
  test -f "$file" || fail "missing cell models $file"
done

rm -rf "$out"
mkdir -p "$out"

# Register list from the elaborated design
slang_args=()
icarus_args=()
for folder in "${folders[@]}"; do
  slang_args+=(-I "$folder")
  icarus_args+=(-I "$folder")
done
for define in "${defines[@]}"; do
  slang_args+=(-D "$define")
  icarus_args+=(-D "$define")
done
XCHECK_TOP=$top XCHECK_FILES="${files[*]}" XCHECK_SLANG_ARGS="${slang_args[*]}" XCHECK_OUT=$out \
  yosys -q -l "$out/elaborate.log" -c tests/xcheck/elaborate.tcl \
  || { grep -m 5 "error:" "$out/elaborate.log"; fail "elaboration, see $out/elaborate.log"; }
python3 tests/xcheck/registers.py "$out/design.json" "$top" rxeq_xcheck_tb.dut "$out/rxeq_xcheck_registers.sv" \
  || fail "register list"

# Kit cells that the RTL instantiates
grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_S\?L\b' "${files[@]}" | sort -u \
  | awk -v out="$out/flavours.v" -f tests/occ/kit_flavours.awk - "${cell_models[@]}" || fail "cell models"

# Compile and run
iverilog -g2012 -o "$out/xcheck_tb.vvp" -s rxeq_xcheck_tb "${icarus_args[@]}" \
  tests/xcheck/rxeq_xcheck_tb.sv "$out/rxeq_xcheck_registers.sv" "${files[@]}" "${sram_models[@]}" \
  "$out/flavours.v" "${cell_models[@]}" >"$out/compile.log" 2>&1 \
  || { grep -v "sorry" "$out/compile.log" | head -20; fail "compilation, see $out/compile.log"; }
vvp -n "$out/xcheck_tb.vvp" "${plusargs[@]}" +seed=1 >"$out/xcheck_sim.log" 2>&1
status=$?
grep -v "unknown data register" "$out/xcheck_sim.log" | grep "^XCHECK\|^ERROR" | cut -c1-300 | tail -40
test $status -eq 0 || fail "simulator exit $status"
tail -n 3 "$out/xcheck_sim.log" | grep -q "^XCHECK PASS$" || fail "see $out/xcheck_sim.log"
