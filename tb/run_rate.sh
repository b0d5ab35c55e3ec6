#!/usr/bin/env bash
# ============================================================================
# run_rate.sh  Clip-vertex rate of the testbench at several lane counts
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
threads=4
period_ns=1.176
lane_counts=("$@")
[ ${#lane_counts[@]} -gt 0 ] || lane_counts=(2 4 6)

cd "$root"

kinds=(one_plane two_planes four_planes)
misses=0

for lanes in "${lane_counts[@]}"; do
  out=$root/build/rate/L$lanes
  mkdir -p "$out"

  # ---------------------------------------------------------------- build
  # Verilator's -G reaches only the top module, which is the testbench, so
  # the lane count is set in a copy of the block's top file
  sed "s/parameter int L = 2\$/parameter int L = $lanes/" rtl/zermatt_clp.sv > "$out/zermatt_clp.sv"
  if ! grep -q "parameter int L = $lanes\$" "$out/zermatt_clp.sv"; then
    echo "cannot set L = $lanes in a copy of rtl/zermatt_clp.sv"
    exit 1
  fi

  sources=(rtl/zclp_pkg.sv)
  for file in rtl/*.sv; do
    case $file in
      rtl/zclp_pkg.sv|rtl/zermatt_clp.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
  sources+=("$out/zermatt_clp.sv" sim/models/*.sv)

  # The kit ships no model of its low-Vt clock gate
  if ! grep -qs 'module ICGx2_ASAP7_75t_L' rtl/*.sv sim/models/*.sv; then
    cat > "$out/icg_model.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    sources+=("$out/icg_model.sv")
  fi
  sources+=(tb/zermatt_clp_tb.sv)

  echo "building L = $lanes in $out/obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
         -j "$threads" --build-jobs "$threads" \
         --top-module zermatt_clp_tb -Mdir "$out/obj" -o zermatt_clp_tb \
         "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    exit 1
  fi

  # ---------------------------------------------------------------- runs
  for kind in "${kinds[@]}"; do
    log=$out/$kind.log
    "$out/obj/zermatt_clp_tb" +test=clip_rate +kind=$kind +seed=31 +period_ns=$period_ns > "$log" 2>&1
    milli=$(sed -n "s/^FIGURE clip_rate_${kind}_milli //p" "$log")
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ -z "$milli" ]; then
      echo "MISS clip_rate $lanes $kind no figure, see $log"
      misses=$((misses + 1))
      continue
    fi
    figure=$(printf '%d.%03d' $((milli / 1000)) $((milli % 1000)))
    limit=$(printf '%d.%03d' $((96 / lanes)) $((96000 / lanes % 1000)))
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=meets
    else
      result=misses
    fi
    printf 'L %d  %-12s %8s cycles per new vertex  limit %s  %s\n' "$lanes" "$kind" "$figure" "$limit" "$result"
    if [ $result = misses ]; then
      echo "MISS clip_rate $lanes $kind $figure"
      misses=$((misses + 1))
    fi
  done
done

[ $misses -eq 0 ]
