#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/power
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# bench with tracing
# workload_dump is a second top level, so no --top-module is given. Arrays
# are traced up to 256 elements, so that the per-session clear tables of the
# scoreboard reach the dump.
verilator --binary --timing --trace --trace-max-array 256 -j "${POWER_JOBS:-3}" --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTITOP \
  --Mdir "$out/obj" -o bench \
  $rtl rtl/macros/*.sv tb/cells/*.v tb/rob_model.sv tb/murten_rob_tb.sv tb/power/workload_dump.sv > "$out/build.log" 2>&1 ||
  { grep '%Error' "$out/build.log" | head -20; echo "FAIL bench build, see $out/build.log"; exit 1; }

# workload run
rm -f "$out/workload.vcd" "$out/full.saif" "$out/idle.saif" "$out/windows.txt"
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111 +vcd="$out/workload.vcd" > "$out/run.log" 2>&1 || true
grep '^FIGURE ' "$out/run.log" || true
last=$(grep -v '^- \|^FIGURE \|^$' "$out/run.log" | tail -1)
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL workload run ended with: $last"
  exit 1
fi

# activity per window
python3 tb/power/window_activity.py --vcd "$out/workload.vcd" --log "$out/run.log" --out "$out"
