#!/usr/bin/env python3
"""Port timing of two block Liberty views, side by side.

Usage: lib_diff.py BEFORE.lib AFTER.lib

Reads the pins, their capacitance and every timing arc (related pin, timing
type, table) of the block's timing model, and prints the arcs that exist in
only one view, the largest changes of arc value and of pin capacitance, and
a FIGURE line for each. Each arc is taken at its largest table entry. A view
without pins, or with an arc whose values cannot be read, stops the script.
"""

import re
import sys


def parse(path):
    pins, arcs = {}, {}
    pin = related = kind = table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin, pin_depth = match.group(1), depth
            elif line.startswith("timing()") and pin:
                related, kind, timing_depth = "", "", depth
            elif re.match(r"\w+\((scalar|\w+)\)\s*\{", line) and timing_depth is not None:
                table, table_depth = line.split("(")[0], depth
            match = re.match(r"capacitance\s*:\s*([-0-9.eE]+)", line)
            if match and pin and timing_depth is None:
                pins[pin] = float(match.group(1))
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', line)
            if match and timing_depth is not None:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", line)
            if match and timing_depth is not None:
                kind = match.group(1)
            if line.startswith("values(") and table:
                numbers = re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", line.replace("values", ""))
                if not numbers:
                    sys.exit(f"lib_diff: {path}:{number}: values without numbers")
                key = (pin, related, kind, table)
                arcs[key] = max(arcs.get(key, float("-inf")), max(float(n) for n in numbers))
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table = table_depth = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
    if not pins:
        sys.exit(f"lib_diff: {path} has no pins")
    return pins, arcs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pins_b, arcs_b = parse(sys.argv[1])
    pins_a, arcs_a = parse(sys.argv[2])
    for name, only in (("before", set(arcs_b) - set(arcs_a)), ("after", set(arcs_a) - set(arcs_b))):
        for key in sorted(only):
            print(f"arc only {name}: {' '.join(key)}")
    pin_only = set(pins_b) ^ set(pins_a)
    for pin in sorted(pin_only):
        print(f"pin in one view only: {pin}")
    changes = sorted(((arcs_a[k] - arcs_b[k], k) for k in set(arcs_a) & set(arcs_b)),
                     key=lambda c: -abs(c[0]))
    for delta, key in changes[:10]:
        print(f"arc {key[0]} from {key[1] or '-'} {key[2]} {key[3]}: "
              f"{arcs_b[key]:.2f} -> {arcs_a[key]:.2f} ({delta:+.2f} ps)")
    caps = sorted(((pins_a[p] - pins_b[p], p) for p in set(pins_a) & set(pins_b)), key=lambda c: -abs(c[0]))
    for delta, pin in caps[:5]:
        print(f"capacitance {pin}: {pins_b[pin]:.4f} -> {pins_a[pin]:.4f} ({delta:+.4f} fF)")
    print(f"FIGURE arcs_compared {len(changes)}")
    print(f"FIGURE arcs_in_one_view {len(set(arcs_b) ^ set(arcs_a))}")
    print(f"FIGURE pins_in_one_view {len(pin_only)}")
    print(f"FIGURE max_arc_change_ps {max((abs(c[0]) for c in changes), default=0.0):.2f}")
    print(f"FIGURE max_capacitance_change_ff {max((abs(c[0]) for c in caps), default=0.0):.4f}")


if __name__ == "__main__":
    main()
