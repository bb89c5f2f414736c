#!/usr/bin/env python3
"""Finds the logic of a new netlist that differs from the frozen one and writes the patch.

usage: eco_diff.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_JSON REPORT [LIBERTY ...]
"""
import hashlib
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
            functions = {}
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
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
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
            cells[name] = {'kind': kind, 'pins': pins, 'clocks': clocks, 'functions': functions}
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


# SIGNATURES
# Random words on the leaves, the same word for a leaf of the same name in both
# netlists, give each net a signature. Equal signatures only name candidates, which
# a proof then settles.
WORD = 256
MASK = (1 << WORD) - 1


class Signatures:
    def __init__(self, library, seed=11):
        self.library = library
        self.leaf_words = {}
        self.random = __import__('random').Random(seed)
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.library[cell]['functions'].get(pin)
            if text is None:
                raise SystemExit('eco_diff: no function for %s/%s' % (cell, pin))
            text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            self.compiled[key] = compile(text.strip(), '%s/%s' % key, 'eval')
        return self.compiled[key]

    def leaf(self, key):
        if key[0] == 'const':
            return MASK if key[1] == '1' else 0
        if key not in self.leaf_words:
            self.leaf_words[key] = self.random.getrandbits(WORD)
        return self.leaf_words[key]

    def of(self, netlist, library, net, memo):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'[bhd][01]", net):
                memo[net] = self.leaf(('const', net[-1]))
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] == 'port':
                memo[net] = self.leaf(('port', net))
                stack.pop()
                continue
            if source[0] == 'alias':
                if source[1] in memo:
                    memo[net] = memo[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            inst, out_pin = source
            cell, pins = netlist.instances[inst]
            if library[cell]['kind'] == 'seq':
                memo[net] = self.leaf(('q', inst, out_pin))
                stack.pop()
                continue
            inputs = {pin: in_net for pin, in_net in pins.items() if library[cell]['pins'][pin] != 'output'}
            missing = [in_net for in_net in inputs.values() if in_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: memo[in_net] for pin, in_net in inputs.items()}
            memo[net] = eval(self.function(cell, out_pin), {}, values) & MASK
            stack.pop()
        return memo[net]


# DELAY MAPPING
# The copied cones are mapped again for delay alone, as they join paths whose
# slack the frozen layout fixes: synthesis mapped them for area wherever its own
# estimate left slack.
REMAP_PERIOD_PS = 100
MAX_CUT_LEVEL = 4


def remap(new, library, cells, outputs, workdir, liberty_paths):
    produced = set()
    consumed = []
    for inst in cells:
        cell, pins = new.instances[inst]
        for pin, net in pins.items():
            if library[cell]['pins'][pin] == 'output':
                produced.add(net)
            else:
                consumed.append(net)
    inputs = sorted({net for net in consumed if net not in produced})
    names = {}
    for number, net in enumerate(inputs):
        names[net] = 'i%d' % number
    for number, net in enumerate(outputs):
        names[net] = 'o%d' % number

    def name(net):
        if re.fullmatch(r"\d+'[bhd][01]", net):
            return net
        if net not in names:
            names[net] = 'w%d' % len(names)
        return names[net]
    body = []
    for number, inst in enumerate(sorted(cells)):
        cell, pins = new.instances[inst]
        body.append('  %s c%d (%s);' % (cell, number, ', '.join(
            '.%s(%s)' % (pin, name(net)) for pin, net in sorted(pins.items()))))
    ports = [names[net] for net in inputs] + [names[net] for net in outputs]
    wires = sorted(set(names.values()) - set(ports))
    with open(os.path.join(workdir, 'patch.v'), 'w') as handle:
        handle.write('module patch(%s);\n' % ', '.join(ports))
        handle.write(''.join('  input %s;\n' % names[net] for net in inputs))
        handle.write(''.join('  output %s;\n' % names[net] for net in outputs))
        handle.write(''.join('  wire %s;\n' % wire for wire in wires))
        handle.write('\n'.join(body) + '\nendmodule\n')
    # The flavours that synthesis maps to, and no sequential cells.
    cell_libraries = [os.path.abspath(path) for path in liberty_paths
                      if re.search(r'asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_(LVT|RVT)_', os.path.basename(path))]
    dont_use = ' '.join('-dont_use %s' % pattern for pattern in os.environ.get('DONT_USE_CELLS', '').split())
    with open(os.path.join(workdir, 'patch.constr'), 'w') as handle:
        handle.write('set_driving_cell %s\nset_load %s\n' % (os.environ.get('ABC_DRIVER', 'BUFx2_ASAP7_75t_L'),
                                                          os.environ.get('ABC_LOAD_FF', '3.898')))
    script = 'read_rtlil cells.il\nread_verilog patch.v\nhierarchy -top patch\nflatten\nhierarchy -top patch\n'
    script += 'opt_clean\n'
    script += 'abc -script %s %s %s -constr patch.constr -D %d\n' % (
        os.environ.get('ABC_SCRIPT', ''), ' '.join('-liberty %s' % path for path in cell_libraries), dont_use,
        REMAP_PERIOD_PS)
    script += ''.join('read_liberty -overwrite -setattr liberty_cell -lib %s\n' % path for path in cell_libraries)
    script += 'opt_clean -purge\nhilomap -singleton -hicell %s -locell %s\n' % (
        os.environ.get('TIE_HI', 'TIEHIx1_ASAP7_75t_L H'), os.environ.get('TIE_LO', 'TIELOx1_ASAP7_75t_L L'))
    script += 'insbuf -buf %s\ncheck -assert -mapped\nstat\nwrite_verilog -noattr -noexpr -nohex -nodec patch_mapped.v\n' % (
        os.environ.get('MIN_BUF', 'BUFx2_ASAP7_75t_L A Y'))
    with open(os.path.join(workdir, 'patch.ys'), 'w') as handle:
        handle.write(script)
    result = subprocess.run(['yosys', '-q', '-l', 'patch.log', '-s', 'patch.ys'], cwd=workdir,
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR='/tmp'))
    if result.returncode != 0:
        raise SystemExit('eco_diff: delay mapping of the patch failed, see %s/patch.log' % workdir)
    mapped = Netlist(os.path.join(workdir, 'patch_mapped.v'))
    by_name = {names[net]: net for net in inputs + outputs}
    cells_out = []
    for inst, (cell, pins) in sorted(mapped.instances.items()):
        if cell not in library:
            raise SystemExit('eco_diff: mapped cell %s is not in the kit' % cell)
        cells_out.append((cell, pins))
    for net in mapped.aliases:
        raise SystemExit('eco_diff: the mapped patch assigns %s directly' % net)
    return {'cells': cells_out, 'ports': by_name}


# PROOF
PROOF_SCRIPT = ('read_rtlil cells.il\nread_verilog %s.v\nflatten\n'
                'miter -equiv -flatten -make_assert gold gate miter\n'
                'hierarchy -top miter\nsat -verify -prove-asserts miter\n')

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
    script = PROOF_SCRIPT % label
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
    # Verdicts are kept by the hash of the miter and the script, so that a rerun proves
    # only what changed.
    workdir = os.path.join(os.path.dirname(os.path.abspath(patch_path)), 'eco_proofs')
    os.makedirs(workdir, exist_ok=True)
    cache_path = os.path.join(workdir, 'verdicts.json')
    cache = {}
    if os.path.exists(cache_path):
        with open(cache_path) as handle:
            cache = json.load(handle)
    for name in os.listdir(workdir):
        if name != 'verdicts.json':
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
    digests = {}
    for label in labels:
        with open(os.path.join(workdir, label + '.v'), 'rb') as handle:
            digests[label] = hashlib.sha256(handle.read() + PROOF_SCRIPT.encode()).hexdigest()
    verdicts = {label: cache[digests[label]] for label in labels if digests[label] in cache}
    todo = [label for label in labels if label not in verdicts]
    print('eco_diff: %d endpoints differ in structure, %d proved before, proving %d on %d processes' % (
        len(labels), len(verdicts), len(todo), THREADS))
    with ThreadPoolExecutor(THREADS) as pool:
        verdicts.update(dict(pool.map(run_proof, [(workdir, label) for label in todo])))
    for label in labels:
        if verdicts[label] is not None:
            cache[digests[label]] = verdicts[label]
    with open(cache_path, 'w') as handle:
        json.dump(cache, handle)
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
    # A net of a new cone that is proved equal to a frozen net still present in the
    # layout is taken from the layout, so only the logic that differs is copied. The
    # search runs from each endpoint toward the leaves and stops at the first such net.
    layout_nets = set()
    for cell, pins in layout.instances.values():
        layout_nets.update(pins.values())
    signatures = Signatures(library)
    old_words, new_words = {}, {}
    old_by_word = defaultdict(list)
    for net in old.driver:
        source = old.driver[net]
        if source[0] in ('port', 'alias') or net not in layout_nets:
            continue
        if library[old.instances[source[0]][0]]['kind'] == 'seq':
            continue
        word = signatures.of(old, library, net, old_words)
        if word not in (0, MASK):
            old_by_word[word].append(net)

    # Only shallow frozen nets are reused. A deep one ends a long chain of the frozen
    # read mux, which would leave the patch no time on the request-word paths.
    old_levels = {}

    def level(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in old_levels:
                stack.pop()
                continue
            source = old.driver.get(top)
            if source is None or source[0] == 'port' or re.fullmatch(r"\d+'[bhd][01]", top):
                old_levels[top] = 0
                stack.pop()
                continue
            if source[0] == 'alias':
                if source[1] in old_levels:
                    old_levels[top] = old_levels[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            cell, pins = old.instances[source[0]]
            if library[cell]['kind'] == 'seq':
                old_levels[top] = 0
                stack.pop()
                continue
            inputs = [in_net for pin, in_net in pins.items() if library[cell]['pins'][pin] != 'output']
            missing = [in_net for in_net in inputs if in_net not in old_levels]
            if missing:
                stack.extend(missing)
                continue
            old_levels[top] = 1 + max([old_levels[in_net] for in_net in inputs] or [0])
            stack.pop()
        return old_levels[net]

    cut_of = {}
    cut_proofs = []

    def cut(net):
        if net in cut_of:
            return cut_of[net]
        cut_of[net] = None
        if cones.leaf(new, net) is not None:
            return None
        word = signatures.of(new, library, net, new_words)
        candidates = [candidate for candidate in sorted(old_by_word.get(word, [])) if level(candidate) <= MAX_CUT_LEVEL]
        for candidate in candidates[:3]:
            if cones.of(old, candidate, old_memo) == cones.of(new, net, new_memo):
                cut_of[net] = candidate
                break
            label = 'cut%d' % len(cut_proofs)
            write_proof(old, new, library, candidate, net, workdir, label)
            with open(os.path.join(workdir, label + '.v'), 'rb') as handle:
                digest = hashlib.sha256(handle.read() + PROOF_SCRIPT.encode()).hexdigest()
            verdict = cache[digest] if digest in cache else run_proof((workdir, label))[1]
            if verdict is not None:
                cache[digest] = verdict
            cut_proofs.append((label, net, candidate, verdict))
            if verdict:
                cut_of[net] = candidate
                break
        return cut_of[net]

    cells = set()
    stack = [new_ends[key] for key in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if cones.leaf(new, net) is not None:
            continue
        source = new.driver[net]
        if source[0] == 'alias':
            stack.append(source[1])
            continue
        cell, pins = new.instances[source[0]]
        cells.add(source[0])
        for pin, in_net in pins.items():
            if library[cell]['pins'][pin] != 'output' and cut(in_net) is None:
                stack.append(in_net)
    with open(cache_path, 'w') as handle:
        json.dump(cache, handle)
    net_names = {}

    def reference(net):
        if re.fullmatch(r"\d+'[bhd][01]", net):
            raise SystemExit('eco_diff: constant %s on a copied cell, expected tie cells' % net)
        source = new.driver.get(net)
        if source is None:
            raise SystemExit('eco_diff: undriven net %s in the new cone' % net)
        if source[0] == 'port':
            return {'port': net}
        if source[0] == 'alias':
            return reference(source[1])
        if source[0] not in cells and cut_of.get(net) is not None:
            reused.add(cut_of[net])
            return {'existing': cut_of[net]}
        inst, pin = source
        if inst in cells or inst in added_regs:
            if net not in net_names:
                net_names[net] = 'eco11_net%d' % len(net_names)
            return {'net': net_names[net]}
        if inst not in layout.instances:
            raise SystemExit('eco_diff: leaf %s/%s has no instance in the layout' % (inst, pin))
        return {'inst': inst, 'pin': pin}

    new_cells = []
    reused = set()
    outputs = sorted({new_ends[key] for key in changed if new.driver.get(new_ends[key], ('',))[0] in cells})
    mapped = remap(new, library, cells, outputs, workdir, liberty_paths)
    port_of = mapped['ports']
    for number, (cell, pins) in enumerate(mapped['cells']):
        connections = {}
        for pin, net in sorted(pins.items()):
            if net in port_of:
                connections[pin] = reference(port_of[net])
            else:
                connections[pin] = {'net': 'eco11_map_%s' % net}
        new_cells.append({'name': 'eco11_cell%d' % number, 'master': cell, 'pins': connections})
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
        handle.write('cells copied %d, new flops %d, pins moved %d, frozen nets reused %d\n' % (
            len(new_cells), len(new_flops), len(reconnect), len(reused)))
        for net in sorted(reused):
            handle.write('reused %s\n' % net)
        for label, net, candidate, verdict in cut_proofs:
            handle.write('cut %s %s %s %s\n' % (label, net, candidate, {True: 'equal', False: 'different', None: 'undecided'}[verdict]))
    print(open(report_path).read())


if __name__ == '__main__':
    main()
