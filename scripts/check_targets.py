#!/usr/bin/env python3
# Run with openroad's interpreter: openroad -python -exit scripts/check_targets.py [options]
import argparse
import os
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.53            # of the usable core, at floorplan
ASPECT = 1.5                  # core width over height
KEEPOUT_UM = 40.0             # PLL keep-out, north-east corner of the block
ENTRY_UM = 10.0               # rclk and rrst_n within this distance west of the keep-out
LOGIC_ROOM_UM = 14.0          # room beyond a macro's pin edge, the narrowest row that gets a tap
CHAIN_PLAN = {"rclk": 30, "cclk": 1, "regclk": 1}
CHAIN_SPREAD = 0.10           # rclk chains within 10% of each other
TOP_SIGNAL_LEVEL = 7          # M7; M8 and M9 carry power only
MACRO_ORIENTS = {"R0", "MY", "MX", "R180"}

# Side of the block and the part of that side for each pin group.
PIN_RULES = [
    (r"rs_.*", "west", "north half"),
    (r"cb_.*|cclk|crst_n", "east", "south of the keep-out"),
    (r"reg_.*|regclk|regrst_n|sclk|test_.*|scan_.*", "south", None),
    (r"rclk|rrst_n", "north", "at the keep-out"),
]

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
# The register clock mux passes clk0 on B1, a controller's output cell its fast clock on A1.
CLOCK_INPUT = [(re.compile(r"^ICG"), "CLK"), (re.compile(r"^AO22"), "B1"), (re.compile(r"^AO211"), "A1")]


class Report:
    def __init__(self):
        self.rows = []

    def item(self, name, ok, detail):
        self.rows.append((name, bool(ok), detail))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, ok, _ in self.rows if not ok]


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_chain_plan(path):
    match = re.search(r"set\s+scan_chain_plan\s+\{([^}]*)\}", Path(path).read_text())
    if not match:
        return {}
    words = match[1].split()
    return {domain: int(count) for domain, count in zip(words[::2], words[1::2])}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def um_box(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Design:
    def __init__(self, block, spare_prefix=""):
        self.block = block
        self.spare_prefix = spare_prefix
        self.dbu = block.getDbUnitsPerMicron()
        self.die = um_box(block.getDieArea(), self.dbu)
        self.core = um_box(block.getCoreArea(), self.dbu)
        self.keepout = (self.die[2] - KEEPOUT_UM, self.die[3] - KEEPOUT_UM, self.die[2], self.die[3])
        self.usable = area(self.core) - overlap(self.core, self.keepout)

    def box(self, obj):
        return um_box(obj.getBBox(), self.dbu)

    def areas(self):
        cells = taps = macros = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            size = master.getWidth() * master.getHeight() / self.dbu ** 2
            kind = master.getType()
            if master.isBlock():
                macros += size
            elif kind in ("CORE_WELLTAP",) or kind.startswith("ENDCAP"):
                taps += size
            elif kind != "CORE_SPACER":
                cells += size
        return cells, taps, macros


# SETTINGS
def check_settings(report, settings, plan):
    def number(key):
        try:
            return float(settings.get(key, "nan"))
        except ValueError:
            return float("nan")

    report.item("settings/utilization", abs(number("CORE_UTIL") - UTILIZATION) < 1e-9,
                f"CORE_UTIL {settings.get('CORE_UTIL')} (target {UTILIZATION})")
    report.item("settings/aspect", abs(number("CORE_ASPECT") - ASPECT) < 1e-9,
                f"CORE_ASPECT {settings.get('CORE_ASPECT')} (target {ASPECT})")
    report.item("settings/keepout", abs(number("KEEPOUT_SIZE") - KEEPOUT_UM) < 1e-9,
                f"KEEPOUT_SIZE {settings.get('KEEPOUT_SIZE')} (target {KEEPOUT_UM:g})")
    layers = {key: settings.get(key, "") for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS", "PIN_LAYERS_H", "PIN_LAYERS_V")}
    levels = {key: [int(level) for level in re.findall(r"M(\d+)", value)] for key, value in layers.items()}
    bad = [f"{key} {layers[key] or 'unset'}" for key, found in levels.items() if not found or max(found) > TOP_SIGNAL_LEVEL]
    report.item("settings/layers", not bad, ", ".join(bad) + f" above M{TOP_SIGNAL_LEVEL}" if bad
                else ", ".join(f"{key} {value}" for key, value in layers.items()))
    report.item("settings/chains", plan == CHAIN_PLAN, f"scan_chain_plan {plan} (target {CHAIN_PLAN})")


# UTILIZATION AND OUTLINE
def check_floorplan(report, start, placed):
    cells, _, macros = start.areas()
    width, height = placed.core[2] - placed.core[0], placed.core[3] - placed.core[1]
    usable = 100 * (cells + macros) / start.usable
    whole = 100 * (cells + macros) / area(start.core)
    # The flow rounds the core height up to whole rows and then the width up to whole
    # sites at the planned ratio. The smallest core that rounds to this outline is
    # ASPECT * (height - row)^2, so the figure can fall below the target by this much.
    rows = start.block.getRows()
    row_height = rows[0].getSite().getHeight() / start.dbu if rows else 0.27
    site_width = rows[0].getSite().getWidth() / start.dbu if rows else 0.054
    smallest = ASPECT * (height - row_height) ** 2 - overlap(start.core, start.keepout)
    tolerance = 100 * UTILIZATION * (1 - smallest / start.usable) + 0.01
    report.item("utilization/start", 100 * UTILIZATION - tolerance <= usable <= 100 * UTILIZATION + 0.01,
                f"{usable:.2f}% of the usable core ({start.usable:.1f} um2), {whole:.2f}% of the whole core "
                f"({area(start.core):.1f} um2); target {100 * UTILIZATION:g}% of the usable core, -{tolerance:.2f} for rounding")
    cells, taps, macros = placed.areas()
    report.item("utilization/placed", cells + taps + macros < placed.usable,
                f"{100 * (cells + taps + macros) / placed.usable:.2f}% of the usable core, "
                f"{100 * (cells + taps + macros) / area(placed.core):.2f}% of the whole core, taps and macros included")
    ratio = width / height
    report.item("outline/aspect", ASPECT - 1e-4 <= ratio <= ASPECT + site_width / height + 1e-4,
                f"core {width:.3f} x {height:.3f} um, {ratio:.4f} wide to tall (target {ASPECT}); die "
                f"{placed.die[2] - placed.die[0]:.3f} x {placed.die[3] - placed.die[1]:.3f} um")
    report.item("outline/same", start.core == placed.core and start.die == placed.die,
                "floorplan and placed database share the outline" if start.core == placed.core else
                f"core {start.core} at floorplan, {placed.core} placed")


# KEEP-OUT
def signal_shapes(wire):
    """(layer name, box in um) of each path shape of a routed wire."""
    paths, shapes = odb.dbWirePathItr(), []
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def check_keepout(report, design):
    block, dbu, box = design.block, design.dbu, design.keepout
    cells = [plain(inst.getName()) for inst in block.getInsts() if overlap(design.box(inst), box)]
    rows = [row.getName() for row in block.getRows() if overlap(um_box(row.getBBox(), dbu), box)]
    pins = [plain(term.getName()) for term in block.getBTerms() for pin in term.getBPins()
            for shape in pin.getBoxes() if overlap(um_box(shape, dbu), box)]
    straps, wires = set(), set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlap(um_box(shape, dbu), box):
                    straps.add(net.getName())
        wire = net.getWire()
        if wire is not None and any(overlap(tuple(value / dbu for value in shape), box) for _, shape in signal_shapes(wire)):
            wires.add(plain(net.getName()))
    found = [f"{len(items)} {what} ({', '.join(sorted(items)[:3])})" for what, items in
             (("cells", cells), ("rows", rows), ("pins", pins), ("supply nets", straps), ("signal nets", wires)) if items]
    report.item("keepout/empty", not found, "; ".join(found) if found else
                f"nothing of ours in {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um")
    placement = any(overlap(design.box(blockage), box) >= area(box) - 1e-3 for blockage in block.getBlockages())
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if overlap(um_box(obstruction.getBBox(), dbu), box) >= area(box) - 1e-3}
    routing = {layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getRoutingLevel() > 0 and layer.getName() != "Pad"}
    report.item("keepout/blockages", placement and routing <= layers,
                f"placement blockage {'present' if placement else 'missing'}; "
                + (f"routing blockage missing on {', '.join(sorted(routing - layers))}" if routing - layers else "routing blockage on every metal"))


# PINS
def pin_side(design, box):
    sides = {"west": box[0] - design.die[0], "east": design.die[2] - box[2],
             "south": box[1] - design.die[1], "north": design.die[3] - box[3]}
    side, distance = min(sides.items(), key=lambda item: item[1])
    return side if distance < 0.01 else None


def check_pins(report, design):
    middle = (design.core[1] + design.core[3]) / 2
    wrong, loose, layers = [], [], []
    for term in design.block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(term.getName())
        boxes = [shape for pin in term.getBPins() for shape in pin.getBoxes()]
        if not boxes:
            loose.append(name)
            continue
        layers += [f"{name} on {shape.getTechLayer().getName()}" for shape in boxes
                   if shape.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL]
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name.split("[")[0])), None)
        if rule is None:
            wrong.append(f"{name} has no rule")
            continue
        for shape in boxes:
            box = um_box(shape, design.dbu)
            side = pin_side(design, box)
            part_ok = {"north half": box[1] >= middle,
                       "south of the keep-out": box[3] <= design.keepout[1],
                       "at the keep-out": design.keepout[0] - ENTRY_UM <= box[0] and box[2] <= design.keepout[0],
                       None: True}[rule[2]]
            if side != rule[1] or not part_ok:
                wrong.append(f"{name} {side or 'off the edge'} at {box[0]:.2f} {box[1]:.2f} (wants {rule[1]}{', ' + rule[2] if rule[2] else ''})")
    report.item("pins/placed", not loose, f"unplaced: {', '.join(loose[:5])}" if loose else "every signal port has a pin")
    report.item("pins/sides", not wrong, "; ".join(wrong[:4]) + (f"; and {len(wrong) - 4} more" if len(wrong) > 4 else "")
                if wrong else "every pin on its planned edge")
    report.item("pins/layers", not layers, ", ".join(layers[:4]) if layers else f"every pin on M{TOP_SIGNAL_LEVEL} or below")


# MACROS
def check_macros(report, design):
    rotated, facing, count = [], [], 0
    for inst in design.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        count += 1
        name, orient = plain(inst.getName()), str(inst.getOrient())
        if orient not in MACRO_ORIENTS:
            rotated.append(f"{name} {orient}")
        body = design.box(inst)
        pins = [um_box(term.getBBox(), design.dbu) for term in inst.getITerms()
                if term.getMTerm().getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
        if not pins:
            facing.append(f"{name} has no signal pins")
            continue
        pins = (min(p[0] for p in pins), min(p[1] for p in pins), max(p[2] for p in pins), max(p[3] for p in pins))
        edges = {"west": pins[0] - body[0], "east": body[2] - pins[2], "south": pins[1] - body[1], "north": body[3] - pins[3]}
        edge = min(edges, key=edges.get)
        room = {"west": body[0] - design.core[0], "east": design.core[2] - body[2],
                "south": body[1] - design.core[1], "north": design.core[3] - body[3]}[edge]
        if room < LOGIC_ROOM_UM:
            facing.append(f"{name} {orient} faces {edge} with {room:.1f} um to the core edge")
    report.item("macros/orientation", count and not rotated, ", ".join(rotated) if rotated
                else f"{count} macros, each R0, MY, MX or R180")
    report.item("macros/pin_edge", count and not facing, "; ".join(facing[:4]) if facing
                else f"every macro's pin edge faces at least {LOGIC_ROOM_UM:g} um of core")


# SCAN CHAINS
def driver_of(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def clock_domain(term):
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return "unconnected"
        driver = driver_of(net)
        if driver is None:
            ports = net.getBTerms()
            return plain(ports[0].getName()) if ports else "undriven"
        inst, master = driver.getInst(), driver.getInst().getMaster().getName()
        pin = "A" if BUFFER.match(master) else next((pin for pattern, pin in CLOCK_INPUT if pattern.match(master)), None)
        if pin is None:
            return f"stopped at {plain(inst.getName())} ({master})"
        net = inst.findITerm(pin).getNet()
    return "too deep"


def sinks(net):
    """The input pins and ports that a net reaches through buffers and inverters."""
    found, ports, waiting = [], [], [net]
    while waiting:
        net = waiting.pop()
        ports += [plain(port.getName()) for port in net.getBTerms() if port.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    waiting.append(output.getNet())
            else:
                found.append(term)
    return found, ports


def trace_chain(block, index):
    """(flop instances in order, the port it ends on, a fault or None)."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return [], None, f"scan_in[{index}] is missing or unconnected"
    flops, net = [], start.getNet()
    while True:
        terms, ports = sinks(net)
        following = [term for term in terms if term.getMTerm().getName() == "SI"]
        if f"scan_out[{index}]" in ports and not following:
            return flops, f"scan_out[{index}]", None
        if len(following) != 1:
            where = plain(flops[-1].getName()) if flops else f"scan_in[{index}]"
            return flops, None, f"after {where} the chain reaches {len(following)} scan inputs and {ports or 'no port'}"
        flop = following[0].getInst()
        if flop in flops:
            return flops, None, f"the chain loops at {plain(flop.getName())}"
        flops.append(flop)
        output = flop.findITerm("QN") or flop.findITerm("Q")
        if output is None or output.getNet() is None:
            return flops, None, f"{plain(flop.getName())} drives nothing"
        net = output.getNet()


def check_chains(report, design):
    block = design.block
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    # Spare flops for a metal-only ECO stand outside the chains by design.
    spares = {name for name in scan_flops if design.spare_prefix and name.startswith(design.spare_prefix + "_")}
    chains, faults, chained = [], [], set()
    total = sum(CHAIN_PLAN.values())
    for index in range(total):
        flops, end, fault = trace_chain(block, index)
        chained |= {flop.getName() for flop in flops}
        if fault:
            faults.append(f"chain {index}: {fault}")
            continue
        domains = sorted({clock_domain(flop.findITerm("CLK")) for flop in flops})
        last = plain(flops[-1].getName()) if flops else ""
        if not flops:
            faults.append(f"chain {index} holds no flop")
        elif len(domains) != 1:
            faults.append(f"chain {index} crosses {', '.join(domains)}")
        elif "sync_q1" in last:
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
        chains.append((index, domains[0] if len(domains) == 1 else "+".join(domains), len(flops)))
    extra = [port for port in (f"scan_in[{total}]", f"scan_out[{total}]") if block.findBTerm(port) is not None]
    report.item("chains/stitched", not faults and not extra and len(chains) == total,
                "; ".join(faults[:4] + extra) if faults or extra else f"{total} chains from scan_in to scan_out")
    loose = scan_flops - chained - spares
    report.item("chains/every_flop", not loose,
                f"{len(loose)} scan flops in no chain, as {', '.join(sorted(map(plain, loose))[:3])}"
                if loose else f"all {len(scan_flops - spares)} scan flops are in a chain, "
                f"{len(spares - chained)} spare flops outside them")
    counts = {domain: sum(1 for _, owner, _ in chains if owner == domain) for domain in CHAIN_PLAN}
    report.item("chains/domains", counts == CHAIN_PLAN and len(chains) == total,
                f"chains by domain {counts} (target {CHAIN_PLAN})")
    lengths = [length for _, domain, length in chains if domain == "rclk"]
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else float("inf")
    report.item("chains/rclk_balance", spread <= CHAIN_SPREAD,
                f"rclk chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, {100 * spread:.1f}% apart "
                f"(at most {100 * CHAIN_SPREAD:g}%)")


# ROUTING LAYERS
def check_layers(report, design):
    block, tech = design.block, design.block.getDb().getTech()
    top = block.getMaxRoutingLayer()
    clock_top = block.getMaxLayerForClock()
    named = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    limits = [f"{what} {named.get(level, level)}" for what, level in (("signal", top), ("clock", clock_top)) if level > TOP_SIGNAL_LEVEL]
    high_signal, high_supply = set(), set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and any(tech.findLayer(layer).getRoutingLevel() > TOP_SIGNAL_LEVEL for layer, _ in signal_shapes(wire)):
            high_signal.add(plain(net.getName()))
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL and net.getSigType() not in ("POWER", "GROUND"):
                    high_supply.add(plain(net.getName()))
    found = limits + [f"signal wires of {', '.join(sorted(high_signal)[:3])}"] * bool(high_signal) \
        + [f"special wires of signal nets {', '.join(sorted(high_supply)[:3])}"] * bool(high_supply)
    report.item("layers/signals", not found, "; ".join(found) + f" above M{TOP_SIGNAL_LEVEL}" if found else
                f"signals on M{TOP_SIGNAL_LEVEL} and below, only supplies above"
                + (f" (routing layers set up to {named.get(top)})" if top > 0 else ""))


def run(settings, plan, start, placed):
    report = Report()
    check_settings(report, settings, plan)
    check_floorplan(report, start, placed)
    check_keepout(report, placed)
    check_pins(report, placed)
    check_macros(report, placed)
    check_chains(report, placed)
    check_layers(report, placed)
    return report


# SELF-TEST
def self_test(settings, plan, start, placed):
    """Each deliberate fault must fail its item; the database is changed in memory only."""
    block, dbu = placed.block, placed.dbu
    bad_settings = settings | {"CORE_UTIL": "0.60", "KEEPOUT_SIZE": "0", "SIGNAL_LAYERS": "M2-M9"}
    outcomes = []

    def expect(fault, item, apply, undo, use=settings):
        print(f"--- fault: {fault}")
        state = apply()
        try:
            report = Report()
            if item.startswith("settings/"):
                check_settings(report, use, plan)
            else:
                {"keepout": check_keepout, "pins": check_pins, "macros": check_macros,
                 "chains": check_chains, "layers": check_layers}[item.split("/")[0]](report, placed)
            failed = report.failed()
        finally:
            undo(state)
        caught = any(name == item for name in failed)
        outcomes.append(caught)
        print(f"--- {'caught' if caught else 'MISSED'}: {fault} fails {item}")

    nothing = lambda *_: None
    for item in ("settings/utilization", "settings/keepout", "settings/layers"):
        expect("settings with 60% utilization, no keep-out and signals up to M9", item, nothing, nothing, bad_settings)

    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())

    def rotate():
        state = macro.getOrient(), macro.getPlacementStatus()
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R90")
        return state

    def unrotate(state):
        macro.setOrient(state[0])
        macro.setPlacementStatus(state[1])
    expect(f"{plain(macro.getName())} turned by 90 degrees", "macros/orientation", rotate, unrotate)

    cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and not inst.getMaster().isBlock())

    def into_keepout():
        state = cell.getLocation(), cell.getPlacementStatus()
        cell.setPlacementStatus("PLACED")
        cell.setLocation(int((placed.keepout[0] + 5) * dbu), int((placed.keepout[1] + 5) * dbu))
        return state

    def back(state):
        cell.setLocation(*state[0])
        cell.setPlacementStatus(state[1])
    expect(f"{plain(cell.getName())} moved into the keep-out", "keepout/empty", into_keepout, back)

    port = block.findBTerm("rs_valid")
    layer = block.getDb().getTech().findLayer("M9")

    def pin_on_east():
        pin = odb.dbBPin_create(port)
        x = int(placed.die[2] * dbu)
        odb.dbBox_create(pin, layer, x - 200, int(placed.core[1] * dbu), x, int(placed.core[1] * dbu) + 200)
        pin.setPlacementStatus("PLACED")
        return pin
    expect("rs_valid given a second pin on the east edge on M9", "pins/sides", pin_on_east, odb.dbBPin_destroy)
    expect("rs_valid given a second pin on the east edge on M9", "pins/layers", pin_on_east, odb.dbBPin_destroy)

    # The planted wire goes on a net of its own: on a routed layout every signal net
    # already has its wire.
    net_name = "check_targets_self_test"

    def wire_over_keepout():
        net = odb.dbNet_create(block, net_name)
        net.setSigType("SIGNAL")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        y = int((placed.keepout[1] + 10) * dbu)
        encoder.addPoint(int((placed.keepout[0] + 2) * dbu), y)
        encoder.addPoint(int((placed.keepout[0] + 20) * dbu), y)
        encoder.end()
        return wire
    def unwire(wire):
        net = wire.getNet()
        odb.dbWire_destroy(wire)
        odb.dbNet_destroy(net)
    expect(f"{net_name} routed on M9 across the keep-out", "layers/signals", wire_over_keepout, unwire)
    expect(f"{net_name} routed on M9 across the keep-out", "keepout/empty", wire_over_keepout, unwire)

    flops, _, fault = trace_chain(block, 0)
    other, _, _ = trace_chain(block, 30)
    if fault or len(flops) < 2 or not other:
        print(f"--- MISSED: no stitched chains to break ({fault or 'chain 0 or 30 is empty'})")
        outcomes.append(False)
    else:
        clock = flops[1].findITerm("CLK")

        def foreign_clock():
            net = clock.getNet()
            clock.disconnect()
            clock.connect(other[0].findITerm("CLK").getNet())
            return net
        expect(f"{plain(flops[1].getName())} of chain 0 clocked by the cclk chain's clock", "chains/stitched",
               foreign_clock, lambda net: (clock.disconnect(), clock.connect(net)))

    # A scan flop outside the chains passes only under the spare prefix.
    spare = next((inst for inst in block.getInsts() if placed.spare_prefix
                  and inst.getName().startswith(placed.spare_prefix + "_") and inst.getMaster().getName().startswith("SDF")), None)
    if spare is not None:
        def loose_flop():
            return odb.dbInst_create(block, spare.getMaster(), "check_targets_loose_flop")
        expect("a scan flop in no chain, not named as a spare", "chains/every_flop", loose_flop, odb.dbInst_destroy)

    caught = sum(outcomes)
    print(f"self-test: {caught} of {len(outcomes)} faults caught")
    return caught == len(outcomes)


def main():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    parser.add_argument("--placed", default="build/flow/3_gpl.odb")
    parser.add_argument("--floorplan", default="build/flow/2_floorplan.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--stitch", default="flow/scan_stitch.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true", help="plant deliberate faults and show that each one fails")
    args = parser.parse_args()
    for path in (args.placed, args.floorplan, args.config, args.stitch):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    settings, plan = read_settings(args.config), read_chain_plan(args.stitch)
    _, start_block = load(args.floorplan)
    _, placed_block = load(args.placed)
    start, placed = Design(start_block), Design(placed_block, settings.get("SPARE_PREFIX", ""))
    if args.self_test:
        return 0 if self_test(settings, plan, start, placed) else 1
    failed = run(settings, plan, start, placed).failed()
    # A miss may stand while signoff/pending lists it as targets/ITEM with its reason. A
    # listed item that no longer fails must leave the list.
    listed = read_pending(args.pending)
    open_items = [name for name in failed if name in listed]
    failed = [name for name in failed if name not in listed]
    for name in open_items:
        print(f"OPEN {name}: listed in {args.pending}: {listed[name]}")
    for name in sorted(set(listed) - set(open_items)):
        print(f"FAIL {args.pending}: targets/{name} is listed, but the item does not fail")
        failed.append(f"pending targets/{name}")
    summary = "failed " + ", ".join(failed) if failed else "every target met"
    if open_items and not failed:
        summary = "every target met but " + ", ".join(open_items) + ", listed as open"
    print(f"check_targets: {summary}")
    return 1 if failed else 0


def read_pending(path):
    listed = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("targets/"):
                listed[words[0][len("targets/"):]] = words[1].strip() if len(words) > 1 else ""
    return listed


if __name__ == "__main__":
    # openroad's interpreter drops the exit status of sys.exit.
    code = main()
    sys.stdout.flush()
    os._exit(code)
