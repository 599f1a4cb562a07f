#!/bin/sh
# Unit benches of the AXI slave, the register file and the dispersion filter (Verilator), built and run
# under build/cfg. The filter vectors come from the reference model.
set -u
cd "$(dirname "$0")/../../.."
out=build/cfg
python=${PYTHON:-python3}
mkdir -p $out

filter="rtl/rxeq_cd_filter.sv rtl/rxeq_cd_product.sv rtl/rxeq_cd_booth.sv rtl/rxeq_cd_rows.sv rtl/rxeq_cd_reduce.sv
        rtl/rxeq_cd_adder.sv rtl/rxeq_sram_1p_32x46.sv tb/models/fakeram_32x46.v"
product="rtl/rxeq_cd_product.sv rtl/rxeq_cd_booth.sv rtl/rxeq_cd_rows.sv rtl/rxeq_cd_reduce.sv rtl/rxeq_cd_adder.sv"

$python tests/unit/cfg/make_filter_vectors.py --out $out/filter_vectors || exit 1

passed=0
failed=0

bench() {
  top=$1
  shift
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module $top -Mdir $out/$top "$@" > $out/$top.build.log 2>&1; then
    echo "$top: build failed, see $out/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  $out/$top/V$top +vectors=$out/filter_vectors > $out/$top.log 2>&1
  if [ "$(grep -c '^BENCH PASS$' $out/$top.log)" = 1 ] && ! grep -q 'BENCH FAIL\|^ERROR' $out/$top.log; then
    echo "$top: pass"
    passed=$((passed + 1))
  else
    echo "$top: FAIL, see $out/$top.log"
    grep -m 5 '^ERROR' $out/$top.log
    failed=$((failed + 1))
  fi
}

bench axi_regs_tb rtl/rxeq_axi_slave.sv rtl/rxeq_regs.sv $filter tests/unit/cfg/axi_regs_tb.sv
bench cd_filter_tb $filter tests/unit/cfg/cd_filter_tb.sv
bench cd_product_tb $product tests/unit/cfg/cd_product_tb.sv

echo "$passed passed, $failed failed"
[ $failed = 0 ]
