#!/usr/bin/env bash
# Scan shift simulation of a placed or final netlist through every chain.
# Usage: scripts/scan_shift_sim.sh [--break CHAIN] [NETLIST.v|DATABASE.odb] [scan_chains.txt]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/rxeq_slice/base
broken_chain=""
positional=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --break)
      [[ ${2:-} =~ ^[0-9]+$ ]] || { echo "SCAN FAIL: --break needs a chain number"; exit 1; }
      broken_chain=$2
      shift 2
      ;;
    -*) echo "SCAN FAIL: unknown option $1"; exit 1 ;;
    *) positional+=("$1"); shift ;;
  esac
done
[[ ${#positional[@]} -le 2 ]] || { echo "SCAN FAIL: too many arguments"; exit 1; }
netlist=${positional[0]:-$results/6_final.v}
chains=${positional[1]:-$(dirname "$netlist")/scan_chains.txt}
work=${SCAN_SIM_DIR:-build/checks/scan}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(tb/models/fakeregfile_32x46.v tb/models/fakeram_32x46.v tb/models/fakeram7_256x32.v)
bench=tests/scan/scan_shift_tb.sv

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}
trap 'echo "SCAN FAIL: command at line $LINENO of $0 failed"' ERR

# Inputs and tools
for file in "$netlist" "$chains" "$bench" tests/scan/prepare_netlist.sh "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
kit_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [[ -n $file ]] || fail "no $group cell models in $cells"
  kit_files+=("$file")
done
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ $(realpath "$netlist") != $(realpath -m "$work")/* ]] || fail "$netlist lies in $work, which is emptied first"
rm -rf "$work"
mkdir -p "$work"

# Simulation copy of the netlist, written from the database if one is given
bash tests/scan/prepare_netlist.sh "$netlist" "$work" 2>"$work/prepare.log" ||
  fail "netlist copy: $(tail -n 1 "$work/prepare.log") (see $work/prepare.log)"

# Lengths and inversions from the chain order, one SDFH (inverting) per flop
awk '
  /^#/ || NF == 0 { next }
  {
    if ($1 != chains || $2 != NF - 2) { bad = 1 }
    length_of[chains++] = $2
  }
  END {
    if (bad || chains != 24) { exit 1 }
    for (i = 0; i < 24; i++) printf "%x\n", length_of[i]
    for (i = 0; i < 24; i++) printf "%x\n", length_of[i]
  }
' "$chains" >"$work/chains.hex" || fail "$chains does not list chains 0 to 23 with their lengths"

awk '
  $1 ~ /^SDFH/ { flops++ }
  $1 ~ /^ICG/ { gates++ }
  $1 ~ /^DLL/ && $2 ~ /^scan_lockup_/ { latches++ }
  END { printf "netlist: %d scan flops, %d clock gates, %d lock-up latches\n", flops, gates, latches }
' "$work/netlist_sim.v"

# Bad input on request: the middle flop of one chain is bypassed, so that
# chain comes out one flop and one inversion short
if [[ -n $broken_chain ]]; then
  awk -v chain="$broken_chain" -v chains="$chains" '
    FNR == 1 && NR == 1 {
      while ((getline line < chains) > 0) {
        count = split(line, fields, " ")
        if (fields[1] == chain && line !~ /^#/) {
          middle = int(fields[2] / 2) + 2
          skipped = fields[middle]
          receiver = fields[middle + 1]
        }
      }
      if (receiver == "") { exit 1 }
      sub(/^[a-z]+:/, "", skipped)
      sub(/^[a-z]+:/, "", receiver)
      gsub(/\\/, "", skipped)
      gsub(/\\/, "", receiver)
    }
    /^ [A-Za-z0-9_]+ [^ ]/ {
      name = $2
      sub(/^\\/, "", name)
      current = name
    }
    FNR == NR {
      if (current == skipped && match($0, /\.SI\([^)]*\)/)) {
        input = substr($0, RSTART, RLENGTH)
      }
      next
    }
    current == receiver && input != "" && match($0, /\.SI\([^)]*\)/) {
      $0 = substr($0, 1, RSTART - 1) input substr($0, RSTART + RLENGTH)
      done = 1
    }
    { print }
    END { if (!done) exit 1 }
  ' "$work/netlist_sim.v" "$work/netlist_sim.v" >"$work/netlist_broken.v" ||
    fail "could not bypass a flop of chain $broken_chain"
  mv "$work/netlist_broken.v" "$work/netlist_sim.v"
  echo "note: chain $broken_chain has its middle flop bypassed, so this run must fail"
fi

# Build and run
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$bench" "$work/netlist_sim.v" "$work/flops_delayed.v" "${kit_files[@]}" "${models[@]}" \
  >"$work/compile.log" 2>&1 || fail "compile failed (see $work/compile.log)"
status=0
timeout 600 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" >"$work/sim.log" 2>&1 || status=$?
grep -v -e '\$finish called' -e '^SCAN PASS' -e '^SCAN FAIL' "$work/sim.log" || true
[[ $status -ne 124 ]] || fail "simulation timed out after 600 s"
[[ $status -eq 0 ]] || fail "simulator exit code $status"

# Every line of the log must be one that the testbench writes
unknown=$(grep -v -E '^(chain +[0-9]+: |SCAN PASS: |SCAN FAIL: |.*: \$finish called at )' "$work/sim.log" | head -n 1 || true)
[[ -z $unknown ]] || fail "unexpected line in $work/sim.log: $unknown"
verdict=$(grep -m 1 '^SCAN FAIL: ' "$work/sim.log" | sed 's/^SCAN FAIL: //' || true)
[[ -z $verdict ]] || fail "$verdict (see $work/sim.log)"
[[ $(grep -c -E '^chain +[0-9]+: [0-9]+ flops.*, pass$' "$work/sim.log") -eq 24 ]] || fail "not every chain passed (see $work/sim.log)"
grep '^SCAN PASS' "$work/sim.log" || fail "no verdict (see $work/sim.log)"
