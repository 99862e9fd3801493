#!/bin/sh
# Lists the registers whose next state a revision changes, by their names in the synthesized netlist.
# usage: eco/registers.sh REVISION_RTL_DIR BASE_NETLIST REVISION_NETLIST > eco/REVISION/registers.txt
set -eu

fail() {
  echo "registers.sh: $*" >&2
  exit 1
}

[ $# -eq 3 ] || fail "usage: eco/registers.sh REVISION_RTL_DIR BASE_NETLIST REVISION_NETLIST"
revision_rtl=$1
base_netlist=$2
revision_netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# changed RTL files
for file in "$root"/rtl/*.sv; do
  [ -f "$revision_rtl/$(basename "$file")" ] || fail "$revision_rtl has no $(basename "$file")"
  cmp -s "$file" "$revision_rtl/$(basename "$file")" || basename "$file" .sv >> "$work/changed"
done
[ "$(ls "$revision_rtl"/*.sv | wc -l)" -eq "$(ls "$root"/rtl/*.sv | wc -l)" ] || fail "$revision_rtl adds RTL files"
[ -s "$work/changed" ] || fail "no RTL file differs from rtl/"

# Each changed module against the base by sequential equivalence. The clock gates become
# wires, because equivalence needs a model of every cell.
cat > "$work/clock_gate.sv" <<'EOF'
module tympanum_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clock);
  assign gated_clock = clk;
endmodule
EOF
while read -r module; do
  for side in gold gate; do
    if [ $side = gold ]; then folder=$root/rtl; else folder=$revision_rtl; fi
    cat >> "$work/$module.ys" <<EOF
read_slang --top $module $folder/$module.sv $work/clock_gate.sv
hierarchy -top $module
proc
flatten
async2sync
opt_clean
rename $module $side
design -stash $side
EOF
  done
  cat >> "$work/$module.ys" <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status
EOF
  yosys -q -l "$work/$module.log" "$work/$module.ys" > /dev/null 2>&1 || fail "yosys failed on $module, see its log"
  grep -q "EQUIV_STATUS" "$work/$module.log" || fail "no equivalence status for $module"
  sed -n -e 's/^ *Unproven \$equiv .*: \\\([^ ]*\)_gold \[\([0-9]*\)\] .*/\1[\2]/p' \
    -e 's/^ *Unproven \$equiv .*: \\\([^ ]*\)_gold \\.*/\1/p' "$work/$module.log" >> "$work/differing"
done < "$work/changed"
[ -s "$work/differing" ] || fail "the changed modules are equivalent to the base"

# registers of both netlists, which must be the same
list_registers() {
  sed -n 's/^ *sg13g2_\(df\|sdf\|dlh\|dll\)[a-z0-9_]* *\\\{0,1\}\([^ ]*\) *(.*/\2/p' "$1" | sort
}
list_registers "$base_netlist" > "$work/base_registers"
list_registers "$revision_netlist" > "$work/revision_registers"
[ -s "$work/base_registers" ] || fail "no registers in $base_netlist"
cmp -s "$work/base_registers" "$work/revision_registers" \
  || fail "the netlists' register names differ: $(diff "$work/base_registers" "$work/revision_registers" | grep -c '^[<>]') lines"

# Each differing signal that is a register names exactly one flop of the netlist.
while read -r signal; do
  pattern=$(printf '%s' "$signal" | sed 's/[].[]/\\&/g')
  matches=$(grep -c "\.$pattern\\$" "$work/revision_registers" || true)
  case $matches in
    0) echo "$signal" >> "$work/combinational" ;;
    1) grep "\.$pattern\\$" "$work/revision_registers" >> "$work/list" ;;
    *) fail "$signal names $matches registers" ;;
  esac
done < "$work/differing"
[ -s "$work/list" ] || fail "no differing signal is a register"
[ ! -s "$work/combinational" ] \
  || echo "registers.sh: $(wc -l < "$work/combinational") differing signals are no registers, such as $(head -n 1 "$work/combinational")" >&2
echo "# registers of $revision_netlist whose next state differs from rtl/, from eco/registers.sh"
sort "$work/list"
echo "registers.sh: $(wc -l < "$work/list") of $(wc -l < "$work/revision_registers") registers differ" >&2
