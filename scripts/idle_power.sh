#!/usr/bin/env bash
# ============================================================================
# idle_power.sh  Idle over sustained standard-cell power of a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/zermatt_clp/base

usage() {
  cat <<EOF
usage: idle_power.sh [options] [DATABASE.odb]
  default database     $results/6_final.odb
                       the SDC and SPEF of the same name are read from beside it
  --limit PCT          largest idle power in percent of sustained power (default 15)
  --idle-cycles N      clk cycles at the end of the idle phase to measure (default 1000)
EOF
}

source=$results/6_final.odb
limit=15
idle_cycles=1000
while [ $# -gt 0 ]; do
  case $1 in
    --limit)       limit=$2; shift 2 ;;
    --idle-cycles) idle_cycles=$2; shift 2 ;;
    -h|--help)     usage; exit 0 ;;
    -*)            usage; echo "idle_power: unknown option $1"; exit 1 ;;
    *)             source=$1; shift ;;
  esac
done

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in verilator openroad python3; do
  command -v $tool > /dev/null || { echo "idle_power: $tool is not on PATH"; exit 1; }
done
case $source in
  *.odb) ;;
  *) echo "idle_power: $source is not a database (.odb)"; exit 1 ;;
esac
[ -f "$source" ] || { echo "idle_power: $source does not exist"; exit 1; }
sdc=${source%.odb}.sdc
spef=${source%.odb}.spef
[ -f "$sdc" ] || { echo "idle_power: $sdc does not exist"; exit 1; }
[ -f "$spef" ] || spef=""

name=$(basename "${source%.*}")
work=$root/build/gatesim/power/$name
mkdir -p "$work"
echo "idle_power: $source, work in $work"

# The build's jobs; more serve only where nothing large runs beside it
threads=${ZCLP_GATE_THREADS:-4}
period_ns=1.176

# ============================================================================
# Gate-level testbench
# ============================================================================

"$root/scripts/gate_netlist.sh" "$source" "$work/netlist.v" zermatt_clp_netlist || exit 1

# The cell functions of the PDK models, with a clock-to-output delay on
# every flop and latch (see tests/scan/cell_functions.py). With the models
# as shipped, Verilator lets a flop on a deeper clock branch take its
# predecessor's new data.
models=("$stdcell"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/empty.v)
python3 "$root/tests/scan/cell_functions.py" "$work/cells.v" "${models[@]}" || exit 1

sources=("$work/netlist.v" "$work/cells.v" "$root"/sim/models/*.sv
         "$root/tb/zermatt_clp_gate.sv" "$root/tb/zermatt_clp_tb.sv")

# The whole netlist builds in about half an hour, so the build is kept and
# redone only when a source or a flag changes. Verilator alone takes 3.4 GB
# and the compilers more, so the build must not run beside detailed routing
# (31 GB at its peak on this block), or the kernel kills one of them.
#
# Signals whose names begin with an underscore are traced too, since most
# nets of the netlist are named so. The C++ is compiled at -O0, which builds
# in half the time of the default and runs two times slower. At -O1 a single
# trace file takes 20 minutes.
flags=(--binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style
       --output-split-cfuncs 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
       -j $threads --build-jobs $threads --top-module zermatt_clp_tb)
stamp=$( (cat "${sources[@]}"; echo "${flags[*]}") | md5sum | cut -d' ' -f1)
if [ -x "$work/obj/tb" ] && [ "$(cat "$work/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "idle_power: testbench build is up to date"
else
  echo "idle_power: building the gate-level testbench in $work/obj"
  rm -rf "$work/obj"
  build_start=$(date +%s)
  if ! verilator "${flags[@]}" -Mdir "$work/obj" -o tb "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -n 20
    echo "idle_power: FAIL, the testbench does not build, see $work/build.log"
    exit 1
  fi
  echo "$stamp" > "$work/obj/stamp"
  echo "idle_power: built in $(( $(date +%s) - build_start )) s"
fi

# ============================================================================
# Workload run and windows
# ============================================================================

# The testbench reads its cases relative to the repository
cd "$root"

# The activity is kept with the build, so that a second run (another limit,
# say) repeats only the power analysis
activity_key="$stamp $idle_cycles"
if [ "$(cat "$work/activity.stamp" 2>/dev/null)" = "$activity_key" ] \
   && [ -s "$work/idle_pins.saif" ] && [ -s "$work/sustained_pins.saif" ]; then
  fresh=0
  echo "idle_power: activity of both windows is up to date"
else
  fresh=1
  rm -f "$work/activity.stamp"
  run_start=$(date +%s)
  timeout 3600 "$work/obj/tb" +test=workload +period_ns=$period_ns > "$work/workload.log" 2>&1
  rc=$?
  last=$(grep -v '^- ' "$work/workload.log" | tail -n 1)
  if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal' "$work/workload.log"
    echo "idle_power: FAIL, the workload run does not pass on the netlist, see $work/workload.log"
    exit 1
  fi
  echo "idle_power: workload run passes on the netlist in $(( $(date +%s) - run_start )) s"
fi

figure() {
  local value
  value=$(awk -v key="$1" '$1 == "FIGURE" && $2 == key { print $3 }' "$work/workload.log")
  [ -n "$value" ] || { echo "idle_power: FAIL, no FIGURE $1 in the workload run" >&2; exit 1; }
  echo "$value"
}
idle_end=$(figure idle_end_ns) || exit 1
busy_start=$(figure unclipped_start_ns) || exit 1
busy_end=$(figure unclipped_end_ns) || exit 1
idle_start=$(awk -v end="$idle_end" -v n="$idle_cycles" -v t=$period_ns 'BEGIN { printf "%.3f", end - n * t }')
echo "idle_power: idle window $idle_start to $idle_end ns (the last $idle_cycles cycles of the idle phase)"
echo "idle_power: sustained window $busy_start to $busy_end ns (the unclipped phase)"

# ============================================================================
# Activity of each window
# ============================================================================

window_run() {
  local window=$1 start=$2 end=$3
  timeout 3600 "$work/obj/tb" +test=workload +period_ns=$period_ns +saif="$work/$window.saif" \
    +saif_start_ns="$start" +saif_end_ns="$end" > "$work/$window.log" 2>&1
  echo $? > "$work/$window.rc"
}

# Net activity onto cell pins, with DURATION set to the window (see
# tests/scan/saif_pins.py)
pins_saif() {
  local window=$1 start=$2 end=$3
  python3 "$root/tests/scan/saif_pins.py" "$work/$window.saif" "$work/netlist.v" "$work/${window}_pins.saif" \
    --scope zermatt_clp_tb/dut/u_netlist --models "$work/cells.v" \
    --start-ps "$(awk -v t="$start" 'BEGIN { printf "%d", t * 1000 + 0.5 }')" \
    --end-ps "$(awk -v t="$end" 'BEGIN { printf "%d", t * 1000 + 0.5 }')" | sed "s/^/$window: /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "idle_power: FAIL, the $window activity cannot be mapped to pins"; exit 1; }
}

if [ $fresh = 1 ]; then
  rm -f "$work"/*.saif
  window_run idle "$idle_start" "$idle_end" &
  window_run sustained "$busy_start" "$busy_end" &
  wait
  for window in idle sustained; do
    grep -q 'activity window closed' "$work/$window.log" && [ -s "$work/$window.saif" ] \
      || { echo "idle_power: FAIL, no activity for the $window window, see $work/$window.log"; exit 1; }
  done
  pins_saif idle "$idle_start" "$idle_end"
  pins_saif sustained "$busy_start" "$busy_end"
  echo "$activity_key" > "$work/activity.stamp"
fi

# ============================================================================
# Power
# ============================================================================

ZCLP_POWER_ODB=$source ZCLP_POWER_SDC=$sdc ZCLP_POWER_SPEF=$spef \
ZCLP_POWER_SCOPE=zermatt_clp_tb/dut/u_netlist \
ZCLP_POWER_WINDOWS="idle $work/idle_pins.saif sustained $work/sustained_pins.saif" \
  timeout 3600 openroad -no_init -exit -threads 1 "$root/scripts/idle_power.tcl" > "$work/power.log" 2>&1
rc=$?
grep -E '^power:|^breakdown |_clock_tree_mw|Annotated|^(Sequential|Combinational|Clock|Macro|Pad|Total) ' "$work/power.log"
if [ $rc -ne 0 ] || grep -q 'POWER FAIL' "$work/power.log"; then
  grep -E 'POWER FAIL|Error' "$work/power.log" | head -n 5
  echo "idle_power: FAIL, the power analysis did not complete, see $work/power.log"
  exit 1
fi

# Each window must annotate most pins, or the power rests on guessed activity
annotated=$(grep -oE 'Annotated [0-9]+ pin activities' "$work/power.log" | awk '{print $2}' | tr '\n' ' ')
read -r idle_pins busy_pins extra <<< "$annotated"
if [ -z "${idle_pins:-}" ] || [ -z "${busy_pins:-}" ] || [ -n "${extra:-}" ] \
   || [ "$idle_pins" -lt 100000 ] || [ "$busy_pins" -lt 100000 ]; then
  echo "idle_power: FAIL, pin activities annotated per window: $annotated(100000 at least)"
  exit 1
fi

idle_mw=$(awk '$1 == "POWER" && $2 == "idle" { print $3 }' "$work/power.log")
busy_mw=$(awk '$1 == "POWER" && $2 == "sustained" { print $3 }' "$work/power.log")
if [ -z "$idle_mw" ] || [ -z "$busy_mw" ]; then
  echo "idle_power: FAIL, no power figure in $work/power.log"
  exit 1
fi

awk -v idle="$idle_mw" -v busy="$busy_mw" -v limit="$limit" -v spef="${spef:-none}" '
  BEGIN {
    if (busy <= 0) { print "idle_power: FAIL, sustained power is " busy " mW"; exit 1 }
    ratio = 100 * idle / busy
    printf "FIGURE idle_power_mw %.3f\n", idle
    printf "FIGURE sustained_power_mw %.3f\n", busy
    printf "FIGURE idle_power_ratio_pct %.2f %s (limit %s%%)\n", ratio, ratio <= limit ? "ok" : "FAIL", limit
    print "note: standard cells only, the 20 SRAM macros are excluded; typical corner; parasitics " spef
    print "note: an estimate, since the SRAM macros have typical-only views (their pin loads and clock pins)"
    exit ratio <= limit ? 0 : 1
  }'
