# Verdict on a rate-switch fault run of tb/switch_netlist.sh: the run must fail,
# and the probe at the clock mux must show the injected short phase in the
# named window. The bench prints only its first 40 errors, so a fault that
# also upsets registers can push the mux's phase error out of the log; its
# FIGURE lines are printed in every run, and the same limit is applied to
# them as the bench applies (tb/switch_tb.sv, the summary): during a switch,
# the shortest phase with mac_clk steady less the margin; with a clock
# steady, the usual phase of the window less the margin.
# usage: awk -v window=to_sys -v margin=5 -f scripts/switch_fault.awk LOG
function value(line, key,    m) {
  if (match(line, " " key "=[0-9]+")) {
    m = substr(line, RSTART + length(key) + 2, RLENGTH - length(key) - 2)
    return m + 0
  }
  return -1
}
$0 ~ "^ERROR .* phase of [0-9]+ ps at probe mux in window " window "," { error_line = $0 }
/^FIGURE phase_ps probe=mux / {
  split($4, w, "="); figure[w[2]] = $0
}
$0 == "FAIL" { failed = 1 }
$0 == "PASS" { passed = 1 }
END {
  if (window == "" || margin == "") { print "switch_fault: window and margin must be given"; exit 1 }
  if (passed || !failed) { print "switch_fault: the fault run did not fail"; exit 1 }
  if (error_line != "") { print "switch_fault: " error_line; exit 0 }
  if (!(window in figure)) { print "switch_fault: no FIGURE line for the mux in window " window; exit 1 }
  reference = (window == "to_mac" || window == "to_sys") ? "steady_mac" : window
  if (!(reference in figure)) { print "switch_fault: no FIGURE line for the mux in window " reference; exit 1 }
  found = 0
  for (level = 0; level < 2; level++) {
    key = level ? "low" : "high"
    phase = value(figure[window], key)
    limit = (reference == window) ? value(figure[window], "usual_" key) : value(figure[reference], key)
    if (phase < 0 || limit < 0) { print "switch_fault: unparsed FIGURE line: " figure[window]; exit 1 }
    limit -= margin
    if (phase < limit) {
      printf "switch_fault: %s phase of %d ps at probe mux in window %s, below %d ps (from the FIGURE lines; the bench printed no error line for it)\n", key, phase, window, limit
      found = 1
    }
  }
  if (!found) { print "switch_fault: no phase at the mux in window " window " below its limit"; exit 1 }
  exit 0
}
