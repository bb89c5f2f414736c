#!/usr/bin/env python3
"""Check the scan chain report of the stitch, and optionally the netlist behind it."""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")


def read_report(path, errors):
    chains = {}
    flops = defaultdict(list)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            try:
                if fields[0] == "chain" and len(fields) == 7:
                    index = int(fields[1])
                    if index in chains:
                        errors.append(f"{where}: chain {index} listed twice")
                    chains[index] = {
                        "domain": fields[2],
                        "length": int(fields[3]),
                        "scan_in": fields[4],
                        "scan_out": fields[5],
                        "out_parity": int(fields[6]),
                    }
                elif fields[0] == "flop" and len(fields) == 9:
                    flops[int(fields[1])].append({
                        "position": int(fields[2]),
                        "name": fields[3],
                        "domain": fields[4],
                        "parity": int(fields[5]),
                        "gate": fields[6],
                    })
                else:
                    errors.append(f"{where}: cannot read '{line.strip()}'")
            except ValueError:
                errors.append(f"{where}: bad number in '{line.strip()}'")
    return chains, flops


def check_report(chains, flops, plan, spread, errors):
    expected_total = sum(plan.values())
    if len(chains) != expected_total:
        errors.append(f"{len(chains)} chains, {expected_total} expected")
    if sorted(chains) != list(range(len(chains))):
        errors.append(f"chain indices are not 0 to {len(chains) - 1}: {sorted(chains)}")
    for index in flops:
        if index not in chains:
            errors.append(f"flops listed for chain {index}, which has no chain line")

    per_domain = Counter(chain["domain"] for chain in chains.values())
    for domain, count in plan.items():
        if per_domain.get(domain, 0) != count:
            errors.append(f"{per_domain.get(domain, 0)} {domain} chains, {count} expected")
    for domain in per_domain:
        if domain not in plan:
            errors.append(f"chains in unplanned domain {domain}")

    seen = {}
    for index, chain in sorted(chains.items()):
        members = sorted(flops.get(index, []), key=lambda flop: flop["position"])
        length = len(members)
        if length == 0:
            errors.append(f"chain {index} is empty")
            continue
        if chain["length"] != length:
            errors.append(f"chain {index}: length {chain['length']} but {length} flops listed")
        if [flop["position"] for flop in members] != list(range(length)):
            errors.append(f"chain {index}: positions are not 0 to {length - 1}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            errors.append(f"chain {index}: ports {chain['scan_in']} and {chain['scan_out']}")
        if chain["out_parity"] != length % 2:
            errors.append(f"chain {index}: out parity {chain['out_parity']} for {length} inversions")
        for flop in members:
            if flop["domain"] != chain["domain"]:
                errors.append(f"chain {index}: {flop['name']} is in {flop['domain']}, "
                              f"the chain in {chain['domain']}")
            if flop["parity"] != (flop["position"] + 1) % 2:
                errors.append(f"chain {index}: {flop['name']} parity {flop['parity']} "
                              f"at position {flop['position']}")
            if flop["name"] in seen:
                errors.append(f"{flop['name']} is in chain {seen[flop['name']]} and chain {index}")
            seen[flop["name"]] = index
        if "sync_q1" in members[-1]["name"]:
            errors.append(f"chain {index} ends on synchronizer first stage {members[-1]['name']}")

    lengths = [len(flops.get(index, [])) for index, chain in chains.items()
               if chain["domain"] == "rclk"]
    if lengths and min(lengths) > 0:
        ratio = max(lengths) / min(lengths) - 1.0
        print(f"rclk chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)} "
              f"({100.0 * ratio:.1f}% apart)")
        if ratio > spread:
            errors.append(f"rclk chain lengths {min(lengths)} to {max(lengths)} are "
                          f"{100.0 * ratio:.1f}% apart, over {100.0 * spread:.0f}%")
    return seen


# NETLIST

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Cells of the top module with their pin nets. An assign becomes a buffer."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"//[^\n]*", "", body)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if match:
                cells[f"assign {plain(match.group(1))}"] = (
                    "ASSIGN", {"A": plain(match.group(2)), "Y": plain(match.group(1))})
            continue
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = plain(net)
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def check_netlist(path, top, chains, flops, seen, roots, excluded, errors, spares=""):
    cells = read_netlist(path, top)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    errors.append(f"net {net} is driven by {'/'.join(drivers[net])} and {name}/{pin}")
                drivers[net] = (name, pin)

    def source(net):
        """Walks back through buffers and inverters: the driving cell pin or None, and inversions."""
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return net, None, inversions
            cell, pins = cells[driver[0]]
            if not (PASS_THROUGH.match(cell) or cell == "ASSIGN") or "A" not in pins:
                return net, driver, inversions
            inversions += "INV" in cell
            net = pins["A"]
        return net, None, -1

    def clock_domain(net):
        for _ in range(64):
            net, driver, inversions = source(net)
            if driver is None:
                return f"port:{net}"
            for domain, prefix in roots.items():
                if driver[0].startswith(prefix + ".") or driver[0].startswith(prefix + "/"):
                    return domain if inversions % 2 == 0 else f"inverted {domain}"
            cell, pins = cells[driver[0]]
            if not cell.startswith("ICG"):
                return f"cell:{driver[0]}"
            net = pins.get("CLK", "")
        return "loop"

    netlist_scan = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    netlist_flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell)}
    # Spare flops stand outside the chains until an ECO uses one, with every input tied
    # to their cluster's tie net.
    tie = re.compile(rf"^{re.escape(spares)}_\d+_low$") if spares else None
    for name in sorted(netlist_scan - set(seen)):
        cell, pins = cells[name]
        if tie and name.startswith(spares + "_"):
            loose = [pin for pin in ("CLK", "D", "SE", "SI") if not tie.match(pins.get(pin, ""))]
            if not loose:
                continue
            errors.append(f"spare scan flop {name} is in no chain and has {', '.join(loose)} untied")
            continue
        errors.append(f"netlist scan flop {name} is in no chain")
    for name in sorted(set(seen) - netlist_scan):
        errors.append(f"chain flop {name} is not a scan flop in the netlist")

    def link(net):
        """What feeds a net in scan terms: a port, a flop's QN, or something else."""
        net, driver, inversions = source(net)
        if inversions % 2:
            return ("inverted", net)
        if driver is None:
            return ("port", net)
        if driver[1] == "QN" and driver[0] in cells and SCAN_FLOP.match(cells[driver[0]][0]):
            return ("flop", driver[0])
        return ("cell", "/".join(driver))

    for index, chain in sorted(chains.items()):
        members = sorted(flops.get(index, []), key=lambda flop: flop["position"])
        expected = ("port", chain["scan_in"])
        for flop in members:
            if flop["name"] not in cells:
                break
            pins = cells[flop["name"]][1]
            found = link(pins.get("SI", ""))
            if found != expected:
                errors.append(f"chain {index}: {flop['name']}/SI comes from {' '.join(found)}, "
                              f"expected {' '.join(expected)}")
            if link(pins.get("SE", "")) != ("port", "scan_en"):
                errors.append(f"chain {index}: {flop['name']}/SE does not come from scan_en")
            domain = clock_domain(pins.get("CLK", ""))
            if domain != chain["domain"]:
                errors.append(f"chain {index}: {flop['name']} clocked from {domain} in the netlist")
            expected = ("flop", flop["name"])
        if members:
            found = link(chain["scan_out"])
            if found != expected:
                errors.append(f"chain {index}: {chain['scan_out']} comes from {' '.join(found)}, "
                              f"expected {' '.join(expected)}")

    if excluded is not None:
        for name in sorted(netlist_flops - netlist_scan - excluded):
            errors.append(f"flop {name} is neither in a chain nor excluded")
        for name in sorted(excluded & set(seen)):
            errors.append(f"flop {name} is excluded and in a chain")
    print(f"netlist: {len(netlist_flops)} flops, {len(netlist_scan)} scan flops")


def read_excluded(path, errors):
    names = set()
    groups = Counter()
    reasons = set()
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "reason":
                reasons.add(fields[1])
                continue
            groups[fields[0]] += 1
            names.add(fields[1])
    for group in groups:
        if group not in reasons:
            errors.append(f"excluded group {group} has no reason")
    print("excluded: " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan_chains.txt from flow/scan_stitch.tcl")
    parser.add_argument("--plan", default="rclk=30,cclk=1,regclk=1", help="chains per domain")
    parser.add_argument("--spread", type=float, default=0.10, help="largest rclk length spread")
    parser.add_argument("--netlist", help="scan-inserted Verilog netlist to check against")
    parser.add_argument("--top", default="lakina_rcd")
    parser.add_argument("--excluded", help="scan_excluded.txt from flow/scan_swap.tcl")
    parser.add_argument("--spares", default="spare", help="instance prefix of the spare cells (SPARE_PREFIX)")
    parser.add_argument("--roots", default="rclk=u_occ_rclk,cclk=u_occ_cclk,regclk=u_regclk_mux",
                        help="domain clock roots by instance prefix")
    args = parser.parse_args()

    plan = {domain: int(count) for domain, count in
            (item.split("=") for item in args.plan.split(","))}
    roots = dict(item.split("=") for item in args.roots.split(","))
    errors = []
    chains, flops = read_report(args.report, errors)
    seen = check_report(chains, flops, plan, args.spread, errors)
    excluded = read_excluded(args.excluded, errors) if args.excluded else None
    if args.netlist:
        check_netlist(args.netlist, args.top, chains, flops, seen, roots, excluded, errors, args.spares)

    print(f"chains: {len(chains)}, scan flops: {len(seen)}")
    for error in errors[:200]:
        print(f"error: {error}")
    if len(errors) > 200:
        print(f"error: {len(errors) - 200} more")
    print("SCAN CHAINS FAIL" if errors else "SCAN CHAINS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
