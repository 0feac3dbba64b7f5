#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
flow_out=${FLOW_OUT:-build/flow}
database=${SCAN_DB:-$flow_out/3_place.odb}
chains=$flow_out/scan_chains.list
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# FAULT="invert N" or FAULT="break N" spoils chain N in a copy of the
# netlist, and the run must then fail
out=build/sim/scan_shift
[ -n "$FAULT" ] && out=build/sim/scan_shift_fault

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" "$chains" tb/scan_shift_tb.sv tb/scan_shift_netlist.tcl tb/cells/ICGx1_ASAP7_75t_R.v \
  rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done
chain_count=$(wc -l < "$chains")
[ "$chain_count" -gt 0 ] || fail "no chain in $chains"

# netlist
SCAN_DB=$database SCAN_NETLIST=$out/murten_rob.v SCAN_FAULT=$FAULT \
  openroad -no_init -no_splash -exit -threads 1 tb/scan_shift_netlist.tcl > "$out/netlist.log" 2>&1 ||
  fail "netlist not written, see $out/netlist.log"
grep '^fault: ' "$out/netlist.log"

# Cell models come from the kit's Liberty functions. Yosys leaves out the
# clock gates, so each one used gets the project's ICG model.
libraries=
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -f "$kit/lib/NLDM/asap7sc7p5t_$group" ] || fail "missing $kit/lib/NLDM/asap7sc7p5t_$group"
    libraries="$libraries read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_$group;"
  done
done
yosys -q -p "$libraries write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
  fail "cell models not written, see $out/cells.log"
: > "$out/clock_gates.v"
for master in $(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$out/murten_rob.v" | tr -d ' ' | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$master/" tb/cells/ICGx1_ASAP7_75t_R.v >> "$out/clock_gates.v"
done

# bench
sources="$out/cells.v $out/clock_gates.v rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv \
  $out/murten_rob.v tb/scan_shift_tb.sv"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS="$chain_count" $sources \
  > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  fail "compile failed, see $out/build.log"
}

timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$chains" > "$out/run.log" 2>&1
status=$?
grep -E '^(ERROR|NOTE|FIGURE) ' "$out/run.log" | head -60
[ $status -eq 124 ] && fail "time-out after 1800 s, see $out/run.log"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/run.log"
grep -q '^FIGURE scan_chains ' "$out/run.log" || fail "no chain count in $out/run.log"
grep -q '^ERROR ' "$out/run.log" && fail "errors in $out/run.log"
grep -qx PASS "$out/run.log" || fail "no PASS in $out/run.log"
echo PASS
