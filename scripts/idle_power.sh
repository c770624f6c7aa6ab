#!/bin/bash
set -u
work=$1
mkdir -p "$work"
limit_pct=15
threads=${POWER_THREADS:-4}

fail() {
  echo "IDLE POWER FAIL: $1"
  exit 1
}

[ -f "$POWER_ODB" ] || fail "$POWER_ODB does not exist"

# netlist of the database and cell models from the typical Liberty
NETLIST_ODB=$POWER_ODB NETLIST_OUT=$work/netlist.new.v NETLIST_PATCH=${POWER_PATCH:-} \
  openroad -no_init -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "no netlist written"; }
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "no cell models written"

# The testbench is built again only when the netlist or a source has changed. The clock gate has no
# function in its Liberty, so its model comes with the macro models.
sources="tests/power_trace.sv tb/yamba_acq_tb.sv $work/netlist.v $work/cells.v $(ls tb/models/*.v)"
bench=$work/obj/power_trace
if ! cmp -s "$work/netlist.new.v" "$work/netlist.v" || [ ! -x "$bench" ] || [ -n "$(find tests/power_trace.sv tb -newer "$bench")" ]; then
  mv "$work/netlist.new.v" "$work/netlist.v"
  rm -rf "$work/obj"
  echo "building the netlist testbench"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -Wno-TIMESCALEMOD -Wno-MODDUP --x-initial unique --x-assign unique --trace-saif --trace-underscore --trace-depth 3 \
    --top-module power_trace -j "$threads" --Mdir "$work/obj" -o power_trace $sources > "$work/build.log" 2>&1 \
    || { grep -m5 "%Error" "$work/build.log"; fail "the netlist testbench does not build"; }
fi

# Both runs go first without a trace, to give their windows and to pass the testbench on the netlist.
# They start from all ones, so that each reset port falls at time 0. From zeros it stays low without an
# edge, and a set flop of the Liberty models behind a closed clock gate never sets.
start="+verilator+seed+1 +verilator+rand+reset+1"
figure() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$work/$1.log"
}
for run in idle workload; do
  "$bench" $start +test=$run +period_ns=12.218 > "$work/$run.log" 2>&1 &
done
wait
for run in idle workload; do
  grep -q "^BENCH PASS" "$work/$run.log" && ! grep -q "BENCH FAIL" "$work/$run.log" \
    || { grep -m3 "BENCH FAIL" "$work/$run.log"; fail "the $run run fails on the netlist"; }
  grep "Verilator: \$finish" "$work/$run.log" | sed "s/^- Verilator:/$run:/"
done
idle_from=$(figure idle idle_start_ns)
idle_to=$(figure idle idle_end_ns)
load_from=$(figure workload search_start_ns)
load_to=$(figure workload search_end_ns)
[ -n "$idle_from" ] && [ -n "$idle_to" ] && [ -n "$load_from" ] && [ -n "$load_to" ] || fail "a run printed no window"
echo "idle window $idle_from to $idle_to ns, full-load window $load_from to $load_to ns"

# traced runs, which end with their window
rm -f "$work/idle.saif" "$work/workload.saif"
"$bench" $start +test=idle +period_ns=12.218 +trace_from_ns=$idle_from +trace_to_ns=$idle_to \
  +trace_file=$work/idle.saif > "$work/idle.trace.log" 2>&1 &
"$bench" $start +test=workload +period_ns=12.218 +trace_from_ns=$load_from +trace_to_ns=$load_to \
  +trace_file=$work/workload.saif > "$work/workload.trace.log" 2>&1 &
wait
for run in idle workload; do
  grep -q "^TRACE" "$work/$run.trace.log" && ! grep -q "BENCH FAIL" "$work/$run.trace.log" \
    || fail "the traced $run run did not reach the end of its window"
done

# power at the typical corner for each window
export POWER_WORK=$work POWER_SPEF=${POWER_SPEF:-}
POWER_RUN=idle POWER_FROM_NS=$idle_from POWER_TO_NS=$idle_to \
  openroad -no_init -exit scripts/idle_power.tcl > "$work/idle.power.log" 2>&1 &
POWER_RUN=workload POWER_FROM_NS=$load_from POWER_TO_NS=$load_to \
  openroad -no_init -exit scripts/idle_power.tcl > "$work/workload.power.log" 2>&1 &
wait
for run in idle workload; do
  grep -h "^Annotated" "$work/$run.power.log" | sed "s/^/$run: /"
  grep -h "^POWER" "$work/$run.power.log" || { grep -h "FAIL\|ERROR" "$work/$run.power.log" | head -3; fail "no $run power"; }
done
idle=$(awk '/^POWER idle/ {print $3}' "$work/idle.power.log")
load=$(awk '/^POWER workload/ {print $3}' "$work/workload.power.log")
awk -v idle="$idle" -v load="$load" -v limit="$limit_pct" 'BEGIN {
  ratio = 100 * idle / load
  printf "idle standard-cell power %.3f mW, full load %.3f mW, ratio %.1f %% against %d %%\n", idle, load, ratio, limit
  if (ratio <= limit) {
    printf "IDLE POWER PASS: %.1f %%\n", ratio
  } else {
    printf "IDLE POWER FAIL: %.1f %% over %d %%\n", ratio, limit
    exit 1
  }
}'
