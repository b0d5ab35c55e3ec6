#!/usr/bin/env bash
# ============================================================================
# gate_netlist.sh  Simulation netlist from a database or netlist
# ============================================================================

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: gate_netlist.sh DATABASE.odb|NETLIST.v OUT.v [MODULE]"
  exit 1
fi
source=$1
out=$2
module=${3:-zermatt_clp}

[ -f "$source" ] || { echo "gate_netlist: $source does not exist"; exit 1; }
mkdir -p "$(dirname "$out")"

case $source in
  *.odb)
    script=$out.write.tcl
    printf 'read_db {%s}\nwrite_verilog {%s}\nexit\n' "$source" "$out.raw" > "$script"
    openroad -no_init -exit -threads 1 "$script" > "$out.write.log" 2>&1 \
      || { tail -n 20 "$out.write.log"; echo "gate_netlist: write_verilog failed"; exit 1; }
    raw=$out.raw
    ;;
  *.v)
    raw=$source
    ;;
  *)
    echo "gate_netlist: $source is neither a database (.odb) nor a netlist (.v)"
    exit 1
    ;;
esac

# The PDK ships Verilog models of the RVT cells only. Every flavour has the
# same function, so each cell is mapped to its RVT twin.
sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
       -e "s/^module zermatt_clp\b/module $module/" "$raw" > "$out"
rm -f "$out.raw"

grep -q "^module $module\b" "$out" || { echo "gate_netlist: no module zermatt_clp in $source"; exit 1; }
cells=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_R ' "$out" || true)
[ "$cells" -gt 0 ] || { echo "gate_netlist: no ASAP7 cell in $source"; exit 1; }
echo "gate_netlist: $(basename "$source") -> $out, $cells cells"
