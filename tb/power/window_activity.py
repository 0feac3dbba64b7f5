#!/usr/bin/env python3

import argparse
import re
import sys

WINDOWS = ("full", "idle")


def read_windows(log):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+)_ns ([0-9.]+)$", line.strip())
        if match:
            figures[match.group(1)] = round(float(match.group(2)) * 1000)
    windows = {}
    for name in WINDOWS:
        if f"{name}_start" not in figures or f"{name}_end" not in figures:
            sys.exit(f"FAIL the run log has no {name} window")
        start, end = figures[f"{name}_start"], figures[f"{name}_end"]
        if end <= start:
            sys.exit(f"FAIL the {name} window ends before it starts")
        windows[name] = (start, end)
    return windows


def bit_names(name, reference):
    # a vector is listed MSB first in the VCD value, so bit 0 of the value is its LSB
    match = re.match(r"\[(-?\d+):(-?\d+)\]$", reference or "")
    if not match:
        return [name]
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = 1 if lsb <= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def read_header(stream, scope):
    path = []
    signals = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if words[1] not in ("wire", "reg", "logic", "bit"):
                continue
            dotted = ".".join(path)
            if dotted != scope and not dotted.startswith(scope + "."):
                continue
            width, code, name = int(words[2]), words[3], words[4]
            reference = words[5] if words[5] != "$end" else None
            prefix = dotted[len(scope) + 1:]
            flat = f"{prefix}.{name}" if prefix else name
            names = bit_names(flat, reference)
            if len(names) != width:
                sys.exit(f"FAIL {flat} has width {width} but {len(names)} bit names")
            signals.setdefault(code, (width, []))[1].append(names)
        elif words[0] == "$enddefinitions":
            return signals
    sys.exit("FAIL the VCD has no $enddefinitions")


class Counter:
    __slots__ = ("value", "since", "toggles", "high")

    def __init__(self, width):
        self.value = 0
        self.since = [0] * width
        self.toggles = [0] * width
        self.high = [0] * width

    def change(self, time, value):
        flipped = self.value ^ value
        bit = 0
        while flipped:
            if flipped & 1:
                self.toggles[bit] += 1
                if (self.value >> bit) & 1:
                    self.high[bit] += time - self.since[bit]
                self.since[bit] = time
            flipped >>= 1
            bit += 1
        self.value = value

    def snapshot(self, time):
        high = [
            self.high[bit] + (time - self.since[bit] if (self.value >> bit) & 1 else 0)
            for bit in range(len(self.high))
        ]
        return list(self.toggles), high


def parse_value(text):
    # four-state values never reach a 2-state Verilator dump, but x and z count as 0
    return int(text.translate(str.maketrans("xXzZ", "0000")), 2)


def scan(stream, counters, boundaries):
    pending = sorted(boundaries)
    snapshots = {}
    time = 0
    for line in stream:
        head = line[0] if line else ""
        if head == "#":
            time = int(line[1:])
            while pending and time > pending[0]:
                mark = pending.pop(0)
                snapshots[mark] = {code: counter.snapshot(mark) for code, counter in counters.items()}
            if not pending:
                break
        elif head in "01xXzZ":
            code = line[1:].strip()
            counter = counters.get(code)
            if counter:
                counter.change(time, 1 if head == "1" else 0)
        elif head in "bB":
            value, code = line[1:].split()
            counter = counters.get(code)
            if counter:
                counter.change(time, parse_value(value))
    for mark in pending:
        if mark > time:
            sys.exit(f"FAIL the VCD ends at {time} ps, before the window mark at {mark} ps")
        snapshots[mark] = {code: counter.snapshot(mark) for code, counter in counters.items()}
    return snapshots


def saif_name(name):
    return re.sub(r"([\[\].])", r"\\\1", name)


def write_saif(path, duration, scope, signals, start, end):
    top, *rest = scope.split(".")
    nets = 0
    with open(path, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        saif.write("(DESIGN \"murten_rob\")\n(PROGRAM_NAME \"window_activity.py\")\n")
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        saif.write(f"(INSTANCE {top}\n")
        for level in rest:
            saif.write(f"(INSTANCE {level}\n")
        # one flat list, the path below the scope joined with dots as in the netlist
        saif.write("(NET\n")
        for code, (width, aliases) in signals.items():
            toggles_start, high_start = start[code]
            toggles_end, high_end = end[code]
            for names in aliases:
                for bit in range(width):
                    toggles = toggles_end[bit] - toggles_start[bit]
                    high = high_end[bit] - high_start[bit]
                    saif.write(f"({saif_name(names[bit])} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}) (IG 0))\n")
                    nets += 1
        saif.write(")\n" + ")\n" * (len(rest) + 1) + ")\n")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--scope", default="murten_rob_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    windows = read_windows(args.log)
    with open(args.vcd) as stream:
        signals = read_header(stream, args.scope)
        if not signals:
            sys.exit(f"FAIL no signal under {args.scope} in {args.vcd}")
        counters = {code: Counter(width) for code, (width, _) in signals.items()}
        marks = [time for window in windows.values() for time in window]
        snapshots = scan(stream, counters, marks)

    with open(f"{args.out}/windows.txt", "w") as listing:
        for name, (start, end) in windows.items():
            nets = write_saif(f"{args.out}/{name}.saif", end - start, args.scope, signals,
                              snapshots[start], snapshots[end])
            toggles = sum(sum(snapshots[end][code][0]) - sum(snapshots[start][code][0]) for code in signals)
            listing.write(f"{name} {start} {end}\n")
            print(f"activity {name}: {start} to {end} ps, {nets} nets, {toggles} toggles of distinct signals")


if __name__ == "__main__":
    main()
