#!/bin/bash
set -u
work=$1
mkdir -p "$work"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$(ls tb/models/sky130_sram_*.v)
failures=0

# run NAME SOURCE...: compile with the bench and run, pass when the bench passes
run() {
  local name=$1
  shift
  local log=$work/$name.log
  if ! iverilog -g2012 -s four_state_tb -o "$work/$name.vvp" "$@" > "$log" 2>&1; then
    tail -5 "$log"
    echo "FAIL $name: does not compile"
    failures=$((failures + 1))
    return
  fi
  vvp -n "$work/$name.vvp" >> "$log" 2>&1
  grep -e "output checks" -e "^bits seen" "$log" | sed "s/^/$name: /"
  if grep -q "^FOUR STATE PASS" "$log"; then
    echo "pass $name"
  else
    grep "^unknown output" "$log" | head -3
    echo "FAIL $name: an output is unknown or floating after reset"
    failures=$((failures + 1))
  fi
}

# rtl with the quiet models of the macros and of the clock gate cell
run rtl -DFFT_WIDTH="${FFT_WIDTH:-14}" tests/four_state_tb.v ${FOUR_STATE_RTL} tb/models/*.v

# netlists with the kit's cell models, written from a database where needed
for input in ${FOUR_STATE_NETLISTS:-}; do
  name=$(basename "${input%.*}")
  if [ ! -f "$input" ]; then
    echo "FAIL $name: $input does not exist"
    failures=$((failures + 1))
    continue
  fi
  netlist=$input
  if [ "${input##*.}" = "odb" ]; then
    netlist=$work/$name.v
    NETLIST_ODB=$input NETLIST_OUT=$netlist openroad -no_init -exit scripts/write_netlist.tcl > "$work/$name.write.log" 2>&1 \
      || { tail -5 "$work/$name.write.log"; echo "FAIL $name: no netlist written"; failures=$((failures + 1)); continue; }
  fi
  run "$name" -DNETLIST -DFUNCTIONAL -DUNIT_DELAY=#0 tests/four_state_tb.v "$netlist" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" $sram_models
done

if [ $failures -eq 0 ]; then
  echo "FOUR STATE PASS"
else
  echo "FOUR STATE FAIL: $failures of the simulations failed"
  exit 1
fi
