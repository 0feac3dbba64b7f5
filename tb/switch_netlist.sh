#!/bin/sh
# Rate switching on the routed netlist with the delays of the hand-off SDF.
# usage: tb/switch_netlist.sh slow|fast
# FAULT=short_phase (during a switch), FAULT=short_phase_steady (with mac_clk
# steady) or FAULT=drop_descriptor makes the bench inject a fault that must
# fail the run.
cd "$(dirname "$0")/.." || exit 1
corner=$1
views=${SWITCH_VIEWS:-build/views}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
netlist=$views/murten_rob.v
sdf=$views/murten_rob_$corner.sdf

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# The slow corner takes the SDF's maximum delays and the fast corner its
# minimum.
case $corner in
  slow) select=max ;;
  fast) select=min ;;
  *) fail "usage: tb/switch_netlist.sh slow|fast" ;;
esac
out=build/switch_netlist/$corner
[ -n "$FAULT" ] && out=${out}_$FAULT

mkdir -p "$out" || fail "cannot create $out"
for tool in python3 iverilog vvp stdbuf; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=$(ls "$kit"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ -n "$models" ] || fail "no cell models in $kit/verilog/stdcell"
for file in "$netlist" "$sdf" rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x64.sv tb/switch_tb.sv \
  tb/netlist_delays.py; do
  [ -f "$file" ] || fail "missing $file"
done

# run-time copies of the netlist and the cell models, with the SDF's delays
# as instance parameters (see tb/netlist_delays.py)
python3 tb/netlist_delays.py "$netlist" "$sdf" $select "$out/cells.v" "$out/murten_rob.v" $models \
  > "$out/convert.log" 2>&1 || {
  tail -5 "$out/convert.log"
  fail "netlist and SDF not converted, see $out/convert.log"
}
grep '^NOTE ' "$out/convert.log"

# The SRAM models take the clock-to-output delay of the SDF as an assignment
# delay, the largest at the slow corner and the smallest at the fast one, and
# start with every word at 0, like the flops.
for macro in fakeregfile_128x64 fakeram_256x64; do
  delay=$(awk -v cell=$macro -v select=$select '$1 == "MACRO" && $2 == cell { print select == "min" ? $3 : $4 }' \
    "$out/convert.log")
  [ -n "$delay" ] || fail "no clock-to-output delay of $macro in $sdf"
  echo "NOTE $macro clock to output $delay ps"
  { echo '`timescale 1ps/10fs'; sed -E -e "s/^( *)(rd_out|rdata_out) <= /\\1\\2 <= #$delay /" \
    -e 's/^endmodule/  initial foreach (mem[i]) mem[i] = 0;\nendmodule/' rtl/macros/$macro.sv; } > "$out/$macro.sv"
  grep -q "<= #$delay " "$out/$macro.sv" || fail "no read data assignment found in rtl/macros/$macro.sv"
done

# probes: the clock mux output, a register clock pin behind no clock gate and
# one behind a clock gate
find_instance() {
  name=$(grep -oE "^ *$1[A-Za-z0-9_]* +\\\\$2\\S* " "$netlist" | head -1 | awk '{ print $2 }')
  [ -n "$name" ] || fail "no $1 cell matching $2 in $netlist"
  echo "$name"
}
mux=$(find_instance OR3 'u_clock_control\.u_core_mux\.u_or') || fail "$mux"
flop=$(find_instance SDFH 'u_rate_switch\.settle_count\[0\]') || fail "$flop"
gated_flop=$(find_instance SDFH 'g_link\[0\]\.u_ingress\.input_data\[0\]') || fail "$gated_flop"
plain() {
  echo "$1" | sed -e 's/^\\//' -e 's/[^A-Za-z0-9_]/_/g'
}
# the bench takes the source of each core_clk edge from the mux inputs
grep -A3 -F " $mux " "$netlist" | grep -q '\.A(\\u_clock_control\.u_core_mux\.mac_gated' ||
  fail "input A of $mux is not mac_gated"
grep -A3 -F " $mux " "$netlist" | grep -q '\.B(\\u_clock_control\.u_core_mux\.sys_gated' ||
  fail "input B of $mux is not sys_gated"
echo "NOTE probe mux at $mux/Y, probe flop at $flop/CLK (no clock gate), probe gated_flop at $gated_flop/CLK"

# bench
sources="$out/cells.v $out/fakeregfile_128x64.sv $out/fakeram_256x64.sv $out/murten_rob.v tb/switch_tb.sv"
iverilog -g2012 -gspecify -DNETLIST -DCORE_MUX_OUT="dut.$(plain "$mux").Y" -DCORE_MUX_MAC="dut.$(plain "$mux").A" \
  -DCORE_MUX_SYS="dut.$(plain "$mux").B" \
  -DFLOP_CLOCK="dut.$(plain "$flop").CLK" -DGATED_FLOP_CLOCK="dut.$(plain "$gated_flop").CLK" \
  -o "$out/switch.vvp" -s switch_tb $sources > "$out/build.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path' "$out/build.log" | tail -20
  fail "compile failed, see $out/build.log"
}

plusargs=
[ -n "$FAULT" ] && plusargs="+fault=$FAULT"
start=$(date +%s)
timeout 3600 stdbuf -oL vvp -n "$out/switch.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
echo "NOTE simulation took $(($(date +%s) - start)) s"
grep -E '^(ERROR|NOTE|FIGURE) ' "$out/run.log"
[ $status -eq 124 ] && fail "time-out after 3600 s, see $out/run.log"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/run.log"
grep -q '^ERROR ' "$out/run.log" && fail "errors in $out/run.log"
grep -qx PASS "$out/run.log" || fail "no PASS in $out/run.log"
echo PASS
