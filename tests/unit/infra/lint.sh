#!/usr/bin/env bash
# ============================================================================
# lint.sh  Verilator lint and Yosys read check of the infrastructure units
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

models=sim/models
icg=tests/unit/infra/icg_model.sv
status=0

# Unused package constants are reported once per unit and are not findings
lint() {
  local top=$1
  shift
  local out
  out=$(verilator --lint-only -Wall rtl/zclp_pkg.sv "$@" --top-module "$top" 2>&1 \
        | grep -E '^%(Warning|Error)' | grep -v -e 'UNUSEDPARAM: rtl/zclp_pkg.sv' -e 'Exiting due to')
  if [ -n "$out" ]; then
    echo "lint $top: FAIL"
    echo "$out"
    status=1
  else
    echo "lint $top: clean"
  fi
}

yosys_check() {
  local top=$1
  shift
  if TMPDIR=/tmp yosys -q -p "read_slang rtl/zclp_pkg.sv $*; hierarchy -top $top; proc; check -assert; select -assert-none t:\$dlatch t:\$adff t:\$adffe" \
       > /tmp/yosys_infra_$$.log 2>&1; then
    echo "yosys $top: ok"
  else
    echo "yosys $top: FAIL"
    tail -20 /tmp/yosys_infra_$$.log
    status=1
  fi
  rm -f /tmp/yosys_infra_$$.log
}

lint zclp_sram_256x34  rtl/zclp_sram_256x34.sv  $models/fakeram7_256x34.sv
lint zclp_sram_256x128 rtl/zclp_sram_256x128.sv $models/fakeram_256x128.sv
lint zclp_sram_64x256  rtl/zclp_sram_64x256.sv  $models/fakeram7_64x256.sv
lint zclp_rf_64x64     rtl/zclp_rf_64x64.sv     $models/fakeregfile_64x64.sv
lint zclp_clock_gate   rtl/zclp_clock_gate.sv   -Wno-DECLFILENAME $icg
lint zclp_sync         rtl/zclp_sync.sv
lint zclp_reset_sync   rtl/zclp_reset_sync.sv
lint zclp_ring_store   rtl/zclp_ring_store.sv rtl/zclp_sram_256x34.sv rtl/zclp_sram_256x128.sv \
                       $models/fakeram7_256x34.sv $models/fakeram_256x128.sv
lint zclp_clip_store   rtl/zclp_clip_store.sv rtl/zclp_sram_64x256.sv $models/fakeram7_64x256.sv
lint zclp_read_port    rtl/zclp_read_port.sv
lint zclp_regs         rtl/zclp_regs.sv rtl/zclp_reg_bridge.sv rtl/zclp_sync.sv
for model in fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do
  lint $model $models/$model.sv
done

yosys_check zclp_sram_256x34  rtl/zclp_sram_256x34.sv  $models/fakeram7_256x34.sv
yosys_check zclp_sram_256x128 rtl/zclp_sram_256x128.sv $models/fakeram_256x128.sv
yosys_check zclp_sram_64x256  rtl/zclp_sram_64x256.sv  $models/fakeram7_64x256.sv
yosys_check zclp_rf_64x64     rtl/zclp_rf_64x64.sv     $models/fakeregfile_64x64.sv
yosys_check zclp_clock_gate   rtl/zclp_clock_gate.sv   tests/unit/infra/icg_blackbox.sv
yosys_check zclp_sync         rtl/zclp_sync.sv
yosys_check zclp_reset_sync   rtl/zclp_reset_sync.sv
yosys_check zclp_ring_store   rtl/zclp_ring_store.sv rtl/zclp_sram_256x34.sv rtl/zclp_sram_256x128.sv \
                              $models/fakeram7_256x34.sv $models/fakeram_256x128.sv
yosys_check zclp_clip_store   rtl/zclp_clip_store.sv rtl/zclp_sram_64x256.sv $models/fakeram7_64x256.sv
yosys_check zclp_read_port    rtl/zclp_read_port.sv
yosys_check zclp_regs         rtl/zclp_regs.sv rtl/zclp_reg_bridge.sv rtl/zclp_sync.sv

exit $status
