#!/usr/bin/env bash
# OCC zero-delay netlist simulation: scripts/occ_sim.sh [NETLIST] [+seed=N] [+trials=N] [+break=RULE]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OCC_OUT:-build/checks/occ}
netlist=""
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) netlist=$argument ;;
  esac
done

fail() {
  echo "OCC SIM FAIL ($*)"
  exit 1
}

export TMPDIR=/tmp
: "${FLOW_HOME:?FLOW_HOME is not set}"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in rtl/rxeq_sync.sv rtl/rxeq_clock_gate.sv rtl/rxeq_clock_mux.sv rtl/rxeq_occ.sv \
            tests/occ/rxeq_occ_pair.sv tests/occ/synth.tcl tests/occ/extract.tcl tests/occ/kit_flavours.awk \
            tests/occ/rxeq_occ_channel.sv tests/occ/rxeq_occ_tb.sv ${netlist:+"$netlist"}; do
  test -f "$file" || fail "missing file $file"
done
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${cell_models[@]}"; do
  test -f "$file" || fail "missing cell models $file"
done

if [ -n "$netlist" ] && [[ $(realpath "$netlist") == $(realpath -m "$out")/* ]]; then
  fail "the netlist lies in the output folder $out, which is emptied first"
fi
rm -rf "$out"
mkdir -p "$out"

# Netlist, by default both OCCs synthesized on their own
# Each OCC is then cut out as the input cone of its clock output (dsp_clock, in_clock).
if [ -z "$netlist" ]; then
  netlist=$out/rxeq_occ_pair.v
  OCC_ROOT=$PWD OCC_OUT=$out yosys -q -l "$out/synth.log" -c tests/occ/synth.tcl \
    || fail "synthesis, see $out/synth.log"
fi
echo "OCC netlist: $netlist"
OCC_NETLIST=$netlist OCC_OUT=$out yosys -q -l "$out/extract.log" -c tests/occ/extract.tcl \
  || fail "cutting the OCCs out of $netlist, see $out/extract.log"

# The kit models are RVT only. Other flavours get a wrapper around the RVT cell
# of the same function, written here from the model's own port list.
grep -ho '^ *[A-Za-z0-9]*_ASAP7_75t_S\?L ' "$out"/occ_*_cut.v | sort -u \
  | awk -v out="$out/flavours.v" -f tests/occ/kit_flavours.awk - "${cell_models[@]}" || fail "cell models"

# Compile and run
iverilog -g2012 -o "$out/occ_tb.vvp" -s rxeq_occ_tb \
  tests/occ/rxeq_occ_tb.sv tests/occ/rxeq_occ_channel.sv \
  "$out/occ_dsp_cut.v" "$out/occ_in_cut.v" "$out/flavours.v" "${cell_models[@]}" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compilation, see $out/compile.log"; }
vvp -n "$out/occ_tb.vvp" "${plusargs[@]}" +seed=1 +trials=300 >"$out/occ_sim.log" 2>&1
status=$?
grep -v "^VCD\|sorry: ifnone" "$out/occ_sim.log" | grep -v '\$finish called' | tail -40
test $status -eq 0 || fail "simulator exit $status"
tail -n 3 "$out/occ_sim.log" | grep -q "^OCC SIM PASS$" || fail "see $out/occ_sim.log"
