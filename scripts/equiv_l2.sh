#!/usr/bin/env bash
# ============================================================================
# equiv_l2.sh  Equivalence of the RTL at L = 2 with a base commit
# ============================================================================
#
# Usage: scripts/equiv_l2.sh BASE [OUT]
#
# Proves with yosys that the working tree's RTL, read as the flow reads it at
# L = 2, is sequentially equivalent to the RTL of commit BASE. Each module
# that differs from BASE is compared on its own, and the top level is then
# compared flat. A port that a module adds is listed in TIES: an input with
# the value it is tied to at L = 2, an output that is left open there. A
# listed port that the base already has is compared as it is.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:?base commit}
out=${2:-$root/build/equiv_l2}
export TMPDIR=${TMPDIR:-/tmp}

# Ports added since the base, tied as at their instance at L = 2
declare -A TIES=(
  [zclp_clip_output]="walk_turn=1'b1"
  [zclp_clip_engine]="commit_turn=1'b1 spare_valid spare_count"
  [zclp_allocator]="spare_valid=1'b0 spare_count=6'd0"
  [zclp_clip_stream]="end_wait"
)

# Macros, the clock gate cell and the FP units never differ and stay black
# boxes in the module comparisons
macros="fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 ICGx2_ASAP7_75t_L"

rm -rf "$out"
mkdir -p "$out/gold/rtl" "$out/gate/rtl"
git -C "$root" archive "$base" rtl | tar -x -C "$out/gold"
cp "$root"/rtl/*.sv "$out/gate/rtl/"

cat > "$out/cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
EOF

slang_args() {
  local side=$1 top=$2
  local args="-D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top"
  for m in $macros; do
    args+=" --blackboxed-module $m"
  done
  args+=" $out/$side/rtl/zclp_pkg.sv"
  for file in "$out/$side"/rtl/*.sv; do
    [ "$(basename "$file")" = zclp_pkg.sv ] || args+=" $file"
  done
  args+=" $root/sim/models/*.sv $out/cells.sv"
  echo "$args"
}

# ------------------------------------------------------------ one comparison
# compare NAME TOP KEEP: flattens TOP on both sides with every module in
# KEEP left as a black box, ties the added ports and proves equivalence
compare() {
  local name=$1 top=$2 keep=$3
  local script=$out/$name.ys
  local ties=""
  local boxes=""
  local cells=""
  for m in $keep; do
    boxes+="blackbox $m $m\$*"$'\n'
    cells+=" t:$m t:$m\$*"
  done
  if [ -n "${TIES[$top]:-}" ]; then
    for tie in ${TIES[$top]}; do
      if grep -qE "^ *(input|output) .*\b${tie%%=*}\b" "$out/gold/rtl/$top.sv" 2> /dev/null; then
        continue
      fi
      ties+="delete -port $top/w:${tie%%=*}"$'\n'
      if [ "$tie" != "${tie%%=*}" ]; then
        ties+="cd $top"$'\n'"connect -set ${tie%%=*} ${tie#*=}"$'\n'"cd .."$'\n'
      fi
    done
  fi
  cat > "$script" <<EOF
read_slang $(slang_args gold "$top")
hierarchy -top $top
$boxes
proc
memory_collect
memory_map
flatten
opt -fast
rename $top gold
design -stash gold

read_slang $(slang_args gate "$top")
hierarchy -top $top
tee -q -o $out/$name.modules ls
$boxes
proc
memory_collect
memory_map
$ties
flatten
opt -fast
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 4
select -set boxes$cells
equiv_induct -seq 4 * @boxes %d
equiv_status -assert
EOF
  if yosys -q -l "$out/$name.log" -s "$script" > /dev/null 2>&1; then
    echo "EQUIV $name: $(grep -m 1 -E 'Found [0-9]+ \$equiv cells' "$out/$name.log" | sed 's/^ *//'), all proven"
  else
    echo "DIFFER $name: see $out/$name.log"
    grep -m 5 -E 'Unproven|ERROR' "$out/$name.log" | sed 's/^/    /'
    return 1
  fi
}

status=0
changed=$(cd "$root" && git diff --name-only "$base" -- rtl | sed -n 's|^rtl/\(.*\)\.sv$|\1|p')
echo "modules that differ from $base: $changed"

# Units inside the changed modules that did not change stay black boxes
unchanged=""
for file in "$root"/rtl/*.sv; do
  module=$(basename "$file" .sv)
  if ! echo "$changed" | grep -qx "$module"; then
    unchanged+=" $module"
  fi
done

for module in $changed; do
  [ -f "$out/gold/rtl/$module.sv" ] || continue
  compare "$module" "$module" "$macros $unchanged" || status=1
done

# Whole block, with only the macros and the clock gate cell left as boxes
compare zermatt_clp_flat zermatt_clp "$macros" || status=1

# A module that is new since the base must not be part of the design at L = 2
for module in $changed; do
  [ -f "$out/gold/rtl/$module.sv" ] && continue
  if grep -qw "$module" "$out/zermatt_clp_flat.modules"; then
    echo "NEW $module: instantiated at L = 2"
    status=1
  else
    echo "NEW $module: not instantiated at L = 2"
  fi
done

[ $status -eq 0 ] && echo "L = 2 equivalent to $base" || echo "L = 2 NOT shown equivalent to $base"
exit $status
