#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh  Four-state reset check of a Zermatt-CLP netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/zermatt_clp/base

usage() {
  cat <<EOF
usage: reset_xcheck.sh [options] [DATABASE.odb|NETLIST.v]
  default database    $results/6_final.odb
  --release ORDER     minimum: each reset for seven cycles of its own clock
                      together: both for seven cfg_clk cycles, released together
                      both (the default): one run of each
  --fault KIND        early: judge the outputs from time 0, before reset
                      flop: force the D input of one flop to X during reset
                      (with --release together unless given)
  --flop NAME         the flop of the flop fault (default $default_flop)
EOF
}

default_flop=u_regs.u_bridge.copy_needed_reg
source=$results/6_final.odb
fault=""
flop=$default_flop
release=""
while [ $# -gt 0 ]; do
  case $1 in
    --release) release=$2; shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    --flop)    flop=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; echo "reset_xcheck: unknown option $1"; exit 1 ;;
    *)         source=$1; shift ;;
  esac
done
case $fault in
  ""|early|flop) ;;
  *) echo "reset_xcheck: unknown fault '$fault'"; exit 1 ;;
esac
[ -n "$release" ] || release=$([ -n "$fault" ] && echo together || echo both)
case $release in
  minimum|together) orders=("$release") ;;
  both)             orders=(minimum together) ;;
  *) echo "reset_xcheck: unknown release order '$release'"; exit 1 ;;
esac

: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in iverilog vvp python3 openroad; do
  command -v $tool > /dev/null || { echo "reset_xcheck: $tool is not on PATH"; exit 1; }
done
[ -f "$source" ] || { echo "reset_xcheck: $source does not exist"; exit 1; }

name=$(basename "${source%.*}")
work=$root/build/gatesim/reset/${name}_$release${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"
echo "reset_xcheck: $source, work in $work"

# ============================================================================
# Netlist and bench
# ============================================================================

"$root/scripts/gate_netlist.sh" "$source" "$work/netlist.v" || exit 1

# The cell functions of the PDK models, with a clock-to-output delay on
# every flop and latch (see tests/scan/cell_functions.py)
models=("$stdcell"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/empty.v)
python3 "$root/tests/scan/cell_functions.py" "$work/cells.v" "${models[@]}" || exit 1

sources=("$work/netlist.v" "$work/cells.v" "$root"/sim/models/*.sv "$root/tb/zermatt_clp_reset_tb.sv")
tops=(-s zermatt_clp_reset_tb)

# A flop without its reset: D is X from time 0 until four clk edges after
# rst_n rises, which covers every edge at which the synchronized reset is high
if [ "$fault" = flop ]; then
  instance=${flop//\\/}
  [[ $instance =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || instance="\\$instance "
  grep -qF " $instance (" "$work/netlist.v" || { echo "reset_xcheck: no flop $flop in the netlist"; exit 1; }
  cat > "$work/reset_fault.sv" <<EOF
module reset_fault;
  initial begin
    force zermatt_clp_reset_tb.dut.$instance.D = 1'bx;
    @(posedge zermatt_clp_reset_tb.rst_n);
    repeat (4) @(posedge zermatt_clp_reset_tb.clk);
    release zermatt_clp_reset_tb.dut.$instance.D;
    \$display("fault: D of $flop was X until %0.3f ns", \$realtime);
  end
endmodule
EOF
  sources+=("$work/reset_fault.sv")
  tops+=(-s reset_fault)
fi

if ! iverilog -g2012 -o "$work/reset.vvp" "${tops[@]}" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | head -n 20
  echo "reset_xcheck: FAIL, the bench does not build"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

extra=()
[ "$fault" = early ] && extra=(+check_from_ns=0)

failed=0
unjudged=()
for order in "${orders[@]}"; do
  log=$work/$order.log
  timeout 600 vvp -n "$work/reset.vvp" +release="$order" ${extra[@]+"${extra[@]}"} > "$log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] && grep -q '^XCHECK PASS$' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  grep -qE '^XCHECK (PASS|FAIL)$' "$log" || unjudged+=("$order")
  echo
  echo "---- release $order${fault:+ with fault $fault}: $result"
  grep -E 'released|fault:|STATUS|unknown in|is [xz] at|must be|samples' "$log" | sed 's/^/  /'
done
echo

# A run that stopped before the bench's verdict (a crash, a time-out) is not
# measured, and the figure says so rather than count it
if [ ${#unjudged[@]} -ne 0 ]; then
  printf 'FIGURE %-24s %8s     FAIL  release %s ended without a verdict\n' \
    reset_failed_runs - "${unjudged[*]}"
else
  printf 'FIGURE %-24s %8d runs  %-4s  limit 0 runs  release %s%s\n' \
    reset_failed_runs $failed "$([ $failed -eq 0 ] && echo ok || echo FAIL)" "${orders[*]}" "${fault:+, fault $fault}"
fi

if [ $failed -ne 0 ]; then
  echo "reset_xcheck: FAIL, $failed of ${#orders[@]} runs"
  exit 1
fi
echo "reset_xcheck: PASS, release ${orders[*]}"
