import json
import re
import sys
from collections import defaultdict

new_netlist, old_netlist, start_netlist, lef_list, output = sys.argv[1:6]
sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")
TIE = re.compile(r"^TIE(HI|LO)")


def pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    ports = {}
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        for name in body.split(","):
            name = name.strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", name)
            if match:
                high, low, base = int(match[1]), int(match[2]), match[3]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = kind
            else:
                ports[name] = kind
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


def unescape(net):
    return net.lstrip("\\").strip()


directions = pin_directions(open(lef_list).read().split())
cells, ports = read_netlist(new_netlist)
old_cells, old_ports = read_netlist(old_netlist)
start_nets = set(unescape(name) for name in re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", open(start_netlist).read(), re.M))


def connectivity(cells, ports):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            net = unescape(net)
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("port", port)
    return driver, loads


driver, loads = connectivity(cells, ports)
old_driver, _ = connectivity(old_cells, old_ports)


def is_sequential(name):
    return bool(SEQUENTIAL.match(cells[name][0]))


def is_leaf_cell(name):
    return is_sequential(name) or bool(TIE.match(cells[name][0]))


# cells new to the netlist
new_registers = sorted(name for name in cells if is_sequential(name) and name not in old_cells)
if not new_registers:
    sys.exit("the patched netlist has no new register")

# nets that depend on a new register, forward through logic
tainted = set()
pending = []
for name in new_registers:
    for pin, net in cells[name][1].items():
        if directions[(cells[name][0], pin)] == "OUTPUT" and net:
            pending.append(unescape(net))
while pending:
    net = pending.pop()
    if net in tainted:
        continue
    tainted.add(net)
    for name, pin in loads[net]:
        if is_leaf_cell(name):
            continue
        master, pins = cells[name]
        for other_pin, other_net in pins.items():
            if directions[(master, other_pin)] == "OUTPUT" and other_net:
                pending.append(unescape(other_net))

# endpoints: inputs of sequential cells and outputs, whose net is tainted,
# and every data input of a new register
endpoints = []
for name, (master, pins) in sorted(cells.items()):
    if not is_sequential(name):
        continue
    for pin, net in sorted(pins.items()):
        if directions[(master, pin)] != "INPUT" or not net:
            continue
        net = unescape(net)
        if pin in ("CLK", "SE", "SI"):
            continue
        if net in tainted or (name in new_registers and pin == "D"):
            endpoints.append({"cell": name, "pin": pin, "net": net})
for port, kind in sorted(ports.items()):
    if kind == "output" and port in tainted:
        endpoints.append({"cell": "port", "pin": port, "net": port})

# Structural signatures: a net that the patched netlist computes exactly as
# the 1.1 netlist does, from the same registers, ports and constants through
# the same gates, is taken from the start database under the 1.1 name,
# where that net is still there, in place of a copy of its cone.
signatures = {}


def signature(net, netlist_cells, netlist_driver, memo):
    if net in memo:
        return memo[net]
    name, pin = netlist_driver[net]
    if name == "port":
        key = ("port", pin)
    else:
        master, pins = netlist_cells[name]
        if SEQUENTIAL.match(master):
            key = ("register", name, pin)
        elif TIE.match(master):
            key = ("constant", master[:5])
        else:
            inputs = tuple(sorted((other_pin, signature(unescape(other_net), netlist_cells, netlist_driver, memo))
                                  for other_pin, other_net in pins.items()
                                  if other_net and directions[(master, other_pin)] == "INPUT"))
            key = ("gate", master, pin, inputs)
    memo[net] = signatures.setdefault(key, len(signatures))
    return memo[net]


old_memo = {}
old_by_signature = {}
for net in old_driver:
    old_by_signature.setdefault(signature(net, old_cells, old_driver, old_memo), net)
new_memo = {}

# Buffers are not copied: the repair after placement buffers the new nets
# for their real loads.
def resolve(net):
    while True:
        name, pin = driver[net]
        if name == "port" or not cells[name][0].startswith("BUF"):
            return net
        net = unescape(cells[name][1]["A"])


for endpoint in endpoints:
    endpoint["net"] = resolve(endpoint["net"])

# fan-in cones of the endpoints, up to registers, macros, ports, ties and
# nets that the start database already has
cone = set()
leaves = {}
pending = [endpoint["net"] for endpoint in endpoints]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in driver:
        sys.exit(f"net {net} has no driver")
    name, pin = driver[net]
    if net not in tainted and name != "port" and not is_leaf_cell(name):
        old_net = old_by_signature.get(signature(net, cells, driver, new_memo))
        if old_net in start_nets:
            leaves[net] = {"kind": "net", "name": old_net}
            continue
    if name == "port":
        leaves[net] = {"kind": "port", "name": pin}
        continue
    master, pins = cells[name]
    if is_sequential(name):
        leaves[net] = {"kind": "new" if name in new_registers else "cell", "name": name, "pin": pin}
        continue
    if TIE.match(master):
        leaves[net] = {"kind": "constant", "value": 1 if master.startswith("TIEHI") else 0}
        continue
    cone.add(name)
    for other_pin, other_net in pins.items():
        if directions[(master, other_pin)] == "INPUT" and other_net:
            pending.append(resolve(unescape(other_net)))

cone_cells = []
for name in sorted(cone):
    master, pins = cells[name]
    cone_cells.append({"name": name, "master": master,
                       "pins": {pin: resolve(unescape(net)) if directions[(master, pin)] == "INPUT" else unescape(net)
                                for pin, net in pins.items() if net}})
registers = []
for name in new_registers:
    master, pins = cells[name]
    registers.append({"name": name, "master": master,
                      "pins": {pin: resolve(unescape(net)) if pin == "D" else unescape(net)
                               for pin, net in pins.items() if net}})

result = {
    "new_registers": registers,
    "endpoints": endpoints,
    "cone_cells": cone_cells,
    "leaves": leaves,
}
json.dump(result, open(output, "w"), indent=1)

kinds = defaultdict(int)
for leaf in leaves.values():
    kinds[leaf["kind"]] += 1
by_cell = defaultdict(int)
for endpoint in endpoints:
    by_cell[re.sub(r"\[\d+\]", "[*]", endpoint["cell"].split("$")[0])] += 1
print(f"new registers: {len(new_registers)}")
print(f"changed endpoints: {len(endpoints)}")
for group, count in sorted(by_cell.items()):
    print(f"  {count:5d} {group}")
print(f"cone cells: {len(cone_cells)}")
print("leaves: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
