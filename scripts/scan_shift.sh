#!/bin/bash
set -u
work=$1
mkdir -p "$work"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -f "$SCAN_ODB" ] || fail "$SCAN_ODB does not exist"

# chains from the database, and the netlist that holds them
export SCAN_OUT_DIR=$work NETLIST_ODB=$SCAN_ODB NETLIST_OUT=$work/netlist.v NETLIST_PATCH=${SCAN_PATCH:-}
openroad -no_init -exit scripts/scan_chains.tcl > "$work/chains.log" 2>&1
chains_status=$?
grep -e "^chain" -e "scan flops" -e "stitching" -e "^FAIL" "$work/chains.log"
[ -s "$work/lengths.args" ] || fail "no chain traced"
openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "no netlist written"; }

# Sequential cells get a unit delay and combinational ones none, so the clock tree adds no race.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/sim.vvp" tests/scan_shift_tb.v "$work/netlist.v" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v > "$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; fail "the netlist does not compile"; }
vvp -n "$work/sim.vvp" $(cat "$work/lengths.args") >> "$work/sim.log" 2>&1
grep -e "^chain" "$work/sim.log"
grep -q "^SCAN SHIFT PASS" "$work/sim.log" || fail "the shifted pattern does not arrive intact at every scan output"
[ $chains_status -eq 0 ] || fail "the chains of the database break a rule above"
echo "SCAN SHIFT PASS"
