#!/usr/bin/env python3
"""Write the late and the early Liberty model of one corner from the frame that
write_timing_model wrote and the port arcs that flow/views_arcs.tcl timed flat in
the same session."""

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
TEMPLATE = "model_load"

OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|capacitance)\s*:\s*"?([\w.]+)"?\s*;')
TABLE_LINE = re.compile(r'^(\s*)(index_1|values)\("([^"]*)"\);\s*$')


def fail(message):
    print(f"model_bounds: {message}", file=sys.stderr)
    sys.exit(1)


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            _, port, clock, kind, rf, load, value = fields
            try:
                arcs.setdefault((port, clock, kind, rf), {})[None if load == "-" else float(load)] = float(value)
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
    if not arcs:
        fail(f"no arcs in {path}")
    return arcs


def output_load(arcs):
    loads = {load for (_, _, kind, _), values in arcs.items() if kind in ("latest", "earliest") for load in values}
    if len(loads) > 1:
        fail(f"outputs are timed at different loads: {sorted(loads)}")
    return loads.pop() if loads else None


def interpolate(axis, values, x):
    index = 1
    while index < len(axis) - 1 and axis[index] < x:
        index += 1
    left, right = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - left) / (right - left)


# The frame's table is shifted to pass through the flat arc at the SDC load,
# which becomes a point of the table, so that the model is exact there. OpenSTA
# adds the model pin's own capacitance to the load of the net it drives, so the
# point is the SDC load plus that capacitance.
def shifted_table(axis, values, load, value):
    base = interpolate(axis, values, load)
    points = sorted(set(axis) | {load})
    return points, [value + interpolate(axis, values, x) - base if x != load else value for x in points]


def template_points(frame, load):
    for line in frame:
        table = TABLE_LINE.match(line.rstrip("\n"))
        if table and table.group(2) == "index_1":
            return sorted({float(number) for number in table.group(3).split(",")} | {load})
    fail("the frame has no load table")


def number_list(values):
    return ", ".join(f"{value:.4f}" for value in values)


def write_model(frame, arcs, load, kind_of_delay, library, comment, path):
    used = set()
    stack = []
    pin = related = timing_type = None
    pin_capacitance = 0.0
    lines = []
    template_written = False
    axis = None
    for number, line in enumerate(frame, 1):
        text = line.rstrip("\n")
        opened = OPEN.match(text)
        if opened:
            group, name = opened.groups()
            if group == "library":
                text = text.replace(f"({name.strip()})", f"({library})")
            elif group == "pin":
                pin = name.strip().strip('"')
                pin_capacitance = 0.0
            elif group == "timing":
                related = timing_type = None
            elif group == "cell" and not template_written and load is not None:
                points = template_points(frame, load)
                indent = " " * (len(text) - len(text.lstrip()))
                lines += [f"{indent}lu_table_template({TEMPLATE}) {{",
                          f"{indent}  variable_1 : total_output_net_capacitance;",
                          f'{indent}  index_1("{number_list(points)}");',
                          f"{indent}}}"]
                template_written = True
            if group in DELAYS and timing_type == "rising_edge":
                template = name
                text = text.replace(f"({name})", f"({TEMPLATE})")
            stack.append(group)
            lines.append(text)
            continue
        if CLOSE.match(text):
            if not stack:
                fail(f"unbalanced brace at line {number} of the frame")
            stack.pop()
            lines.append(text)
            continue
        attribute = ATTRIBUTE.match(text)
        if attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            elif attribute.group(1) == "capacitance":
                pin_capacitance = float(attribute.group(2))
            else:
                timing_type = attribute.group(2)
                if timing_type not in CHECKS and timing_type != "rising_edge" and timing_type not in KEPT_TYPES:
                    fail(f"arc {timing_type} at {pin} has no flat counterpart")
        if text.strip().startswith("comment") and stack == ["library"]:
            text = f'  comment                        : "{comment}";'
        table = TABLE_LINE.match(text)
        if table and stack and "timing" in stack and timing_type not in KEPT_TYPES:
            indent, field, _ = table.groups()
            group = stack[-1]
            if group in CONSTRAINTS and timing_type in CHECKS:
                key = (pin, related, CHECKS[timing_type], CONSTRAINTS[group])
                if key not in arcs or None not in arcs[key]:
                    fail(f"{' '.join(key)} is in the frame but was not timed flat")
                used.add(key)
                text = f'{indent}values("{arcs[key][None]:.4f}");'
            elif group in DELAYS and timing_type == "rising_edge":
                key = (pin, related, kind_of_delay, DELAYS[group])
                if key not in arcs:
                    fail(f"{' '.join(key)} is in the frame but was not timed flat")
                used.add(key)
                numbers = [float(number) for number in table.group(3).split(",")]
                if field == "index_1":
                    axis = numbers
                    continue
                if axis is None or len(axis) != len(numbers) or load not in arcs[key]:
                    fail(f"{' '.join(key)}: no load table in the frame")
                points, shifted = shifted_table(axis, numbers, load + pin_capacitance, arcs[key][load])
                if len(points) == len(axis):
                    lines[-1] = lines[-1].replace(f"({TEMPLATE})", f"({template})")
                lines.append(f'{indent}index_1("{number_list(points)}");')
                text = f'{indent}values("{number_list(shifted)}");'
                axis = None
        lines.append(text)
    if stack:
        fail("the frame ends inside a group")

    timed = {key for key in arcs if key[2] in ("setup", "hold", kind_of_delay)}
    missing = sorted(timed - used)
    if missing:
        fail(f"timed flat but missing from the frame: {', '.join(' '.join(key) for key in missing[:10])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frame", help="Liberty file from write_timing_model")
    parser.add_argument("arcs", help="port arcs timed flat in the same session")
    parser.add_argument("--library", required=True, help="library name of the frame")
    parser.add_argument("--late", required=True, help="late model to write")
    parser.add_argument("--early", required=True, help="early model to write")
    args = parser.parse_args()

    with open(args.frame) as handle:
        frame = handle.readlines()
    arcs = read_arcs(args.arcs)
    load = output_load(arcs)
    source = "written by scripts/model_bounds.py from write_timing_model and flat timing with derates"
    late = write_model(frame, arcs, load, "latest", f"{args.library}_max",
                       f"Late arcs of {args.library}, {source}", args.late)
    early = write_model(frame, arcs, load, "earliest", f"{args.library}_min",
                        f"Early arcs of {args.library}, {source}", args.early)
    print(f"model_bounds: {args.late} ({late} arcs), {args.early} ({early} arcs), outputs exact at {load} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
