#!/usr/bin/env bash
# ============================================================================
# synth.sh  Synthesis, cell count and stage timing of the FP units
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fp/synth
lib_dir=$work/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$lib_dir"

# Liberty files, LVT at the slow corner
for lib in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  [ -f "$lib_dir/asap7sc7p5t_$lib.lib" ] || gunzip -c "$nldm/asap7sc7p5t_$lib.lib.gz" > "$lib_dir/asap7sc7p5t_$lib.lib"
done
cp -f "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib_dir/"

# Package copy at the datapath depths, so that no result delay stages are
# counted
sed -e 's/\(FMA_LATENCY *= *\)[0-9]*;/\14;/' -e 's/\(DIV_LATENCY *= *\)[0-9]*;/\112;/' \
  "$root/rtl/zclp_pkg.sv" > "$work/zclp_pkg_datapath.sv"

# Stage labels by clock gate enable
fma_stages='in_valid 1 valid_q[0] 2 valid_q[1] 3 valid_q[2] 4'
div_stages='in_valid 1'
for stage in $(seq 0 10); do
  div_stages="$div_stages valid_q[$stage] $((stage + 2))"
done

run_unit() {
  local unit=$1
  local out=$work/$unit
  local stages=$fma_stages
  [ "$unit" = div ] && stages=$div_stages
  mkdir -p "$out"
  FP_TOP=zclp_fp_$unit FP_OUT=$out FP_LIB_DIR=$lib_dir \
    FP_SOURCES="$work/zclp_pkg_datapath.sv $root/rtl/zclp_fp_$unit.sv" \
    yosys -c "$root/tests/fp/synth_fp.tcl" > "$out/yosys.log" 2>&1
  FP_TOP=zclp_fp_$unit FP_OUT=$out FP_LIB_DIR=$lib_dir FP_STAGE_ENABLES="$stages" \
    sta -no_init -exit "$root/tests/fp/sta_fp.tcl" 2>&1 | grep -v '^Warning' > "$out/sta.log"
  FP_TOP=zclp_fp_$unit FP_OUT=$out FP_LIB_DIR=$lib_dir FP_STAGE_ENABLES="$stages" \
    openroad -no_init -exit "$root/tests/fp/repair_fp.tcl" > "$out/repair.log" 2>&1
}

pids=()
for unit in fma div; do
  run_unit $unit &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || { echo "synthesis or STA failed, see $work"; exit 1; }

for unit in fma div; do
  out=$work/$unit
  cells=$(awk '/cells$/ { print $1; exit }' "$out/zclp_fp_$unit.stat.txt")
  flops=$(awk '/DFF/ && /ASAP7/ { n += $1 } END { print n }' "$out/zclp_fp_$unit.stat.txt")
  gates=$(awk '/ICG/ && /ASAP7/ { n += $1 } END { print n + 0 }' "$out/zclp_fp_$unit.stat.txt")
  echo "== zclp_fp_$unit: $cells cells, $flops flip-flops, $gates clock gates"
  echo "-- mapped netlist"
  sed -n '/^stage /,/^wns/p' "$out/sta.log"
  echo "-- after gate sizing toward 800 ps, no wires"
  sed -n '/^stage /,/^valid/p' "$out/repair.log"
done
