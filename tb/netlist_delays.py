"""Run-time copies of the routed netlist and the kit's cell models for Icarus.

Icarus finds each SDF instance by a linear search of its scope, which takes
hours on a flat netlist of some 70,000 instances. This script therefore puts
the SDF's delays into the netlist itself, as parameters of each instance that
the cell models' path delays read, which gives the same delays as
$sdf_annotate without the search:

- every specify path of a cell model takes its rise and fall delay from a
  parameter pair named after its input and output pin, so that, as with
  Icarus's own annotation of an IOPATH without edge or condition, all paths
  between the same two pins get the same delay;
- an IOPATH with conditions is dropped where the same arc also comes without
  them, and an arc that comes with conditions only keeps the extreme value;
- the selected value of each triple is used (max for the slow corner, min for
  the fast one);
- an INTERCONNECT delay is added to every path from the pin that it ends at,
  which is exact for the paths through that pin, or, at a pin that starts no
  path (data pins of flops and clock gates), it delays that input inside the
  model; it is dropped at the SRAMs' pins and at output ports, and the largest
  dropped delay of each kind is reported. A flop or clock gate thus samples
  at its clock pin without the wire delay of the clock net, while its output
  includes it;
- the SRAMs' clock-to-output delay, which Icarus cannot annotate on a bus,
  is returned for the caller to put into the SRAM models.

The cell models lose their timing checks, which Icarus does not run, and the
gates that only feed the checks' conditions, and every flop and latch of the
copies starts at 0 rather than unknown. Instance names with dots or brackets
become plain names, since Icarus cannot find them otherwise, and an instance
named like a net is renamed.

usage: netlist_delays.py NETLIST SDF min|max MODELS_OUT NETLIST_OUT KIT_MODEL...
"""

import re
import sys
from collections import defaultdict


def plain(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name)


def fail(message):
    print(f'ERROR {message}')
    sys.exit(1)


netlist_in, sdf_in, select, models_out, netlist_out = sys.argv[1:6]
kit_models = sys.argv[6:]
if select not in ('min', 'max'):
    fail(f'unknown selection {select}')
pick = 0 if select == 'min' else 2

# cell models

models = ''
for name in kit_models:
    models += open(name).read()
if not models:
    fail('no cell models read')
models = re.sub(r'^`timescale .*$', '`timescale 1ps/10fs', models, flags=re.M)
path_re = re.compile(r'\((?:(?:posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)[^;]*?\)\s*=\s*0\s*;')
stats = defaultdict(int)
model_arcs = {}
model_inputs = {}


def rewrite_model(match):
    module = match.group(0)
    header = re.match(r'module (\w+) \(([^)]*)\);', module)
    cell = header.group(1)
    ports = [p.strip() for p in header.group(2).split(',')]
    module, count = re.subn(r'\t// Additional timing wires\n.*?(?=\tspecify\n)', '', module, flags=re.S)
    stats['models_without_checks'] += count
    module = re.sub(r'^\t\t\$\w+ *\(.*?\);\n', '', module, flags=re.M)
    # The checks' delayed copies of the inputs become wires with a delay of
    # their own, which takes the interconnect delay at a pin that starts no
    # path.
    delayed = sorted(set(re.findall(r'\bdelayed_(\w+)', module)) & set(ports))
    inputs = ''.join(f'\tassign #(w_{pin}) delayed_{pin} = {pin};\n' for pin in delayed)
    if delayed:
        names = ', '.join(f'w_{pin} = 0' for pin in delayed)
        module = module.replace('\t// Function\n', f'\tparameter real {names};\n{inputs}\n\t// Function\n', 1)
        if inputs not in module:
            fail(f'no function section in {cell}')
    model_inputs[cell] = delayed
    arcs = []

    def path(m):
        arc = (m.group(1), m.group(2))
        if arc not in arcs:
            arcs.append(arc)
        stats['model_paths'] += 1
        return m.group(0)[:m.group(0).rindex('=')] + f'= (d_{arc[0]}_{arc[1]}_r, d_{arc[0]}_{arc[1]}_f);'

    module = path_re.sub(path, module)
    if re.search(r'=\s*0\s*;', module.split('specify', 1)[-1]):
        fail(f'a path delay of {cell} was not recognised')
    if arcs:
        names = ', '.join(f'd_{a}_{b}_{e} = 0' for a, b in arcs for e in 'rf')
        module = module.replace('\tspecify\n', f'\tparameter real {names};\n\n\tspecify\n', 1)
    model_arcs[cell] = arcs
    return module


models = re.sub(r'^module .*?^endmodule', rewrite_model, models, flags=re.S | re.M)


# Every flop and latch starts at 0. The registers that the design does not
# reset would otherwise start unknown, and gates pass an unknown on where the
# RTL's conditions do not.
# A clock that leaves the unknown state for 0 does not rise, and a data input
# that changes while the clock stays at one level is not sampled, so the plain
# flop keeps its state in both cases whatever its data input is. The kit's
# table makes it unknown there when the data or the clock is unknown, which
# the nets' first settling after time 0 would do to most flops.
def start_at_zero(match):
    primitive = match.group(0)
    if primitive.startswith('primitive altos_dff ('):
        for rows, new_rows in (('\t\t? (x0) b ? : ? : -;\n\t\t? (x0) ? x : ? : -;\n', '\t\t? (x0) ? ? : ? : -;\n'),
                               ('\t\t?  b   * ? : ? : -;\n', '\t\t?  ?   * ? : ? : -;\n')):
            if rows not in primitive:
                fail('rows of altos_dff not found: ' + rows.strip())
            primitive = primitive.replace(rows, new_rows)
        stats['flop_tables_holding'] += 1
    if '\treg q;' in primitive:
        stats['primitives_starting_at_0'] += 1
        return primitive.replace('\ttable', "\tinitial q = 1'b0;\n\ttable", 1)
    return primitive


models = re.sub(r'^primitive .*?^endprimitive', start_at_zero, models, flags=re.S | re.M)
if not stats['primitives_starting_at_0']:
    fail('no sequential primitive found in the cell models')
with open(models_out, 'w') as out:
    for flavour in 'L', 'R', 'SL':
        out.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', models))
for table in model_arcs, model_inputs:
    for cell, entry in list(table.items()):
        for flavour in 'L', 'SL':
            table[re.sub(r'_ASAP7_75t_R$', f'_ASAP7_75t_{flavour}', cell)] = entry

# SDF

triple_re = re.compile(r'\(([-\d.]*):([-\d.]*):([-\d.]*)\)|\(([-\d.]+)\)|\(\)')


def values(text):
    """The selected value of each delay, None where it is empty."""
    result = []
    for m in triple_re.finditer(text):
        if m.group(0) == '()':
            result.append(None)
        elif m.group(4) is not None:
            result.append(float(m.group(4)))
        else:
            parts = [m.group(i) for i in (1, 2, 3)]
            chosen = parts[pick] or parts[1] or parts[2 - pick]
            result.append(float(chosen) if chosen else None)
    return result


def sdf_name(text):
    return plain(re.sub(r'\\(.)', r'\1', text))


arcs = defaultdict(dict)  # instance -> (src, dst) -> [rise, fall]
cond_arcs = defaultdict(lambda: defaultdict(list))
bus_delays = defaultdict(list)
cell_types = {}
interconnects = []
instance = None
conditional = False
depth = 0
for line in open(sdf_in):
    item = line.strip()
    if depth:
        depth += item.count('(') - item.count(')')
        continue
    if item.startswith('(CELLTYPE'):
        cell_type = item.split('"')[1]
    elif item.startswith('(INSTANCE'):
        name = item[len('(INSTANCE'):].rstrip(')').strip()
        instance = sdf_name(name) if name else None
        if instance:
            cell_types[instance] = cell_type
    elif item == '(TIMINGCHECK':
        depth = 1
        stats['sdf_timing_check_blocks'] += 1
    elif item.startswith('(COND'):
        conditional = True
    elif item.startswith('(IOPATH'):
        fields = item.split()
        src, dst = fields[1], fields[2]
        if src.startswith('('):
            fail(f'edge IOPATH not handled: {item}')
        delay = values(item)
        if len(delay) == 1:
            delay = delay * 2
        if '[' in dst:
            bus_delays[cell_type].extend(d for d in delay if d is not None)
            stats['sdf_bus_iopaths'] += 1
        elif conditional:
            cond_arcs[instance][(src, dst)].append(delay)
        else:
            old = arcs[instance].setdefault((src, dst), [None, None])
            for i in 0, 1:
                if delay[i] is not None:
                    old[i] = delay[i]
            stats['sdf_iopaths'] += 1
        conditional = False
    elif item.startswith('(INTERCONNECT'):
        fields = item.split()
        delay = [d for d in values(item) if d is not None]
        interconnects.append((fields[1], fields[2], max(delay) if delay else 0.0))

for inst, table in cond_arcs.items():
    for arc, rows in table.items():
        if arc in arcs[inst]:
            stats['sdf_cond_iopaths_dropped'] += len(rows)
            continue
        merged = []
        for i in 0, 1:
            column = [r[i] for r in rows if r[i] is not None]
            merged.append((min if pick == 0 else max)(column) if column else None)
        arcs[inst][arc] = merged
        stats['sdf_cond_only_arcs_merged'] += 1

# interconnect folded into the paths from the pin it ends at
dropped = defaultdict(lambda: [0, 0.0])
wires = defaultdict(dict)
for src, dst, delay in interconnects:
    if '/' not in dst:
        kind = 'output port'
    else:
        inst, pin = dst.rsplit('/', 1)
        inst = sdf_name(inst)
        pin = re.sub(r'\\(.)', r'\1', pin)
        hits = [arc for arc in arcs.get(inst, {}) if arc[0] == pin]
        if hits:
            for arc in hits:
                arcs[inst][arc] = [d + delay if d is not None else None for d in arcs[inst][arc]]
            stats['interconnects_folded_into_paths'] += 1
            continue
        if pin in model_inputs.get(cell_types.get(inst), []):
            wires[inst][pin] = delay
            stats['interconnects_on_input_wires'] += 1
            continue
        kind = f'{cell_types.get(inst, "unknown").split("_")[0]} pin {re.sub(r"[[].*", "", pin)}'
    dropped[kind][0] += 1
    dropped[kind][1] = max(dropped[kind][1], delay)

# netlist

text = open(netlist_in).read()
escaped = set(re.findall(r'\\(\S+)\s', text))
words = set(re.findall(r'(?<![\\\w$.])[A-Za-z_][A-Za-z0-9_]*', text))
renames = defaultdict(list)
for name in escaped:
    renames[plain(name)].append(name)
clashes = [new for new, old in renames.items() if len(old) > 1 or new in words]
if clashes:
    fail(f'plain names clash for {len(clashes)} escaped names, the first is {clashes[0]}')
text = re.sub(r'\\(\S+)(\s)', lambda m: plain(m.group(1)) + m.group(2), text)
nets = set(re.findall(r'^\s*wire\s+(?:\[[^]]*\]\s*)?(\w+)\s*;', text, re.M))
renamed = set()
annotated = set()


def annotate(m):
    indent, cell, gap, name, rest = m.groups()
    if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
        return m.group(0)
    if name in nets:
        renamed.add(name)
        new_name = f'{name}_instance'
    else:
        new_name = name
    delays = arcs.get(name, {})
    if cell not in model_arcs or not (delays or wires.get(name)):
        if cell in model_arcs and model_arcs[cell]:
            stats['instances_with_paths_but_no_delays'] += 1
        return f'{indent}{cell}{gap}{new_name}{rest}'
    params = [f'.w_{pin}({value:.2f})' for pin, value in sorted(wires.get(name, {}).items())]
    for arc in model_arcs[cell]:
        if arc not in delays:
            stats['model_arcs_without_delay'] += 1
            continue
        for edge, value in zip('rf', delays[arc]):
            if value is not None:
                params.append(f'.d_{arc[0]}_{arc[1]}_{edge}({max(value, 0.0):.2f})')
    for arc in delays:
        if arc not in model_arcs[cell]:
            fail(f'{cell} {name} has a delay from {arc[0]} to {arc[1]} but its model has no such path')
    annotated.add(name)
    return f'{indent}{cell} #({", ".join(params)}){gap}{new_name}{rest}'


text = re.sub(r'^(\s*)(\w+)(\s+)(\w+)(\s*\()', annotate, text, flags=re.M)
missing = [i for i in arcs if i not in annotated and i in cell_types and cell_types[i] in model_arcs]
if missing:
    fail(f'{len(missing)} instances of the SDF are not in the netlist, the first is {missing[0]}')
with open(netlist_out, 'w') as out:
    out.write('`timescale 1ps/10fs\n' + text)

print(f'NOTE netlist: {len(escaped)} escaped names made plain, {len(renamed)} instances named like a net renamed')
print(f'NOTE delays: {len(annotated)} instances take delays; ' +
      ', '.join(f'{k.replace("_", " ")} {v}' for k, v in sorted(stats.items())))
for kind, (count, worst) in sorted(dropped.items()):
    print(f'NOTE interconnect not folded: {kind}: {count}, largest {worst:.2f} ps')
for cell, delays in sorted(bus_delays.items()):
    print(f'MACRO {cell} {min(delays):.2f} {max(delays):.2f}')
