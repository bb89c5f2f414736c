#!/usr/bin/env python3
"""Compare the port arcs of the Liberty models with flat timing of the layout, per
interface and corner, from the tables that flow/views_check.tcl writes."""

import argparse
import os
import sys

INTERFACES = ("samples", "bytes", "register")
ARCS = (
    ("input", 1, "setup", max),
    ("input", 2, "hold", max),
    ("output", 1, "clock to output, latest", max),
    ("output", 2, "clock to output, earliest", min),
)


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"model_compare: unparsed line in {path}: {line.strip()}")
            _, interface, port, direction, first, second = fields
            if first == "-":
                arcs[(interface, port)] = (direction, None, None)
            else:
                arcs[(interface, port)] = (direction, float(first), float(second))
    if not arcs:
        raise SystemExit(f"model_compare: no arcs in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with ports_model_C.tsv, ports_flat_C.tsv and ports_flat_nominal_C.tsv")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        tables = {}
        for kind in ("model", "flat", "flat_nominal"):
            path = os.path.join(args.folder, f"ports_{kind}_{corner}.tsv")
            if not os.path.isfile(path):
                print(f"model_compare: no table {path}", file=sys.stderr)
                print("MODEL COMPARE FAIL")
                return 1
            tables[kind] = read_arcs(path)
        if set(tables["model"]) != set(tables["flat"]) or set(tables["model"]) != set(tables["flat_nominal"]):
            print(f"model_compare: the model and flat tables of {corner} time different ports", file=sys.stderr)
            print("MODEL COMPARE FAIL")
            return 1

        # A port that reaches no register must do so in every table.
        untimed = sorted(port for (interface, port), value in tables["model"].items() if value[1] is None)
        for kind in ("flat", "flat_nominal"):
            other = sorted(port for (interface, port), value in tables[kind].items() if value[1] is None)
            if other != untimed:
                print(f"model_compare: untimed ports differ at {corner}: model {untimed}, {kind} {other}",
                      file=sys.stderr)
                print("MODEL COMPARE FAIL")
                return 1
        if untimed:
            print(f"MODEL {corner}: no arc at {' '.join(untimed)}, in the model and flat")

        for interface in INTERFACES:
            for direction, index, arc, worst in ARCS:
                ports = [port for (name, port), value in tables["model"].items()
                         if name == interface and value[0] == direction and value[1] is not None]
                if not ports:
                    continue
                values = {kind: [tables[kind][(interface, port)][index] for port in ports] for kind in tables}
                differences = [model - flat for model, flat in zip(values["model"], values["flat"])]
                nominal = [model - flat for model, flat in zip(values["model"], values["flat_nominal"])]
                largest = max(differences, key=abs)
                rows.append([corner, interface, arc, str(len(ports)),
                             f"{worst(values['model']):.1f}", f"{worst(values['flat']):.1f}",
                             f"{worst(values['model']) - worst(values['flat']):+.1f}", f"{largest:+.1f}",
                             f"{max(nominal, key=abs):+.1f}"])

    header = ["corner", "interface", "arc", "ports", "model", "flat", "worst, model - flat",
              "largest per port", "against flat without derates"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("MODEL " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("MODEL COMPARE DONE: ps from the clock edge at the pin, no uncertainty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
