#!/usr/bin/env bash
# Transform unit benches: vectors from the reference model, then each bench under Verilator and Icarus
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${OUT:-build/fft/unit}
seed=${SEED:-1}
blocks=${BLOCKS:-120}
mkdir -p "$out"

python3 tests/unit/fft/make_vectors.py --out "$out/vectors" --seed "$seed" --blocks "$blocks"

# The SRAM wrapper and its macro model once they exist, else the stand-in
if [[ -f rtl/rxeq_sram_1r1w_32x46.sv && -f tb/models/fakeregfile_32x46.v ]]; then
  sram=(tb/models/fakeregfile_32x46.v rtl/rxeq_sram_1r1w_32x46.sv)
else
  sram=(tests/unit/fft/rxeq_sram_1r1w_32x46_standin.sv)
fi

shared=(rtl/rxeq_butterfly.sv rtl/rxeq_butterfly_inverse.sv rtl/rxeq_butterfly_real.sv
        rtl/rxeq_commutator.sv rtl/rxeq_commutator_ram.sv rtl/rxeq_twiddle_table.sv rtl/rxeq_twiddle.sv)

status=0
for unit in fft ifft; do
  case $unit in
    fft) sources=(rtl/rxeq_fft.sv) ;;
    ifft) sources=(rtl/rxeq_ifft_reorder.sv rtl/rxeq_ifft.sv) ;;
  esac
  files=("${sram[@]}" "${shared[@]}" "${sources[@]}" tests/unit/fft/${unit}_tb.sv)
  stimulus=$(wc -l < "$out/vectors/${unit}_stimulus.hex")
  expected=$(wc -l < "$out/vectors/${unit}_expected.hex")
  arguments=(+vectors="$out/vectors" +stimulus_count="$stimulus" +expected_count="$expected")

  # Two-state, Verilator
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ${unit}_tb \
    -Mdir "$out/obj_$unit" -o ${unit}_tb "${files[@]}" > "$out/${unit}_build.log" 2>&1 \
    || { echo "$unit: Verilator build failed, see $out/${unit}_build.log"; status=1; continue; }
  "$out/obj_$unit/${unit}_tb" "${arguments[@]}" +verilator+seed+"$seed" | tee "$out/${unit}_run.log"
  grep -q "UNIT PASS" "$out/${unit}_run.log" || status=1

  # Four-state, Icarus
  iverilog -g2012 -o "$out/${unit}_icarus" -s ${unit}_tb "${files[@]}" > "$out/${unit}_icarus_build.log" 2>&1 \
    || { echo "$unit: Icarus build failed, see $out/${unit}_icarus_build.log"; status=1; continue; }
  vvp -n "$out/${unit}_icarus" "${arguments[@]}" | tee "$out/${unit}_icarus_run.log"
  grep -q "UNIT PASS" "$out/${unit}_icarus_run.log" || status=1
done
exit $status
