#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
out=build/sim/switch

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL file list from design.json"
sources="$rtl rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICGx2_ASAP7_75t_L.v tb/cells/OR3x2_ASAP7_75t_L.v tb/switch_tb.sv"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

iverilog -g2012 -o "$out/switch.vvp" -s switch_tb $sources > "$out/build.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$out/build.log" | tail -20
  fail "compile failed, see $out/build.log"
}

# FAULT=short_phase (during a switch), FAULT=short_phase_steady (with mac_clk steady) or
# FAULT=drop_descriptor makes the bench inject a fault that must fail the run
plusargs=
[ -n "$FAULT" ] && plusargs="+fault=$FAULT"
timeout 300 vvp -n "$out/switch.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
grep -E '^(ERROR|NOTE|FIGURE) ' "$out/run.log"
[ $status -eq 124 ] && fail "time-out after 300 s, see $out/run.log"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/run.log"

pulse=$(sed -n 's/^FIGURE min_core_clk_pulse_ps \([0-9]*\)$/\1/p' "$out/run.log")
[ -n "$pulse" ] || fail "no min_core_clk_pulse_ps figure in $out/run.log"
[ "$pulse" -ge 555 ] || fail "shortest core_clk pulse $pulse ps, below the specification's 555 ps"
grep -q '^ERROR ' "$out/run.log" && fail "errors in $out/run.log"
grep -qx PASS "$out/run.log" || fail "no PASS in $out/run.log"
echo PASS
