#!/usr/bin/env bash
# Scan shift simulation of a placed or final netlist through every chain.
# Usage: scripts/scan_shift_sim.sh [NETLIST.v|DATABASE.odb] [scan_chains.txt]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/rxeq_slice/base
netlist=${1:-$results/6_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=${SCAN_SIM_DIR:-build/scan/sim}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(tb/models/fakeregfile_32x46.v tb/models/fakeram_32x46.v tb/models/fakeram7_256x32.v)
bench=tests/scan/scan_shift_tb.sv

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Inputs and tools
for file in "$netlist" "$chains" "$bench" "${models[@]}"; do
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
rm -rf "$work"
mkdir -p "$work"

# Netlist from a database
if [[ $netlist == *.odb ]]; then
  command -v openroad >/dev/null || fail "missing tool openroad"
  cat >"$work/write_netlist.tcl" <<EOF
read_db $netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signal 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!\$signal} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
  openroad -exit -no_init -no_splash -threads 4 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist (see $work/write_netlist.log)"
  netlist=$work/netlist.v
  [[ -s $netlist ]] || fail "openroad wrote no netlist (see $work/write_netlist.log)"
fi

# Cells of every Vt map to the RVT models. Every flop gets 10 ps of
# clock-to-output delay, because in a zero-delay run a flop on a deeper clock
# branch can take its neighbour's new value on the same edge.
awk '
  /^ [A-Za-z][A-Za-z0-9_]* / && $1 ~ /_ASAP7_75t_(R|L|SL)$/ {
    base = $1
    sub(/_ASAP7_75t_(R|L|SL)$/, "", base)
    cell = base "_ASAP7_75t_R"
    if (base ~ /^(DFF|SDF)/) {
      cell = cell "_delayed"
      print base >> "'"$work"'/flops.txt"
    }
    sub(/^ [A-Za-z0-9_]+ /, " " cell " ")
  }
  { print }
' "$netlist" >"$work/netlist_sim.v"
touch "$work/flops.txt"
sort -u -o "$work/flops.txt" "$work/flops.txt"

seq_file=${kit_files[3]}
{
  echo '`timescale 1ns/1ps'
  while read -r base; do
    awk -v name="${base}_ASAP7_75t_R" '
      $1 == "module" && $2 == name { found = 1; next }
      found && $1 == "output" { outputs = $0; next }
      found && $1 == "input" { inputs = $0; exit }
      END {
        if (!found || outputs == "" || inputs == "") { exit 1 }
        gsub(/[;,]/, " ", outputs)
        gsub(/[;,]/, " ", inputs)
        split(outputs, out_list)
        split(inputs, in_list)
        output = out_list[2]
        printf "module %s_delayed (%s", name, output
        for (i = 2; i in in_list; i++) printf ", %s", in_list[i]
        printf ");\n  output %s;\n  input", output
        for (i = 2; i in in_list; i++) printf "%s %s", (i > 2 ? "," : ""), in_list[i]
        printf ";\n  wire cell_output;\n  %s kit_cell (.%s(cell_output)", name, output
        for (i = 2; i in in_list; i++) printf ", .%s(%s)", in_list[i], in_list[i]
        printf ");\n  assign #0.01 %s = cell_output;\nendmodule\n", output
      }
    ' "$seq_file" || fail "no model for ${base}_ASAP7_75t_R in $seq_file"
  done <"$work/flops.txt"
} >"$work/flops_delayed.v"

# Every macro needs a model
for macro in $(awk '/^ [A-Za-z][A-Za-z0-9_]* / && $1 !~ /_ASAP7_75t_/ && $1 != "assign" && $1 != "wire" && $1 != "input" && $1 != "output" { print $1 }' "$netlist" | sort -u); do
  grep -q "^module $macro\b" "${models[@]}" || fail "no model for $macro"
done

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

# Build and run
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$bench" "$work/netlist_sim.v" "$work/flops_delayed.v" "${kit_files[@]}" "${models[@]}" \
  >"$work/compile.log" 2>&1 || fail "compile failed (see $work/compile.log)"
status=0
timeout 300 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" >"$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
[[ $status -eq 0 ]] || fail "simulator exit code $status"
grep -q '^SCAN PASS' "$work/sim.log" && ! grep -q 'SCAN FAIL' "$work/sim.log" || fail "see $work/sim.log"
