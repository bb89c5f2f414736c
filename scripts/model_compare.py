#!/usr/bin/env python3
"""Judge every port arc of the Liberty models against flat timing of the layout,
from the tables that flow/views_check.tcl writes, at the SDC load and at a second
load on every output, and fail on any arc where the model is better than flat
timing."""

import argparse
import os
import sys

# Liberty values carry 1e-4 ps and both sides are timed by the same OpenSTA in
# single-precision floats, so an exact model differs from flat timing by a few
# thousandths of a ps at most.
TOLERANCE = 0.01

INTERFACES = (
    ("samples", ("rs_",)),
    ("bytes", ("cb_",)),
    ("register", ("reg_",)),
    ("resets", ("rrst_n", "crst_n", "regrst_n")),
    ("scan", ("scan_",)),
)
KINDS = (
    ("setup", "setup"),
    ("hold", "hold"),
    ("latest", "clock to output, latest"),
    ("earliest", "clock to output, earliest"),
)
OUTPUT_KINDS = ("latest", "earliest")


class CompareError(Exception):
    pass


def interface_of(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return "other"


def read_arcs(path, outputs_only=False):
    if not os.path.isfile(path):
        raise CompareError(f"no table {path}")
    arcs = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[3] not in dict(KINDS):
                raise CompareError(f"unparsed line {number} of {path}: {line.strip()}")
            _, port, clock, kind, rf, load, value = fields
            key = (port, clock, kind, rf)
            if key in arcs:
                raise CompareError(f"{' '.join(key)} timed twice in {path}")
            if outputs_only and kind not in OUTPUT_KINDS:
                raise CompareError(f"{' '.join(key)}: an input arc in the output table {path}")
            try:
                arcs[key] = float(value)
                loads[key] = None if load == "-" else float(load)
            except ValueError:
                raise CompareError(f"unparsed line {number} of {path}: {line.strip()}")
    if not arcs:
        raise CompareError(f"no arcs in {path}")
    return arcs, loads


# Margin on the safe side: a model that asks more of the inputs, or gives the
# outputs a wider window than flat timing, has a positive margin.
def margin(kind, model, flat):
    return flat - model if kind == "earliest" else model - flat


def load_label(value):
    return f"{value:g}"


# Each corner is judged at the SDC load, input arcs included, and at the second
# load on the outputs alone. Both sides of a pair must be timed at one load.
def judge(folder, corners, second):
    rows = []
    faults = []
    summary = {}
    for corner in corners:
        pairs = [("", False)] + ([(f"_{second}", True)] if second else [])
        for suffix, outputs_only in pairs:
            model, model_loads = read_arcs(os.path.join(folder, f"ports_model_{corner}{suffix}.tsv"), outputs_only)
            flat, flat_loads = read_arcs(os.path.join(folder, f"ports_flat_{corner}{suffix}.tsv"), outputs_only)
            output_loads = {load for key, load in flat_loads.items() if key[2] in OUTPUT_KINDS}
            if len(output_loads) != 1:
                raise CompareError(f"outputs of ports_flat_{corner}{suffix}.tsv timed at {sorted(output_loads)} fF,"
                                   " one load expected")
            load = output_loads.pop()
            if outputs_only and load_label(load) != load_label(float(second)):
                raise CompareError(f"ports_flat_{corner}{suffix}.tsv timed at {load_label(load)} fF, not {second}")
            at = f" at {load_label(load)} fF"
            for key in sorted(set(flat) - set(model)):
                faults.append((load, f"{corner} {' '.join(key)}{at}: no arc in the model, flat {flat[key]:.2f}"))
            for key in sorted(set(model) - set(flat)):
                faults.append((load, f"{corner} {' '.join(key)}{at}: no arc in flat timing, model {model[key]:.2f}"))

            demanding = {}
            least = {}
            largest = {}
            counts = {}
            for key in sorted(set(model) & set(flat)):
                port, clock, kind, rf = key
                output = kind in OUTPUT_KINDS
                if model_loads[key] != flat_loads[key]:
                    faults.append((load, f"{corner} {' '.join(key)}: the model timed at {model_loads[key]} fF,"
                                         f" flat timing at {flat_loads[key]} fF"))
                    continue
                value = margin(kind, model[key], flat[key])
                if value < -TOLERANCE:
                    faults.append((load, f"{corner} {port} {clock} {kind} {rf}{at if output else ''}: "
                                         f"model {model[key]:.2f}, flat {flat[key]:.2f}, {-value:.2f} ps better than flat"))
                group = (interface_of(port), kind)
                counts[group] = counts.get(group, 0) + 1
                least[group] = min(least.get(group, value), value)
                largest[group] = max(largest.get(group, value), value)
                sign = -1 if kind == "earliest" else 1
                if group not in demanding or sign * flat[key] > sign * flat[demanding[group]]:
                    demanding[group] = key
                total = summary.setdefault(load, {"arcs": 0, "least": value, "largest": {}})
                total["arcs"] += 1
                total["least"] = min(total["least"], value)
                if output:
                    total["largest"][kind] = max(total["largest"].get(kind, value), value)

            for interface, _ in INTERFACES + (("other", ()),):
                for kind, label in KINDS:
                    group = (interface, kind)
                    if group not in demanding:
                        continue
                    key = demanding[group]
                    rows.append([corner, interface, label, load_label(load) if kind in OUTPUT_KINDS else "-",
                                 str(counts[group]), f"{model[key]:.1f}", f"{flat[key]:.1f}",
                                 f"{round(least[group], 2) + 0.0:+.2f}", f"{round(largest[group], 2) + 0.0:+.2f}",
                                 f"{key[0]} {key[3]}"])
    return rows, faults, summary


HEADER = ["corner", "interface", "arc", "load", "arcs", "model", "flat", "least margin", "largest margin", "worst port"]


def write_text(rows):
    widths = [max(len(cell) for cell in column) for column in zip(HEADER, *rows)]
    for row in [HEADER] + rows:
        print("MODEL " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def write_table(path, rows, run, loads):
    table = [HEADER] + [row[:9] + ["``{}`` {}".format(*row[9].split())] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(*table)]
    rule = "  ".join("=" * width for width in widths)
    first, *others = [load_label(load) for load in loads]
    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/model_compare.py (make model-table RUN={run}); do not edit.\n\n")
        handle.write(f"Run ``{run}``, in ps from the clock edge at the pin, outputs loaded by {first} fF")
        handle.write("".join(f" and by {load} fF" for load in others) + ".\n")
        handle.write("Model and flat are the values of the worst port (its transition at the port), and the\n")
        handle.write("least and largest margins are the smallest and largest of model against flat timing on\n")
        handle.write("the safe side over every arc of the row.\n\n")
        handle.write(rule + "\n")
        for index, row in enumerate(table):
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if index == 0:
                handle.write(rule + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with ports_model_C.tsv and ports_flat_C.tsv, and with --load L"
                                       " ports_model_C_L.tsv and ports_flat_C_L.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--load", help="second load on every output, in fF as in the table names")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--run", help="run named in the table")
    args = parser.parse_args()

    try:
        rows, faults, summary = judge(args.folder, args.corners, args.load)
    except CompareError as error:
        print(f"model_compare: {error}", file=sys.stderr)
        print("MODEL COMPARE FAIL")
        return 1

    write_text(rows)
    if args.table:
        if not args.run:
            print("model_compare: a table needs the run's name (--run)", file=sys.stderr)
            return 1
        write_table(args.table, rows, args.run, sorted(summary))
    for _, fault in faults:
        print(f"MODEL UNSAFE {fault}")
    counts = []
    for load in sorted(summary):
        total = summary[load]
        unsafe = sum(1 for at, _ in faults if at == load)
        largest = total["largest"]
        print(f"MODEL AT {load_label(load)} fF: {total['arcs']} arcs, {unsafe} unsafe, least margin"
              f" {round(total['least'], 2) + 0.0:+.2f} ps; late over flat up to {largest.get('latest', 0.0):.2f} ps,"
              f" flat over early up to {largest.get('earliest', 0.0):.2f} ps")
        counts.append(f"{unsafe} at {load_label(load)} fF")
    if faults:
        print(f"MODEL COMPARE FAIL: {len(faults)} arcs of {' '.join(args.corners)} on the unsafe side of flat timing"
              f" ({', '.join(counts)}; tolerance {TOLERANCE} ps)")
        return 1
    print(f"MODEL COMPARE PASS: every arc of {' '.join(args.corners)} at or beyond flat timing at"
          f" {' and '.join(load_label(load) for load in sorted(summary))} fF (tolerance {TOLERANCE} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
