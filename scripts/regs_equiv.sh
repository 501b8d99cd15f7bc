#!/bin/sh
# Sequential equivalence of two versions of the register file (colcal_regs), by Yosys's
# equiv_make, equiv_simple and equiv_induct over the flattened modules, whose registers keep
# their names. Usage: scripts/regs_equiv.sh GOLD.sv GATE.sv WORKDIR
# Both copies take the request address through the same environment: the AXI slave forwards
# to the bridge only mapped addresses (colcal_axi: top block 0x00xx, lane block 0x01xx,
# window block 0x02xx, memories 0x1xxx to 0x4xxx), so no register address with bits 9 and 8
# both set reaches it; the address port of both copies is renamed and such an address is
# replaced by 0. Exit status 0 only when every equivalence cell is proven.
set -eu
gold=$1; gate=$2; work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
for side in gold gate; do
  eval src=\$$side
  sed -e 's/^\(  input  logic \[15:2\] *\)br_addr,$/\1br_addr_raw,/' \
      -e "s/^  localparam logic \[1:0\] RESP_SLVERR = 2'b10;$/&\n  logic [15:2] br_addr;\n  assign br_addr = (br_addr_raw[15:12] != 4'h0 || br_addr_raw[9:8] != 2'b11) ? br_addr_raw : '0;/" \
      "$src" > "$work/$side.sv"
  [ "$(grep -c 'br_addr_raw' "$work/$side.sv")" = 2 ] || { echo "regs_equiv: address environment not applied to $src"; exit 2; }
done
cat > "$work/equiv.ys" <<YS
read_slang --top colcal_regs $work/gold.sv $here/rtl/colcal_counter.sv
proc; flatten; opt_clean
rename colcal_regs gold
design -stash gold
read_slang --top colcal_regs $work/gate.sv $here/rtl/colcal_counter.sv
proc; flatten; opt_clean
rename colcal_regs gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $work/internal.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq 2
equiv_status -assert
YS
# Internal nets whose value may differ outside the cycles that use them, so they are not
# compared themselves: ctrl_refused and write_word are read only under a write select, and
# read_word only in the EXECUTE state, when the selects taken with the request match its
# address. Every register and output is compared.
printf 'ctrl_refused\nwrite_word\nread_word\n' > "$work/internal.txt"
yosys -q -l "$work/equiv.log" "$work/equiv.ys"
grep -E "Found [0-9]+ \\\$equiv cells|proven" "$work/equiv.log" | tail -3
