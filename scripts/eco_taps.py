#!/usr/bin/env python3
"""Finds or checks the 2.0 nets that the release 2.1 spares read.

usage: eco_taps.py check NETLIST TAPS LIB_DIR
       eco_taps.py search NETLIST LIB_DIR

Every net is simulated from random register and port values, 512 at a time, with
the cells' Liberty functions. A role's reference is written from the RTL over the
stored values of named registers, so a net serves the role when its values equal
the reference in every pattern. The request address runs through all 4,096 words
over sixteen draws and dwells on the decoded words, so that every decode is seen
many times, and constant nets are not listed. 'search' lists each net that matches
a role or its complement, 'check' holds the table in TAPS to its roles and fails on
a mismatch.
"""
import glob
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
DRAWS = 16
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^\s()]+)?\s*\)')
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in connection.finditer(body):
            pins[pin.group(1)] = (pin.group(2) or '').strip()
        cells[name.lstrip('\\')] = (master, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUT_PINS or (master.startswith('fake') and pin.startswith('r'))):
                drivers[net] = (name.lstrip('\\'), pin)
    return cells, drivers


def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(lib_dir + '/*_SS_*.lib'):
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and cell:
                expression = found.group(1).replace('!', '~').replace('*', ' & ').replace('+', ' | ')
                functions.setdefault(cell, {})[pin] = expression
    if not functions:
        raise SystemExit('eco_taps: no Liberty functions in %s' % lib_dir)
    return functions


def sequential(master):
    return master.startswith(('SDF', 'DFF', 'ICG', 'DHL', 'DLL', 'fake'))


class Simulation:
    def __init__(self, cells, drivers, functions, seed):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {}

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None or sequential(self.cells[driver[0]][0]):
                self.values[net] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            master, pins = self.cells[driver[0]]
            if master.startswith('TIELO'):
                self.values[net] = 0
                stack.pop()
                continue
            if master.startswith('TIEHI'):
                self.values[net] = MASK
                stack.pop()
                continue
            expression = self.functions[master][driver[1]]
            inputs = {pin: source for pin, source in pins.items()
                      if pin != driver[1] and source and re.search(r'\b%s\b' % pin, expression)}
            waiting = [source for source in inputs.values() if source not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            environment = {pin: self.values[source] for pin, source in inputs.items()}
            self.values[net] = eval(expression, {}, environment) & MASK
            stack.pop()
        return self.values[name]

    def force(self, register, stored):
        """Sets a register's stored value, before any net that reads it is simulated."""
        self.values[self.cells[register][1]['QN']] = ~stored & MASK

    def stored(self, register):
        master, pins = self.cells[register]
        output = pins.get('QN')
        if output is None:
            raise SystemExit('eco_taps: %s has no QN' % register)
        return ~self.net(output) & MASK


def draw_addresses(sim, draw):
    """The decodes are rare on random addresses. Half of each draw's patterns run
    through 256 of the 4,096 words, so that the sixteen draws see every word once,
    and the other half take the decoded words and their one-bit neighbours."""
    words = []
    for pattern in range(WIDTH // 2):
        words.append(draw * (WIDTH // 2) + pattern)
    for pattern in range(WIDTH // 2):
        word = sim.random.choice((0x008, 0x00A, 0x00F))
        if sim.random.random() < 0.5:
            word ^= 1 << sim.random.randrange(12)
        words.append(word)
    for bit in range(12):
        value = 0
        for pattern, word in enumerate(words):
            value |= ((word >> bit) & 1) << pattern
        sim.force('u_regs.u_port.addr_q[%d]_reg' % bit, value)


def references(sim, draw):
    """Reference value of each role, from the RTL of release 2.0."""
    draw_addresses(sim, draw)
    stored = sim.stored
    test_mode = sim.net('test_mode')
    rst_n = stored('u_rst_rclk.delay_q2_reg') | test_mode
    serve = ~stored('u_regs.u_file.ack_q_reg') & stored('u_regs.u_req_sync.sync_q2_reg')
    write = serve & stored('u_regs.u_port.we_q_reg') & rst_n
    address = [stored('u_regs.u_port.addr_q[%d]_reg' % bit) for bit in range(12)]

    def hit(value):
        result = MASK
        for bit in range(12):
            result &= address[bit] if (value >> bit) & 1 else ~address[bit]
        return result & MASK

    # FIFO write side
    write_rst_n = stored('u_out_fifo.u_wr_rst.delay_q2_reg') | test_mode
    valid = stored('u_select.ent_valid_reg')
    first = stored('u_select.ent_data[10]_reg')
    peer_ready = stored('u_out_fifo.u_rd_ready_sync.sync_q2_reg')
    in_sector = stored('u_out_fifo.u_write.in_sector_q_reg')
    write_bin = [stored('u_out_fifo.u_write.wr_bin_q[%d]_reg' % bit) for bit in range(6)]
    read_bin = [stored('u_out_fifo.u_write.rd_bin_q[%d]_reg' % bit) for bit in range(6)]
    room_two = 0
    for pattern in range(WIDTH):
        used = sum(((write_bin[bit] >> pattern) & 1) << bit for bit in range(6))
        used -= sum(((read_bin[bit] >> pattern) & 1) << bit for bit in range(6))
        if used % 64 < 31:
            room_two |= 1 << pattern
    accept = valid & first & peer_ready & room_two
    more = valid & ~first & in_sector & peer_ready
    count_we = write_rst_n & (accept | more)

    flags = [stored('u_select.ent_data[%d]_reg' % (11 * byte + 8)) for byte in range(4)]
    last_index = [stored('u_select.ent_data[44]_reg'), stored('u_select.ent_data[45]_reg')]
    entry_ta = [0, 0, 0]
    for pattern in range(WIDTH):
        index = ((last_index[0] >> pattern) & 1) | (((last_index[1] >> pattern) & 1) << 1)
        count = sum((flags[byte] >> pattern) & 1 for byte in range(index + 1))
        for bit in range(3):
            if (count >> bit) & 1:
                entry_ta[bit] |= 1 << pattern

    # Register front end on regclk
    port_rst_n = stored('u_regs.u_reg_rst.delay_q2_reg') | test_mode
    done = stored('u_regs.u_port.req_q_reg') & stored('u_regs.u_ack_sync.sync_q2_reg')

    return {
        'count_we_n': ~count_we,
        'flag0_n': ~entry_ta[0],
        'flag1_n': ~entry_ta[1],
        'flag2_n': ~entry_ta[2],
        'wdata14': stored('u_regs.u_port.wdata_q[14]_reg'),
        'clear_sel': write & hit(0x008),
        'reset': ~rst_n,
        'status_sel_n': ~hit(0x008),
        'serve': serve,
        'id_sel': hit(0x00F),
        'id_sel_n': ~hit(0x00F),
        'front_load': port_rst_n & done,
    }


# Roles defined by a pin rather than a function: the net on that pin, or with a
# third entry, the net on that input of the cell that drives the pin.
PIN_ROLES = {
    'front_read0': ('u_regs.u_port.reg_rdata_q[0]_reg', 'D'),
    'read14_term': ('u_regs.u_file.rdata_q[14]_reg', 'D', 'A3'),
}


def main():
    mode = sys.argv[1]
    if mode == 'check':
        netlist, taps_path, lib_dir = sys.argv[2:5]
    elif mode == 'search':
        netlist, lib_dir = sys.argv[2:4]
    else:
        raise SystemExit(__doc__)
    cells, drivers = read_netlist(netlist)
    functions = read_functions(lib_dir)

    draws = []
    for draw in range(DRAWS):
        sim = Simulation(cells, drivers, functions, draw + 1)
        draws.append((sim, {role: value & MASK for role, value in references(sim, draw).items()}))

    if mode == 'search':
        for net in sorted(drivers):
            if sequential(cells[drivers[net][0]][0]):
                continue
            if all(sim.net(net) == draws[0][0].net(net) in (0, MASK) for sim, reference in draws):
                continue
            for role in draws[0][1]:
                verdicts = set()
                for sim, reference in draws:
                    value = sim.net(net)
                    verdicts.add('equal' if value == reference[role] else
                                 'complement' if value == ~reference[role] & MASK else 'other')
                verdict = verdicts.pop() if len(verdicts) == 1 else 'other'
                if verdict in ('equal', 'complement'):
                    print('FOUND %-12s %-12s %s' % (role, net, verdict))
        return

    failures = 0
    roles = set()
    for line in open(taps_path):
        if not line.strip() or line.startswith('#'):
            continue
        role, net = line.rstrip('\n').split('\t')[:2]
        roles.add(role)
        if role in PIN_ROLES:
            register, pin = PIN_ROLES[role][:2]
            actual = cells.get(register, (None, {}))[1].get(pin)
            where = '%s/%s' % (register, pin)
            if len(PIN_ROLES[role]) == 3 and actual in drivers:
                gate = drivers[actual][0]
                actual = cells[gate][1].get(PIN_ROLES[role][2])
                where = '%s/%s, driver of %s' % (gate, PIN_ROLES[role][2], where)
            good = actual == net
            print('TAP %-12s %-12s %s' % (role, net, 'ok' if good else 'MISMATCH: %s is on %s' % (where, actual)))
        elif role in draws[0][1]:
            if net not in drivers:
                good = False
                print('TAP %-12s %-12s MISMATCH: no driver' % (role, net))
            else:
                good = all(sim.net(net) == reference[role] for sim, reference in draws)
                if good and all(reference[role] == draws[0][1][role] in (0, MASK) for sim, reference in draws):
                    good = False
                    print('TAP %-12s %-12s MISMATCH: its reference is constant in every draw' % (role, net))
                else:
                    print('TAP %-12s %-12s %s' % (role, net, 'ok' if good else 'MISMATCH: another function'))
        else:
            good = False
            print('TAP %-12s %-12s MISMATCH: unknown role' % (role, net))
        failures += not good
    print('TAPS %d roles, %d mismatched or missing' % (len(roles), failures))
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
