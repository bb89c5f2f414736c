#!/usr/bin/env python3
"""Finds the logic of a new netlist that differs from the frozen one and writes the patch.

usage: eco_diff.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_JSON REPORT [LIBERTY ...]
"""
import json
from concurrent.futures import ThreadPoolExecutor
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)
THREADS = int(os.environ.get('ECO_THREADS', '8'))


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            kind = 'comb'
            if re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                kind = 'seq'
            if 'memory' in body or re.search(r'is_macro_cell\s*:\s*true', body):
                kind = 'seq'
            pins = {}
            clocks = set()
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                end = pin_start
                while depth and end < len(body):
                    if body[end] == '{':
                        depth += 1
                    elif body[end] == '}':
                        depth -= 1
                    end += 1
                pin_body = body[pin_start:end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else 'input'
                if re.search(r'\n\s*clock\s*:\s*true', pin_body) or re.search(r'clock_gate_clock_pin\s*:\s*true', pin_body):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_start = bus.end()
                depth = 1
                end = bus_start
                while depth and end < len(body):
                    if body[end] == '{':
                        depth += 1
                    elif body[end] == '}':
                        depth -= 1
                    end += 1
                bus_body = body[bus_start:end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                width = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body)
                bits = None
                if width:
                    span = re.search(r'type\s*\(\s*"?' + re.escape(width.group(1)) + r'"?\s*\)\s*\{[^}]*bit_from\s*:\s*(\d+)\s*;[^}]*bit_to\s*:\s*(\d+)', text)
                    if span:
                        low, high = sorted((int(span.group(1)), int(span.group(2))))
                        bits = range(low, high + 1)
                for bit in bits or []:
                    pins['%s[%d]' % (bus.group(1), bit)] = direction.group(1) if direction else 'input'
                kind = 'seq'
            cells[name] = {'kind': kind, 'pins': pins, 'clocks': clocks}
    return cells


# NETLIST
TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxXzZ]+|[()\.,;=\[\]:{}]')


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.read(path)

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith('\\') else name

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        widths = {}
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('module') or statement.startswith('endmodule'):
                if statement.startswith('endmodule'):
                    break
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'wire', 'inout'):
                match = re.match(r'(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
                names = [self.plain(name) for name in re.split(r',(?![^\[]*\])', match.group(5)) if name.strip()]
                for name in names:
                    bits = [name]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits = ['%s[%d]' % (name, bit) for bit in range(low, high + step, step)] if step == 1 else \
                               ['%s[%d]' % (name, bit) for bit in range(low, high - 1, -1)]
                    if head == 'input':
                        self.inputs.update(bits)
                    elif head == 'output':
                        self.outputs.update(bits)
                continue
            if head == 'assign':
                match = re.match(r'assign\s+(\S+)\s*=\s*(\S+)', statement)
                self.aliases[self.plain(match.group(1) + ' ')] = self.plain(match.group(2) + ' ')
                continue
            match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit('eco_diff: unparsed statement in %s: %s' % (path, statement[:120]))
            cell, name, body = match.group(1), self.plain(match.group(2) + ' '), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
                net = pin.group(2).strip()
                if net:
                    pins[pin.group(1)] = self.plain(pin.group(2) + ' ')
            self.instances[name] = (cell, pins)

    def build(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ('port', name)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit('eco_diff: cell %s of %s has no Liberty view' % (cell, name))
            for pin, net in pins.items():
                direction = info['pins'].get(pin)
                if direction is None:
                    raise SystemExit('eco_diff: pin %s of %s (%s) not in Liberty' % (pin, name, cell))
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit('eco_diff: net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for alias, source in self.aliases.items():
            self.driver.setdefault(alias, ('alias', source))


class Cones:
    """Hash-consed structure of every cone, shared between the netlists."""

    def __init__(self, library):
        self.library = library
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def leaf(self, netlist, net):
        if re.fullmatch(r"\d+'[bhd][01]", net):
            return ('const', net[-1])
        source = netlist.driver.get(net)
        if source is None:
            return ('undriven', net)
        if source[0] == 'port':
            return ('port', net)
        if source[0] == 'alias':
            return None
        inst, pin = source
        cell = netlist.instances[inst][0]
        if self.library[cell]['kind'] == 'seq':
            return ('q', inst, pin)
        return None

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(netlist, net)
        if leaf is not None:
            value = self.intern(leaf)
        else:
            source = netlist.driver[net]
            if source[0] == 'alias':
                value = self.of(netlist, source[1], memo)
            else:
                inst, out_pin = source
                cell, pins = netlist.instances[inst]
                inputs = tuple((pin, self.of(netlist, pins[pin], memo))
                               for pin in sorted(pins) if self.library[cell]['pins'][pin] != 'output')
                value = self.intern((cell, out_pin, inputs))
        memo[net] = value
        return value


def endpoints(netlist, library):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        info = library[cell]
        if info['kind'] != 'seq':
            continue
        for pin, net in pins.items():
            if info['pins'][pin] == 'output' or pin in info['clocks']:
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[('port', port)] = port
    return found


def cone_cells(netlist, library, net, cells, leaves):
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bhd][01]", net):
            leaves.add(net)
            continue
        source = netlist.driver.get(net)
        if source is None or source[0] == 'port':
            leaves.add(net)
            continue
        if source[0] == 'alias':
            stack.append(source[1])
            continue
        inst, pin = source
        cell, pins = netlist.instances[inst]
        if library[cell]['kind'] == 'seq':
            leaves.add(net)
            continue
        cells.add(inst)
        for in_pin, in_net in pins.items():
            if library[cell]['pins'][in_pin] != 'output':
                stack.append(in_net)


# PROOF
def write_proof(old, new, library, old_net, new_net, workdir, label):
    """Writes a miter of two cones over the same leaves, for a Yosys SAT proof."""
    def module(netlist, top_net, leaf_names):
        cells, leaves = set(), set()
        cone_cells(netlist, library, top_net, cells, leaves)
        index = {}

        def wire(net):
            if re.fullmatch(r"\d+'[bhd][01]", net):
                return net
            if net not in index:
                index[net] = 'w%d' % len(index)
            return index[net]
        body = []
        for net in sorted(leaves):
            if re.fullmatch(r"\d+'[bhd][01]", net):
                continue
            key = leaf_key(netlist, library, net)
            leaf_names.setdefault(key, 'l%d' % len(leaf_names))
            body.append('  assign %s = %s;' % (wire(net), leaf_names[key]))
        for number, inst in enumerate(sorted(cells)):
            cell, pins = netlist.instances[inst]
            connections = ', '.join('.%s(%s)' % (pin, wire(pins[pin])) for pin in sorted(pins))
            body.append('  %s c%d (%s);' % (cell, number, connections))
        body.append('  assign y = %s;' % wire(top_net))
        return ['  wire %s;' % name for name in sorted(set(index.values()))] + body

    leaf_names = {}
    gold = module(old, old_net, leaf_names)
    gate = module(new, new_net, leaf_names)
    ports = sorted(set(leaf_names.values()))

    def header(name):
        inputs = ''.join('  input %s;\n' % port for port in ports)
        return 'module %s(%s);\n  output y;\n%s' % (name, ', '.join(ports + ['y']), inputs)
    with open(os.path.join(workdir, label + '.v'), 'w') as handle:
        handle.write(header('gold') + '\n'.join(gold) + '\nendmodule\n')
        handle.write(header('gate') + '\n'.join(gate) + '\nendmodule\n')


def run_proof(arguments):
    workdir, label = arguments
    script = 'read_rtlil cells.il\nread_verilog %s.v\nflatten\n' % label
    script += 'miter -equiv -flatten -make_assert gold gate miter\n'
    script += 'hierarchy -top miter\nsat -verify -prove-asserts miter\n'
    with open(os.path.join(workdir, label + '.ys'), 'w') as handle:
        handle.write(script)
    result = subprocess.run(['yosys', '-q', '-s', label + '.ys'], cwd=workdir,
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR='/tmp'))
    log = result.stdout + result.stderr
    with open(os.path.join(workdir, label + '.log'), 'w') as handle:
        handle.write(log)
    if result.returncode == 0:
        return label, True
    if 'proof did fail' in log:
        return label, False
    return label, None


def cell_library(liberty_paths, workdir):
    # Only the kit's cells: the SRAM views carry buses, which Yosys reads only as black boxes.
    cell_libraries = [path for path in liberty_paths if 'asap7sc7p5t' in os.path.basename(path)]
    script = ''.join('read_liberty -ignore_miss_func -ignore_miss_dir %s\n' % os.path.abspath(path)
                     for path in cell_libraries)
    script += 'write_rtlil cells.il\n'
    with open(os.path.join(workdir, 'cells.ys'), 'w') as handle:
        handle.write(script)
    subprocess.run(['yosys', '-q', '-s', 'cells.ys'], cwd=workdir, check=True, env=dict(os.environ, TMPDIR='/tmp'))


def leaf_key(netlist, library, net):
    if re.fullmatch(r"\d+'[bhd][01]", net):
        return ('const', net[-1])
    source = netlist.driver.get(net)
    if source is None or source[0] == 'port':
        return ('port', net)
    return ('q', source[0], source[1])


# MAIN
def main():
    old_path, new_path, layout_path, patch_path, report_path = sys.argv[1:6]
    liberty_paths = sys.argv[6:]
    library = read_liberty(liberty_paths)
    old = Netlist(old_path)
    new = Netlist(new_path)
    layout = Netlist(layout_path)
    # The layout netlist is read for its instance names only.
    for netlist in (old, new):
        netlist.build(library)

    cones = Cones(library)
    old_memo, new_memo = {}, {}
    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)

    old_regs = {name for name, (cell, pins) in old.instances.items() if library[cell]['kind'] == 'seq'}
    new_regs = {name for name, (cell, pins) in new.instances.items() if library[cell]['kind'] == 'seq'}
    added_regs = sorted(new_regs - old_regs)
    removed_regs = sorted(old_regs - new_regs)
    if removed_regs:
        raise SystemExit('eco_diff: registers of the frozen netlist without a namesake: %s' % removed_regs[:10])

    changed = []
    proved = []
    workdir = os.path.join(os.path.dirname(os.path.abspath(patch_path)), 'eco_proofs')
    os.makedirs(workdir, exist_ok=True)
    for name in os.listdir(workdir):
        os.remove(os.path.join(workdir, name))
    cell_library(liberty_paths, workdir)
    labels = {}
    for key, net in sorted(new_ends.items()):
        if key[0] in added_regs:
            changed.append(key)
            continue
        if key not in old_ends:
            raise SystemExit('eco_diff: endpoint %s/%s has no frozen counterpart' % key)
        if cones.of(old, old_ends[key], old_memo) == cones.of(new, net, new_memo):
            continue
        label = 'proof%d' % len(labels)
        write_proof(old, new, library, old_ends[key], net, workdir, label)
        labels[label] = key
    print('eco_diff: %d endpoints differ in structure, proving them on %d processes' % (len(labels), THREADS))
    with ThreadPoolExecutor(THREADS) as pool:
        verdicts = dict(pool.map(run_proof, [(workdir, label) for label in labels]))
    for label, key in labels.items():
        equal = verdicts[label]
        if equal is None:
            raise SystemExit('eco_diff: proof %s of %s/%s neither passed nor failed' % (label, key[0], key[1]))
        proved.append((key, equal, label))
        if not equal:
            changed.append(key)
    for key in old_ends:
        if key not in new_ends:
            raise SystemExit('eco_diff: endpoint %s/%s of the frozen netlist has no 1.1 counterpart' % key)
    for key in changed:
        if key[0] == 'port':
            raise SystemExit('eco_diff: output port %s changed, which this ECO does not handle' % key[1])

    # PATCH
    cells, leaves = set(), set()
    for key in changed:
        cone_cells(new, library, new_ends[key], cells, leaves)
    net_names = {}

    def reference(net):
        if re.fullmatch(r"\d+'[bhd][01]", net):
            raise SystemExit('eco_diff: constant %s on a copied cell, expected tie cells' % net)
        source = new.driver.get(net)
        if source is None:
            raise SystemExit('eco_diff: undriven net %s in the new cone' % net)
        if source[0] == 'port':
            return {'port': net}
        inst, pin = source
        if inst in cells or inst in added_regs:
            if net not in net_names:
                net_names[net] = 'eco11_net%d' % len(net_names)
            return {'net': net_names[net]}
        if inst not in layout.instances:
            raise SystemExit('eco_diff: leaf %s/%s has no instance in the layout' % (inst, pin))
        return {'inst': inst, 'pin': pin}

    new_cells = []
    for number, inst in enumerate(sorted(cells)):
        cell, pins = new.instances[inst]
        new_cells.append({'name': 'eco11_cell%d' % number, 'source': inst, 'master': cell,
                          'pins': {pin: reference(net) for pin, net in sorted(pins.items())}})
    new_flops = []
    for inst in added_regs:
        cell, pins = new.instances[inst]
        info = library[cell]
        entry = {'name': inst, 'master': cell, 'pins': {}, 'clock': None}
        for pin, net in sorted(pins.items()):
            if pin in info['clocks']:
                source = new.driver.get(net)
                if source is None or source[0] in ('port', 'alias'):
                    entry['clock'] = {'port': net}
                else:
                    entry['clock'] = {'inst': source[0], 'pin': source[1]}
                    if source[0] not in layout.instances:
                        raise SystemExit('eco_diff: clock driver %s of %s not in the layout' % (source[0], inst))
            else:
                entry['pins'][pin] = reference(net)
        new_flops.append(entry)
    reconnect = []
    for key in changed:
        if key[0] in added_regs:
            continue
        if key[0] not in layout.instances:
            raise SystemExit('eco_diff: changed register %s not in the layout' % key[0])
        reconnect.append({'inst': key[0], 'pin': key[1], 'to': reference(new_ends[key])})

    patch = {'cells': new_cells, 'flops': new_flops, 'reconnect': reconnect}
    with open(patch_path, 'w') as handle:
        json.dump(patch, handle, indent=1)

    with open(report_path, 'w') as handle:
        handle.write('ECO DIFF %s against %s\n' % (new_path, old_path))
        handle.write('endpoints compared %d, structurally different %d, proved equal %d, changed %d\n' % (
            len(new_ends), len(proved), sum(1 for item in proved if item[1]), len(changed)))
        handle.write('registers added %d: %s\n' % (len(added_regs), ' '.join(added_regs)))
        for key, equal, label in proved:
            handle.write('proof %s %s/%s %s\n' % (label, key[0], key[1], 'equal' if equal else 'different'))
        for key in changed:
            handle.write('changed %s/%s\n' % key)
        handle.write('cells copied %d, new flops %d, pins moved %d\n' % (len(new_cells), len(new_flops), len(reconnect)))
    print(open(report_path).read())


if __name__ == '__main__':
    main()
