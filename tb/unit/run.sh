#!/usr/bin/env bash
set -euo pipefail

out=${OUT:-build/unit}
mkdir -p "$out"

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top "$top" \
    -Mdir "$out/$top" -o "$top" "$@" sim/ICGx1_ASAP7_75t_R.v rtl/qpe_clock_gate.sv > "$out/$top.build.log" 2>&1 \
    || { echo "$top: build failed, see $out/$top.build.log" >&2; return 1; }
  "$out/$top/$top" > "$out/$top.log" 2>&1 || { tail -5 "$out/$top.log" >&2; echo "$top: FAIL" >&2; return 1; }
  grep -q "^$top: PASS" "$out/$top.log" || { echo "$top: no PASS line" >&2; return 1; }
  grep "^$top: PASS" "$out/$top.log"
}

status=0
run_bench qpe_chacha_tb tb/unit/qpe_chacha_tb.sv rtl/qpe_chacha.sv rtl/qpe_chacha_qr.sv \
  rtl/qpe_prefix_adder.sv || status=1
run_bench qpe_poly1305_tb tb/unit/qpe_poly1305_tb.sv rtl/qpe_poly1305.sv rtl/qpe_poly1305_final.sv \
  rtl/qpe_csa_tree.sv rtl/qpe_prefix_adder.sv || status=1
run_bench qpe_counters_tb tb/unit/qpe_counters_tb.sv rtl/qpe_counters.sv || status=1
exit $status
