#!/usr/bin/env bash
# Four-state check after reset, of the RTL (default) or of a netlist:
# scripts/xcheck_sim.sh [DESIGN_JSON | NETLIST.v | DATABASE.odb | --routed] [+seed=N] [+break=dsp_reset]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/checks/xcheck}
design=design.json
netlist=""
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    --routed) netlist=build/flow/results/asap7/rxeq_slice/base/6_final.v ;;
    -*) echo "XCHECK FAIL (unknown option $argument)"; exit 1 ;;
    *.v | *.odb) netlist=$argument ;;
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
for file in tests/xcheck/rxeq_xcheck_tb.sv tests/xcheck/registers.py tests/xcheck/elaborate.tcl \
            tests/xcheck/rxeq_xcheck_no_registers.sv tests/occ/kit_flavours.awk tests/scan/prepare_netlist.sh; do
  test -f "$file" || fail "missing file $file"
done
sram_models=(tb/models/*.v)
test -f "${sram_models[0]}" || fail "missing SRAM models in tb/models"
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${cell_models[@]}"; do
  test -f "$file" || fail "missing cell models $file"
done

# Netlist run: the ports' control outputs only, since the RTL's register names are gone
if [ -n "$netlist" ]; then
  test -f "$netlist" || fail "missing netlist $netlist"
  if [[ $(realpath "$netlist") == $(realpath -m "$out")/* ]]; then
    fail "the netlist lies in the output folder $out, which is emptied first"
  fi
  rm -rf "$out"
  mkdir -p "$out"
  echo "XCHECK netlist: $netlist"
  bash tests/scan/prepare_netlist.sh "$netlist" "$out" 2>"$out/prepare.log" \
    || fail "netlist copy: $(tail -n 1 "$out/prepare.log"), see $out/prepare.log"
  sources=(tests/xcheck/rxeq_xcheck_tb.sv tests/xcheck/rxeq_xcheck_no_registers.sv "$out/netlist_sim.v"
           "$out/flops_delayed.v" "${sram_models[@]}" "${cell_models[@]}")
  plusargs+=(+netlist)
  icarus_args=()

# RTL run, with every register scanned after each reset
else
  test -f "$design" || fail "missing file $design"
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
  for file in "${files[@]}" "${folders[@]}"; do
    test -e "$file" || fail "missing file $file"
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
  XCHECK_TOP=$top XCHECK_FILES="${files[*]}" XCHECK_SLANG_ARGS="${slang_args[*]}" XCHECK_OUT=$out timeout 600 \
    yosys -q -l "$out/elaborate.log" -c tests/xcheck/elaborate.tcl \
    || { grep -m 5 "error:" "$out/elaborate.log"; fail "elaboration, see $out/elaborate.log"; }
  python3 tests/xcheck/registers.py "$out/design.json" "$top" rxeq_xcheck_tb.dut "$out/rxeq_xcheck_registers.sv" \
    || fail "register list"

  # Kit cells that the RTL instantiates
  grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_S\?L\b' "${files[@]}" | sort -u \
    | awk -v out="$out/flavours.v" -f tests/occ/kit_flavours.awk - "${cell_models[@]}" || fail "cell models"
  sources=(tests/xcheck/rxeq_xcheck_tb.sv "$out/rxeq_xcheck_registers.sv" "${files[@]}" "${sram_models[@]}"
           "$out/flavours.v" "${cell_models[@]}")
fi

# Compile and run. Icarus has no concurrent assertions, and the bench runs the
# RTL's assertions, so they are left out here.
iverilog -g2012 -gno-assertions -o "$out/xcheck_tb.vvp" -s rxeq_xcheck_tb "${icarus_args[@]}" "${sources[@]}" \
  >"$out/compile.log" 2>&1 \
  || { grep -v "sorry" "$out/compile.log" | head -20; fail "compilation, see $out/compile.log"; }
timeout 1200 vvp -n "$out/xcheck_tb.vvp" "${plusargs[@]}" +seed=1 >"$out/xcheck_sim.log" 2>&1
status=$?
grep -v "unknown data register" "$out/xcheck_sim.log" | grep "^XCHECK\|^ERROR" | grep -v "^XCHECK \(PASS\|FAIL\)" | cut -c1-300 | tail -40
test $status -ne 124 || fail "simulation timed out after 1200 s"
test $status -eq 0 || fail "simulator exit $status"

# Every line must be one that the testbench writes
unknown=$(grep -v -E '^(XCHECK|ERROR |ERROR: control register |.*: \$finish called at )' "$out/xcheck_sim.log" | head -n 1)
test -z "$unknown" || fail "unexpected line in $out/xcheck_sim.log: $unknown"
verdict=$(grep -m 1 '^XCHECK FAIL' "$out/xcheck_sim.log" | sed 's/^XCHECK FAIL (\(.*\))$/\1/')
test -z "$verdict" || fail "$verdict, see $out/xcheck_sim.log"
tail -n 3 "$out/xcheck_sim.log" | grep "^XCHECK PASS$" || fail "no verdict, see $out/xcheck_sim.log"
