#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the infrastructure unit testbenches
# ============================================================================
# Usage: run.sh [stores|regs|small|all|selfcheck] [plusargs...]
set -u
cd "$(dirname "$0")/../../.."

build=build/unit_infra
models=sim/models
which=${1:-all}
shift || true
status=0

build_tb() {
  local name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" --Mdir "$build/$name" -o "$name" \
    rtl/zclp_pkg.sv "$@" tests/unit/infra/$name.sv > "$build/$name.build.log" 2>&1 \
    || { echo "build $name: FAIL"; tail -30 "$build/$name.build.log"; return 1; }
}

run_tb() {
  local name=$1
  shift
  local log="$build/$name.log"
  "$build/$name/$name" "$@" > "$log" 2>&1
  if grep -q "^PASS $name" "$log"; then
    echo "$name $*: PASS ($(grep -E '^(reads|accesses)' "$log"))"
  else
    echo "$name $*: FAIL"
    grep -E 'ERROR|FAIL|%Error' "$log" | head -20
    status=1
  fi
}

mkdir -p "$build"

if [ "$which" = stores ] || [ "$which" = all ]; then
  build_tb tb_stores rtl/zclp_read_port.sv rtl/zclp_ring_store.sv rtl/zclp_clip_store.sv \
    rtl/zclp_sram_256x34.sv rtl/zclp_sram_256x128.sv rtl/zclp_sram_64x256.sv \
    $models/fakeram7_256x34.sv $models/fakeram_256x128.sv $models/fakeram7_64x256.sv || status=1
  if [ $status -eq 0 ]; then
    if [ $# -gt 0 ]; then
      run_tb tb_stores "$@"
    else
      for seed in 1 2 3; do
        run_tb tb_stores +seed=$seed
      done
    fi
  fi
fi

if [ "$which" = small ] || [ "$which" = all ]; then
  small_status=0
  build_tb tb_small rtl/zclp_reset_sync.sv rtl/zclp_sync.sv rtl/zclp_clock_gate.sv rtl/zclp_rf_64x64.sv \
    rtl/zclp_sram_256x34.sv rtl/zclp_sram_256x128.sv rtl/zclp_sram_64x256.sv \
    $models/fakeram7_256x34.sv $models/fakeram_256x128.sv $models/fakeram7_64x256.sv \
    $models/fakeregfile_64x64.sv tests/unit/infra/icg_model.sv || { small_status=1; status=1; }
  if [ $small_status -eq 0 ]; then
    run_tb tb_small "${@:-+seed=1}"
  fi
fi

if [ "$which" = regs ] || [ "$which" = all ]; then
  regs_status=0
  build_tb tb_regs rtl/zclp_regs.sv rtl/zclp_reg_bridge.sv rtl/zclp_sync.sv rtl/zclp_reset_sync.sv \
    || { regs_status=1; status=1; }
  if [ $regs_status -eq 0 ]; then
    if [ $# -gt 0 ]; then
      run_tb tb_regs "$@"
    else
      for seed in 1 2 3; do
        run_tb tb_regs +seed=$seed
      done
    fi
  fi
fi

# Each bench must fail on a deliberately wrong expectation
expect_fail() {
  local name=$1
  shift
  local log="$build/$name.bad.log"
  "$build/$name/$name" "$@" > "$log" 2>&1
  if grep -q "^FAIL $name" "$log"; then
    echo "$name $*: fails as intended: $(grep -m1 ERROR "$log")"
  else
    echo "$name $*: did NOT fail"
    status=1
  fi
}

if [ "$which" = selfcheck ]; then
  for tb in tb_stores tb_regs tb_small; do
    [ -x "$build/$tb/$tb" ] || { echo "$tb not built; run.sh all first"; exit 1; }
  done
  expect_fail tb_stores +seed=1 +bad=1
  expect_fail tb_stores +seed=1 +bad=2
  expect_fail tb_regs +seed=1 +bad=1
  expect_fail tb_regs +seed=1 +bad=2
  expect_fail tb_small +seed=1 +bad=1
  expect_fail tb_small +seed=1 +bad=2
fi

exit $status
