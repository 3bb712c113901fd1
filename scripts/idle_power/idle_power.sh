#!/usr/bin/env bash
# Idle against full-load standard-cell power, from the bench's idle and workload runs
set -uo pipefail

dir=$POWER_DIR
limit_pct=15
scope=kml_power_trace/bench/dut
fail() { echo "FAIL idle-power: $*"; exit 1; }
figure() { awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3; exit}' "$1"; }

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$POWER_DESIGN") ||
  fail "no clock period in $POWER_DESIGN"

# Cell models from the typical Liberty. The kit's own models are no use in
# Verilator, whose flops built from them pass data through two stages on one
# edge, and Liberty leaves the clock gates out, which have models of their own.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $dir/cells.v" \
  > "$dir/cells.log" 2>&1 || fail "no cell models (see $dir/cells.log)"

# The bench on the netlist. Generated code this size compiles much faster
# without optimization, and still runs a whole bench run in a few minutes.
verilator $POWER_FLAGS -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module kml_power_trace --Mdir "$dir/obj" -o trace \
  "$POWER_NETLIST" models/*.v "$dir/cells.v" scripts/idle_power/sky130_clock_gates.v $POWER_PACKAGES $POWER_BENCH \
  scripts/idle_power/kml_power_trace.sv > "$dir/build.log" 2>&1 ||
  fail "the bench does not build on the netlist (see $dir/build.log)"

declare -A start end standard macro
for run in idle workload; do
  phase=$([ $run = idle ] && echo idle || echo load)

  # A whole run gives the window, a second one traces it
  log=$dir/$run.log
  "$dir/obj/trace" +test=$run +period_ns=$period > "$log" 2>&1
  start[$run]=$(figure "$log" ${phase}_start_ns)
  end[$run]=$(figure "$log" ${phase}_end_ns)
  [ -n "${start[$run]}" ] && [ -n "${end[$run]}" ] || fail "the $run run on the netlist gave no window (see $log)"
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "idle-power: note: the $run run on the netlist did not pass its own checks: $(grep -m 1 '^ERROR\|BENCH FAIL\|%Error' "$log")"
  fi

  "$dir/obj/trace" +test=$run +period_ns=$period +trace_from_ns=${start[$run]} +trace_to_ns=${end[$run]} \
    +trace_file=$dir/$run.saif > "$dir/${run}_trace.log" 2>&1
  grep -q '^TRACE' "$dir/${run}_trace.log" || fail "the $run trace did not reach the end of its window (see $dir/${run}_trace.log)"
  python3 scripts/idle_power/saif_activity.py "$dir/$run.saif" "$dir/${run}_activity.tcl" $scope $((start[$run] * 1000)) ||
    fail "no activity from $dir/$run.saif"

  POWER_ACTIVITY=$dir/${run}_activity.tcl $OWN_OPENROAD scripts/idle_power/power.tcl > "$dir/${run}_power.log" 2>&1 ||
    fail "no power for $run (see $dir/${run}_power.log)"
  grep 'note:' "$dir/${run}_power.log" | sed "s/^/idle-power: $run: /"
  read -r annotated unannotated < <(awk 'NF == 2 && $2 ~ /^[0-9]+$/ {if ($1 == "unannotated") u += $2; else a += $2} END {print a + 0, u + 0}' "$dir/${run}_power.log")
  echo "idle-power: $run: $annotated pins annotated, $unannotated not"
  [ $((20 * unannotated)) -le $((annotated + unannotated)) ] || fail "the $run trace gives the activity of less than 95% of the pins"
  read -r standard[$run] macro[$run] < <(awk '$1 == "idle_power:" && $2 == "cells" {print $3, $6}' "$dir/${run}_power.log")
  [ -n "${standard[$run]}" ] || fail "the power of $run cannot be read ($dir/${run}_power.log)"
done

# Ratio
printf "%-10s %22s %12s %12s\n" run "window (ns)" "cells (mW)" "SRAMs (mW)"
for run in idle workload; do
  printf "%-10s %22s %12.3f %12.3f\n" $run "${start[$run]}-${end[$run]}" ${standard[$run]} ${macro[$run]}
done
ratio=$(python3 -c 'import sys; print(f"{100 * float(sys.argv[1]) / float(sys.argv[2]):.1f}")' ${standard[idle]} ${standard[workload]})
echo "idle-power: idle at $ratio% of full load, limit $limit_pct%"
python3 -c 'import sys; sys.exit(float(sys.argv[1]) > float(sys.argv[2]))' $ratio $limit_pct ||
  fail "idle at $ratio% of full load is over the limit of $limit_pct%"
echo "idle-power PASS"
