#!/usr/bin/env bash
# Input buffer, OCC and SRAM model unit benches: Verilator, then four-state runs under Icarus
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${OUT:-build/io/unit}
mkdir -p "$out"

# Kit cells used in the RTL, from the kit's own models under their SLVT names
cells="$out/cells_slvt.v"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
  for cell in ICGx1 AO22x2 INVx2; do
    cat "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v |
      awk -v name="${cell}_ASAP7_75t_R" '
        /^`timescale/ { head = $0 "\n"; next }
        /^`celldefine/ { head = head $0 "\n"; next }
        $1 == "module" && $2 == name { keep = 1; printf "%s", head }
        keep { print }
        keep && /^endmodule/ { print "`endcelldefine"; keep = 0 }
        /^`endcelldefine/ { head = "" }'
  done
  sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_*.v
} | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > "$cells"
for cell in ICGx1 AO22x2 INVx2; do
  grep -q "^module ${cell}_ASAP7_75t_SL " "$cells" || { echo "no kit model for $cell"; exit 1; }
done

occ=("$cells" rtl/rxeq_sync.sv rtl/rxeq_clock_gate.sv rtl/rxeq_clock_mux.sv rtl/rxeq_occ.sv tests/unit/io/occ_tb.sv)
sram=(tb/models/fakeregfile_32x46.v tb/models/fakeram_32x46.v tb/models/fakeram7_256x32.v
      rtl/rxeq_sram_1r1w_32x46.sv rtl/rxeq_sram_1p_32x46.sv rtl/rxeq_sram_1p_256x32.sv tests/unit/io/sram_tb.sv)
buffer=(tb/models/fakeregfile_32x46.v rtl/rxeq_sram_1r1w_32x46.sv rtl/rxeq_in_writer.sv rtl/rxeq_in_reader.sv
        rtl/rxeq_in_buffer.sv rtl/rxeq_reset_sync.sv tests/unit/io/in_buffer_tb.sv)

verilate() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "$top" \
    -Mdir "$out/obj_$name" -o "$name" "$@" > "$out/${name}_build.log" 2>&1 \
    || { echo "$name: build failed, see $out/${name}_build.log"; exit 1; }
}

icarus() {
  local name=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/${name}_build.log" 2>&1 \
    || { echo "$name: build failed, see $out/${name}_build.log"; exit 1; }
}

passed=0
failed=0
run() {
  local name=$1
  shift
  local joined="$*"
  local log="$out/${name}_${joined// /_}.log"
  local command=("$out/obj_$name/$name")
  [[ -f "$out/$name.vvp" ]] && command=(vvp -n "$out/$name.vvp")
  if "${command[@]}" "$@" > "$log" 2>&1 && grep -q "UNIT PASS" "$log" && ! grep -q "ERROR" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name $joined: $(grep -E '^(occ|sram|in_buffer):' "$log" | sed 's/^[a-z_]*: //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name $joined, see $log"
  fi
}

rm -f "$out"/*.vvp
verilate occ_tb occ_tb "${occ[@]}"
verilate sram_tb sram_tb "${sram[@]}"
verilate in_buffer_tb in_buffer_tb rtl/rxeq_sync.sv "${buffer[@]}"
# The same bench with synchronizers that add up to a cycle of random delay per bit
verilate in_buffer_jitter_tb in_buffer_tb tests/unit/io/rxeq_sync_jitter.sv "${buffer[@]}"
icarus occ_icarus "${occ[@]}"
icarus sram_icarus "${sram[@]}"
# Icarus cannot build the concurrent assertion reader_state_one_bit in rxeq_in_reader, so it skips it
# and only the Verilator runs check that assertion.
icarus in_buffer_icarus -gsupported-assertions rtl/rxeq_sync.sv "${buffer[@]}"

for seed in 1 2 3; do
  run occ_tb +seed=$seed +period_ps=941
  run occ_tb +seed=$seed +period_ps=904
  run occ_tb +seed=$seed +period_ps=1600
done
run sram_tb +seed=1

# dsp_clk at the mission's grade and at the fast grade
mission=941.176
fast=903.529
for period in $mission $fast; do
  for mode in workload periodic full burst errors error_storm in_reset dsp_reset both_resets fast_clock; do
    for seed in 1 2 3; do
      run in_buffer_tb +mode=$mode +seed=$seed +dsp_period_ps=$period
      run in_buffer_jitter_tb +mode=$mode +seed=$seed +dsp_period_ps=$period
    done
  done
done

# Always-valid source over the clock ratio range, beyond the two grades' own full runs (1.7 and
# 1.7708). The writer's backlog model drains a nominal 1.7 dsp_clk cycles per in_clk cycle, so with
# in_clk 60 ppm fast (ratio 1.6999) it runs ahead of the reader by about 0.002 cycles a block until
# the re-alignment pulls it back. The runs there take 3,000 blocks, so that such growth shows. The
# specification's range ends at 1.84; at 1.85 a synchronizer that resolves late already makes the
# reader wait a cycle now and then.
for seed in 1 2 3; do
  for bench in in_buffer_tb in_buffer_jitter_tb; do
    run $bench +mode=full +seed=$seed +dsp_period_ps=$mission +drift_ppm=-60 +blocks=3000
    run $bench +mode=full +seed=$seed +dsp_period_ps=$fast +drift_ppm=-60
    for ratio in 1.80 1.84; do
      run $bench +mode=full +seed=$seed +dsp_period_ps=$(awk -v ratio=$ratio 'BEGIN { printf "%.3f", 1600 / ratio }')
    done
  done
done

run occ_icarus +seed=1 +period_ps=941
run occ_icarus +seed=2 +period_ps=1600
run sram_icarus +seed=2
for period in $mission $fast; do
  for mode in workload full in_reset dsp_reset both_resets error_storm; do
    run in_buffer_icarus +mode=$mode +seed=4 +dsp_period_ps=$period
  done
done

echo "io: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
