#!/bin/sh
# Self-test of scripts/switch_fault.awk on made-up logs of the switching
# bench: two that show the fault at the mux must pass, and five that don't
# must fail.
cd "$(dirname "$0")/.." || exit 1
dir=$(mktemp -d) || exit 1
trap 'rm -rf "$dir"' EXIT
steady='FIGURE phase_ps probe=mux window=steady_mac high=582 low=529 usual_high=582 usual_low=529 phases=100'
short='FIGURE phase_ps probe=mux window=to_sys high=326 low=529 usual_high=582 usual_low=529 phases=100'
normal='FIGURE phase_ps probe=mux window=to_sys high=582 low=529 usual_high=582 usual_low=529 phases=100'
printf 'ERROR 1.0 ns: high phase of 326 ps at probe mux in window to_sys, below x\n%s\n%s\nFAIL\n' "$steady" "$short" > "$dir/error_line.log"
printf 'ERROR 1.0 ns: session 5 released sn 2, expected sn 1 next\n%s\n%s\nFAIL\n' "$steady" "$short" > "$dir/figure_only.log"
printf '%s\n%s\nPASS\n' "$steady" "$normal" > "$dir/passed.log"
printf 'ERROR 1.0 ns: session 5 released sn 2, expected sn 1 next\n%s\n%s\nFAIL\n' "$steady" "$normal" > "$dir/not_at_mux.log"
printf 'ERROR 1.0 ns: x\n%s\nFAIL\n' "$short" > "$dir/no_reference.log"
printf 'ERROR 1.0 ns: x\n%s\nFIGURE phase_ps probe=mux window=to_sys high=none low=none phases=0\nFAIL\n' "$steady" \
  > "$dir/unparsed.log"
printf 'ERROR 1.0 ns: x\n%s\n%s\n' "$steady" "$short" > "$dir/unfinished.log"
status=0
for case in error_line:0 figure_only:0 passed:1 not_at_mux:1 no_reference:1 unparsed:1 unfinished:1; do
  name=${case%%:*}
  awk -v window=to_sys -v margin=5 -f scripts/switch_fault.awk "$dir/$name.log" > "$dir/$name.out"
  result=$?
  [ $result -ne 0 ] && result=1
  if [ $result -eq "${case#*:}" ]; then verdict=ok; else verdict=WRONG; status=1; fi
  echo "$verdict $name: $(cat "$dir/$name.out")"
done
[ $status -eq 0 ] && echo PASS || echo FAIL
exit $status
