#!/usr/bin/env bash
# ============================================================================
# build_bench.sh  Build the testbench at one lane count
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:?lane count}
out=${2:?output folder}
threads=${BENCH_THREADS:-4}

case $lanes in
  [2-6]) ;;
  *)     echo "L = $lanes is outside 2 to 6"; exit 2 ;;
esac

cd "$root"
mkdir -p "$out"

# ---------------------------------------------------------------- sources
# Verilator's -G reaches only the top module, which is the testbench, and
# the sign-off bench may not override a parameter of dut. Another lane count
# is therefore set in a copy of the block's top file.
top=rtl/zermatt_clp.sv
if ! grep -q "parameter int L = $lanes\$" $top; then
  top=$out/zermatt_clp.sv
  sed "s/parameter int L = [0-9]*\$/parameter int L = $lanes/" rtl/zermatt_clp.sv > "$top"
  if ! grep -q "parameter int L = $lanes\$" "$top"; then
    echo "cannot set L = $lanes in a copy of rtl/zermatt_clp.sv"
    exit 1
  fi
fi

sources=(rtl/zclp_pkg.sv)
for file in rtl/*.sv; do
  case $file in
    rtl/zclp_pkg.sv|rtl/zermatt_clp.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$top" sim/models/*.sv)

# The kit ships no model of its low-Vt clock gate, so a behavioural one is
# written here when no project file provides it
if ! grep -qs 'module ICGx2_ASAP7_75t_L' rtl/*.sv sim/models/*.sv; then
  cat > "$out/icg_model.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  sources+=("$out/icg_model.sv")
  echo "note: ICGx2_ASAP7_75t_L has no model in the project, using $out/icg_model.sv"
fi
sources+=(tb/zermatt_clp_tb.sv)

# ---------------------------------------------------------------- build
echo "building L = $lanes in $out/obj"
# The RTL's assertions are compiled in, so that a run fails on any of them
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -j "$threads" --build-jobs "$threads" \
       --top-module zermatt_clp_tb -Mdir "$out/obj" -o zermatt_clp_tb \
       "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi
