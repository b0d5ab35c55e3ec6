#!/usr/bin/env bash
# ============================================================================
# lint.sh  Verilator lint and Yosys read of the control units
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/control
OUT=${BUILD:-$ROOT/build/unit_control}/lint
mkdir -p "$OUT"
cd "$ROOT"

COMMON="rtl/zclp_pkg.sv rtl/zclp_fifo.sv rtl/zclp_skid.sv"
if [[ -f rtl/zclp_fp_fma.sv ]]; then
  FMA=rtl/zclp_fp_fma.sv
else
  FMA=$HERE/fma_timing_stub.sv
fi

status=0
for top in zclp_fifo zclp_skid zclp_intake zclp_outcode_table zclp_classifier zclp_allocator zclp_order zclp_retire; do
  files="$COMMON rtl/$top.sv"
  [[ $top == zclp_fifo || $top == zclp_skid ]] && files="rtl/zclp_pkg.sv rtl/zclp_fifo.sv rtl/zclp_skid.sv"
  [[ $top == zclp_intake ]] && files="$files $FMA"
  if verilator --lint-only -Wall "$HERE/lint.vlt" $files --top-module $top > "$OUT/$top.lint.log" 2>&1; then
    lint=clean
  else
    lint=WARNINGS; status=1
  fi
  if TMPDIR=/tmp yosys -q -p "read_slang $files; hierarchy -top $top; proc; check -assert" \
       > "$OUT/$top.yosys.log" 2>&1; then
    ys=ok
  else
    ys=FAILED; status=1
  fi
  printf "%-20s lint %-9s yosys %s\n" "$top" "$lint" "$ys"
done
exit $status
