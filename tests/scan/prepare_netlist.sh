#!/usr/bin/env bash
# Icarus copy of a netlist or database: tests/scan/prepare_netlist.sh NETLIST.v|DATABASE.odb FOLDER
# Writes FOLDER/netlist_sim.v and FOLDER/flops_delayed.v; run from the project root.
set -euo pipefail

netlist=$1
work=$2
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
macro_models=(tb/models/fakeregfile_32x46.v tb/models/fakeram_32x46.v tb/models/fakeram7_256x32.v)

error() {
  echo "$*" >&2
  exit 1
}

seq_file=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[[ -n $seq_file ]] || error "no sequential cell models in $FLOW_HOME"
for file in "$netlist" tests/scan/unique_names.awk tests/scan/write_netlist.tcl "${macro_models[@]}"; do
  [[ -f $file ]] || error "missing $file"
done
mkdir -p "$work"

# Netlist from a database
if [[ $netlist == *.odb ]]; then
  command -v openroad >/dev/null || error "missing tool openroad"
  NETLIST_DATABASE=$netlist NETLIST_OUT=$work/netlist.v \
    timeout 600 openroad -exit -no_init -no_splash -threads 4 tests/scan/write_netlist.tcl >"$work/write_netlist.log" 2>&1 ||
    error "openroad could not write the netlist (see $work/write_netlist.log)"
  netlist=$work/netlist.v
  [[ -s $netlist ]] || error "openroad wrote no netlist (see $work/write_netlist.log)"
fi

# OpenROAD writes an instance under the name of a net when both were created
# so (the SRAM clock buffers), which Icarus rejects. Such instances get a
# suffix in the simulation copy.
rm -f "$work/renamed.txt"
awk -v renamed="$work/renamed.txt" -f tests/scan/unique_names.awk "$netlist" "$netlist" >"$work/netlist_unique.v" ||
  error "could not read $netlist"
if [[ -s $work/renamed.txt ]]; then
  echo "note: $(wc -l <"$work/renamed.txt") instances share a net's name and were renamed (see $work/renamed.txt)"
fi

# Cells of every Vt map to the RVT models. Every flop gets 10 ps of
# clock-to-output delay, because in a zero-delay run a flop on a deeper clock
# branch can take its neighbour's new value on the same edge.
rm -f "$work/flops.txt"
touch "$work/flops.txt"
awk -v flops="$work/flops.txt" '
  /^ [A-Za-z][A-Za-z0-9_]* / && $1 ~ /_ASAP7_75t_(R|L|SL)$/ {
    base = $1
    sub(/_ASAP7_75t_(R|L|SL)$/, "", base)
    cell = base "_ASAP7_75t_R"
    if (base ~ /^(DFF|SDF)/) {
      cell = cell "_delayed"
      print base >> flops
    }
    sub(/^ [A-Za-z0-9_]+ /, " " cell " ")
  }
  { print }
' "$work/netlist_unique.v" >"$work/netlist_sim.v"
rm "$work/netlist_unique.v"
sort -u -o "$work/flops.txt" "$work/flops.txt"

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
    ' "$seq_file" || error "no model for ${base}_ASAP7_75t_R in $seq_file"
  done <"$work/flops.txt"
} >"$work/flops_delayed.v"

# Every macro needs a model
for macro in $(awk '/^ [A-Za-z][A-Za-z0-9_]* / && $1 !~ /_ASAP7_75t_/ && $1 !~ /^(assign|wire|input|output|inout)$/ { print $1 }' "$netlist" | sort -u); do
  grep -q "^module $macro\b" "${macro_models[@]}" || error "no model for $macro"
done
