#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation of every chain of a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/zermatt_clp/base
reports=$root/build/flow/reports/asap7/zermatt_clp/base

usage() {
  cat <<EOF
usage: scan_shift_sim.sh [options] [DATABASE.odb|NETLIST.v]
  default database    $results/6_final.odb
  --chains FILE       chain list (default $reports/scan_chains.txt)
  --chain C           run chain C only
  --fault KIND        polarity: expect the wrong polarity on the chain
                      length: expect one flop more on the chain
                      (chain 1 unless --chain is given)
EOF
}

source=$results/6_final.odb
chains_file=$reports/scan_chains.txt
fault=""
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --chains)      chains_file=$2; shift 2 ;;
    --chain)       only=$2; shift 2 ;;
    --fault)       fault=$2; shift 2 ;;
    -h|--help)     usage; exit 0 ;;
    -*)            usage; echo "scan_shift_sim: unknown option $1"; exit 1 ;;
    *)             source=$1; shift ;;
  esac
done
case $fault in
  ""|polarity|length) ;;
  *) echo "scan_shift_sim: unknown fault '$fault'"; exit 1 ;;
esac
[ -n "$fault" ] && [ -z "$only" ] && only=1

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in iverilog vvp python3 openroad; do
  command -v $tool > /dev/null || { echo "scan_shift_sim: $tool is not on PATH"; exit 1; }
done
[ -f "$source" ] || { echo "scan_shift_sim: $source does not exist"; exit 1; }
[ -f "$chains_file" ] || { echo "scan_shift_sim: $chains_file does not exist"; exit 1; }

name=$(basename "${source%.*}")
work=$root/build/gatesim/scan/$name${only:+_chain$only}${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift_sim: $source, chains from $chains_file, work in $work"

# Four simulations at a time unless SCAN_SIM_THREADS says otherwise, one
# thread each
threads=${SCAN_SIM_THREADS:-4}
margin=256
chains=8

# ============================================================================
# Chain list
# ============================================================================

# Each flop inverts the scan data and a lockup latch does not, so a chain
# inverts when it holds an odd number of flops.
if ! awk -v chains=$chains -v out="$work/chains.txt" '
  /^#/ || /^$/ { next }
  /^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+$/ {
    chain = $2
    if (chain in length_of) { print "chain " chain " is listed twice"; bad = 1 }
    length_of[chain] = $5; flops[chain] = 0; lockups[chain] = 0
    next
  }
  /^  [^ ]+ flop$/   && chain != "" { flops[chain]++; next }
  /^  [^ ]+ lockup$/ && chain != "" { lockups[chain]++; next }
  { print "line " NR " not understood: " $0; bad = 1 }
  END {
    for (c = 0; c < chains; c++) {
      if (!(c in length_of)) { print "chain " c " is missing"; bad = 1; continue }
      if (flops[c] != length_of[c]) { print "chain " c " lists " flops[c] " flops for length " length_of[c]; bad = 1 }
      print c, length_of[c], lockups[c], length_of[c] % 2 > out
    }
    exit bad
  }' "$chains_file"; then
  echo "scan_shift_sim: FAIL, the chain list cannot be used"
  exit 1
fi
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/chains.txt")
cycles=$((longest + margin))

# ============================================================================
# Netlist, cell models and one shift cone per chain
# ============================================================================

"$root/scripts/gate_netlist.sh" "$source" "$work/netlist.v" || exit 1

models=("$stdcell"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/empty.v)
python3 "$root/tests/scan/cell_functions.py" "$work/cells.v" "${models[@]}" || exit 1
python3 "$root/tests/scan/scan_netlist.py" "$work/netlist.v" "$work" --chains $chains --models "${models[@]}" \
  | tee "$work/cones.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "scan_shift_sim: FAIL, the netlist cannot be cut into cones"; exit 1; }

# ============================================================================
# Shift runs
# ============================================================================

run_chain() {
  local chain=$1 length=$2 invert=$3
  iverilog -g2012 -o "$work/chain_$chain.vvp" -s scan_shift_tb \
    "$work/scan_cone_$chain.v" "$work/cells.v" "$root/tests/scan/scan_shift_tb.sv" \
    > "$work/chain_$chain.build.log" 2>&1 || { echo 1 > "$work/chain_$chain.rc"; return; }
  timeout 900 vvp -n "$work/chain_$chain.vvp" +chain=$chain +length=$length +invert=$invert \
    +cycles=$cycles +period_ns=10 > "$work/chain_$chain.log" 2>&1
  echo $? > "$work/chain_$chain.rc"
}

start=$(date +%s)
selected=()
while read -r chain length lockups invert; do
  [ -z "$only" ] || [ "$chain" = "$only" ] || continue
  if [ -n "$fault" ]; then
    case $fault in
      polarity) invert=$((1 - invert)) ;;
      length)   length=$((length + 1)) ;;
    esac
    echo "scan_shift_sim: fault on chain $chain, expecting $length flops and polarity $invert"
  fi
  selected+=("$chain $length $lockups $invert")
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n
  done
  run_chain "$chain" "$length" "$invert" &
done < "$work/chains.txt"
wait
[ ${#selected[@]} -gt 0 ] || { echo "scan_shift_sim: FAIL, no chain $only to run"; exit 1; }

# ============================================================================
# Results
# ============================================================================

failed=0
unjudged=()
printf '\n%-6s %7s %8s %9s %9s %11s  %s\n' chain flops lockups polarity compared mismatches result
for entry in "${selected[@]}"; do
  read -r chain length lockups invert <<< "$entry"
  log=$work/chain_$chain.log
  rc=$(cat "$work/chain_$chain.rc" 2>/dev/null || echo 1)
  counts=$(grep -oE '[0-9]+ bits compared, [0-9]+ mismatches' "$log" 2>/dev/null | tail -n 1)
  compared=$(echo "$counts" | awk '{print $1}')
  mismatches=$(echo "$counts" | awk '{print $4}')
  [ -n "$counts" ] || unjudged+=("$chain")
  # The netlist's order must be the chain list's, which the test patterns
  # are built from: a chain of the right length can still hold its flops in
  # another order.
  awk -v chain="$chain" '
    /^chain / { current = $2; next }
    current == chain && NF == 2 { gsub(/\\/, "", $1); print $1, $2 }' "$chains_file" > "$work/list_order_$chain.txt"
  order=same
  if ! cmp -s "$work/list_order_$chain.txt" "$work/scan_order_$chain.txt"; then
    order=$(diff "$work/list_order_$chain.txt" "$work/scan_order_$chain.txt" | grep -c '^[<>]')
  fi
  if [ "$rc" = 0 ] && grep -q "^SCAN PASS chain $chain\$" "$log" && [ "$order" = same ]; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-6s %7s %8s %9s %9s %11s  %s\n' "$chain" "$length" "$lockups" \
    "$([ "$invert" = 1 ] && echo inverted || echo true)" "${compared:--}" "${mismatches:--}" "$result"
  if [ $result = FAIL ]; then
    grep -m 3 -E 'scan_out|SCAN FAIL|error|Error' "$log" "$work/chain_$chain.build.log" 2>/dev/null | sed 's/^/       /'
    if [ "$order" != same ]; then
      echo "       order differs from the chain list in $order lines:"
      diff "$work/list_order_$chain.txt" "$work/scan_order_$chain.txt" | grep -m 4 '^[<>]' | sed 's/^/         /'
    fi
  fi
done
echo
echo "scan_shift_sim: $cycles shift cycles per chain at 100 MHz, $(( $(date +%s) - start )) s"

# A chain that ended before its comparison (a bench that did not build, a
# time-out) is not measured, and the figure says so rather than count it
if [ ${#unjudged[@]} -ne 0 ]; then
  printf 'FIGURE %-24s %8s     FAIL  chains %s ended before the comparison\n' \
    scan_failed_chains - "${unjudged[*]}"
else
  printf 'FIGURE %-24s %8d chains  %-4s  limit 0 chains  %d chains, %d shift cycles\n' \
    scan_failed_chains $failed "$([ $failed -eq 0 ] && echo ok || echo FAIL)" ${#selected[@]} $cycles
fi

if [ $failed -ne 0 ]; then
  echo "scan_shift_sim: FAIL, $failed of ${#selected[@]} chains"
  exit 1
fi
[ ${#selected[@]} -eq 1 ] && echo "scan_shift_sim: PASS, chain ${selected[0]%% *}" \
  || echo "scan_shift_sim: PASS, ${#selected[@]} chains"
