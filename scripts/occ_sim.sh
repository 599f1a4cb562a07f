#!/usr/bin/env bash
# OCC zero-delay netlist simulation: scripts/occ_sim.sh [NETLIST.v|DATABASE.odb|--synth] [+seed=N] [+trials=N] [+break=RULE]
# GRADE (mission or fast) sets the dsp_clk period of the simulation.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OCC_OUT:-build/checks/occ}
netlist=build/flow/results/asap7/rxeq_slice/eco/6_final.v
synthesize=0
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    --synth) synthesize=1 ;;
    -*) echo "OCC SIM FAIL (unknown option $argument)"; exit 1 ;;
    *) netlist=$argument ;;
  esac
done

fail() {
  echo "OCC SIM FAIL ($*)"
  exit 1
}

export TMPDIR=/tmp
: "${FLOW_HOME:?FLOW_HOME is not set}"
# dsp_clk at the grade's period (mission 941.176 ps, fast 903.529 ps)
case "${GRADE:-}" in
  mission) dsp_period=941.176 ;;
  fast) dsp_period=903.529 ;;
  *) fail "GRADE is '${GRADE:-}', not mission or fast" ;;
esac
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in rtl/rxeq_sync.sv rtl/rxeq_clock_gate.sv rtl/rxeq_clock_mux.sv rtl/rxeq_occ.sv \
            tests/occ/rxeq_occ_pair.sv tests/occ/synth.tcl tests/occ/extract.tcl tests/occ/kit_flavours.awk \
            tests/occ/rxeq_occ_channel.sv tests/occ/rxeq_occ_tb.sv tests/scan/unique_names.awk \
            tests/scan/write_netlist.tcl; do
  test -f "$file" || fail "missing file $file"
done
if [ $synthesize -eq 0 ]; then
  test -f "$netlist" || fail "missing netlist $netlist"
  if [[ $(realpath "$netlist") == $(realpath -m "$out")/* ]]; then
    fail "the netlist lies in the output folder $out, which is emptied first"
  fi
fi
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${cell_models[@]}"; do
  test -f "$file" || fail "missing cell models $file"
done
rm -rf "$out"
mkdir -p "$out"

# Netlist: the routed one by default, a database's, or both OCCs synthesized on their own
if [ $synthesize -eq 1 ]; then
  netlist=$out/rxeq_occ_pair.v
  OCC_ROOT=$PWD OCC_OUT=$out timeout 600 yosys -q -l "$out/synth.log" -c tests/occ/synth.tcl \
    || fail "synthesis, see $out/synth.log"
elif [[ $netlist == *.odb ]]; then
  command -v openroad >/dev/null || fail "missing tool openroad"
  NETLIST_DATABASE=$netlist NETLIST_OUT=$out/netlist.v \
    timeout 600 openroad -exit -no_init -no_splash -threads 4 tests/scan/write_netlist.tcl >"$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $netlist, see $out/write_netlist.log"
  netlist=$out/netlist.v
fi
echo "OCC netlist: $netlist"

# The OCCs are judged in the netlist that is handed off, which has its chains
# stitched: scan flops on scan_en and a lock-up latch at each domain change
if [ $synthesize -eq 0 ]; then
  scan_flops=$(grep -c '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "$netlist")
  lockup_latches=$(grep -c '^ *DLL[A-Za-z0-9]*_ASAP7_75t_[A-Z]* *scan_lockup' "$netlist")
  echo "OCC netlist holds $scan_flops scan flops and $lockup_latches lock-up latches"
  [ "$scan_flops" -gt 0 ] && [ "$lockup_latches" -gt 0 ] || fail "$netlist is not the scan-inserted netlist"
fi

# Yosys, like Icarus, rejects an instance named as a net, which OpenROAD writes
# for the SRAM clock buffers. Such instances get a suffix in this copy.
awk -v renamed="$out/renamed.txt" -f tests/scan/unique_names.awk "$netlist" "$netlist" >"$out/netlist_unique.v" \
  || fail "could not read $netlist"

# Each OCC is cut out as the input cone of its clock output (dsp_clock, in_clock)
OCC_NETLIST=$out/netlist_unique.v OCC_OUT=$out timeout 600 yosys -q -l "$out/extract.log" -c tests/occ/extract.tcl \
  || fail "cutting the OCCs out of $netlist, see $out/extract.log"
rm "$out/netlist_unique.v"
for name in dsp in; do
  cut=$out/occ_${name}_cut.v
  cells=$(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_\(R\|L\|SL\) ' "$cut")
  gates=$(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$cut" | tr -d ' ' | sort | uniq -c | awk '{ printf " %s x%d", $2, $1 }')
  flops=$(grep -c '^ *DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "$cut")
  echo "OCC $name cut: $cells cells, $flops flops, clock gate$gates"
  [ -n "$gates" ] || fail "no clock gate in the cut of the $name OCC"
done

# The kit models are RVT only. Other flavours get a wrapper around the RVT cell
# of the same function, written here from the model's own port list.
grep -ho '^ *[A-Za-z0-9]*_ASAP7_75t_S\?L ' "$out"/occ_*_cut.v | sort -u \
  | awk -v out="$out/flavours.v" -f tests/occ/kit_flavours.awk - "${cell_models[@]}" || fail "cell models"

# Compile and run
iverilog -g2012 -DOCC_DSP_PERIOD=$dsp_period -o "$out/occ_tb.vvp" -s rxeq_occ_tb \
  tests/occ/rxeq_occ_tb.sv tests/occ/rxeq_occ_channel.sv \
  "$out/occ_dsp_cut.v" "$out/occ_in_cut.v" "$out/flavours.v" "${cell_models[@]}" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compilation, see $out/compile.log"; }
timeout 1200 vvp -n "$out/occ_tb.vvp" "${plusargs[@]}" +seed=1 +trials=300 >"$out/occ_sim.log" 2>&1
status=$?
grep -v '\$finish called\|^OCC SIM ' "$out/occ_sim.log" | tail -40
test $status -ne 124 || fail "simulation timed out after 1200 s"
test $status -eq 0 || fail "simulator exit $status"

# Every line must be one that the testbench writes
unknown=$(grep -v -E '^(OCC (bench|dsp|in): |ERROR |TESTER|OCC SIM (PASS|FAIL)|.*: \$finish called at )' "$out/occ_sim.log" | head -n 1)
test -z "$unknown" || fail "unexpected line in $out/occ_sim.log: $unknown"
verdict=$(grep -m 1 '^OCC SIM FAIL' "$out/occ_sim.log" | sed 's/^OCC SIM FAIL (\(.*\))$/\1/')
test -z "$verdict" || fail "$verdict, see $out/occ_sim.log"
tail -n 3 "$out/occ_sim.log" | grep "^OCC SIM PASS$" || fail "no verdict, see $out/occ_sim.log"
