#!/usr/bin/env python3

import argparse
import collections
import decimal
import re
import sys
import traceback

BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA")


class LefError(Exception):
    pass


def number(token):
    try:
        value = decimal.Decimal(token).normalize()
    except decimal.InvalidOperation:
        return token
    return format(value, "f")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: unexpected end of file")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        word = self.next()
        if word != name:
            raise LefError(f"{self.path}: END {word} where END {name} was expected")


def geometry(words):
    # RECT and POLYGON points are kept in order of the file except that a RECT
    # is held lower left first, so that a swapped corner pair still matches.
    kind, rest = words[0], words[1:]
    mask = []
    if rest[:1] == ["MASK"]:
        mask, rest = rest[:2], rest[2:]
    values = [number(word) for word in rest if word not in ("(", ")")]
    if kind == "RECT" and len(values) == 4:
        x1, y1, x2, y2 = (decimal.Decimal(value) for value in values)
        values = [number(str(v)) for v in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    return " ".join([kind] + mask + values)


def read_shapes(reader, shapes):
    # Shapes of a PORT or OBS block by layer, up to its END.
    layer = "-"
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        if word == "LAYER":
            layer = " ".join(words[1:])
        elif word in GEOMETRY:
            shapes[layer][geometry(words)] += 1
        else:
            shapes["-"][" ".join(words)] += 1


def read_pin(reader, name):
    pin = {"properties": collections.Counter(), "shapes": collections.defaultdict(collections.Counter), "ports": 0}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return pin
        if word == "PORT":
            pin["ports"] += 1
            read_shapes(reader, pin["shapes"])
            continue
        words = reader.statement(word)
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word.lower()] = " ".join(words[1:])
        else:
            pin["properties"][" ".join(words)] += 1


def read_macro(reader, name):
    macro = {"properties": {}, "pins": {}, "obs": collections.defaultdict(collections.Counter)}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            read_shapes(reader, macro["obs"])
        else:
            words = reader.statement(word)
            macro["properties"][word] = " ".join(number(value) for value in words[1:])


def read_lef(path):
    reader = Reader(path)
    lef = {"header": {}, "macros": {}}
    while reader.peek() is not None:
        word = reader.next()
        if word == "END" and reader.peek() == "LIBRARY":
            break
        if word == "MACRO":
            name = reader.next()
            lef["macros"][name] = read_macro(reader, name)
        elif word in BLOCKS or word in NAMED_BLOCKS:
            name = word if word in BLOCKS else reader.next()
            body = []
            while not (reader.peek() == "END" and reader.words[reader.position + 1] == name):
                body.append(reader.next())
            reader.next()
            reader.next()
            lef["header"][f"{word} {name}"] = " ".join(number(value) for value in body)
        else:
            words = reader.statement(word)
            lef["header"][word] = " ".join(words[1:])
    return lef


def compare_shapes(where, shapes_a, shapes_b, report):
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        a, b = shapes_a.get(layer, collections.Counter()), shapes_b.get(layer, collections.Counter())
        for shape in sorted((a - b).elements()):
            report(f"{where} layer {layer} removed {shape}")
        for shape in sorted((b - a).elements()):
            report(f"{where} layer {layer} added {shape}")


def compare_values(where, values_a, values_b, report):
    for key in sorted(set(values_a) | set(values_b)):
        a, b = values_a.get(key, "-"), values_b.get(key, "-")
        if a != b:
            report(f"{where} {key.lower()} {a or '-'} -> {b or '-'}")


def main():
    parser = argparse.ArgumentParser(description="Compare two abstract LEF files: macro, pins and obstructions.")
    parser.add_argument("lef_a")
    parser.add_argument("lef_b")
    args = parser.parse_args()
    try:
        lef_a, lef_b = read_lef(args.lef_a), read_lef(args.lef_b)
    except (OSError, UnicodeDecodeError, IndexError, LefError) as error:
        print(f"LEF_ERROR {error}")
        return 2
    if not lef_a["macros"] or not lef_b["macros"]:
        print("LEF_ERROR no MACRO in one of the files")
        return 2

    differences = []

    def report(line):
        differences.append(line)
        print(f"LEF_DIFF {line}")

    compare_values("header", lef_a["header"], lef_b["header"], report)
    for name in sorted(set(lef_a["macros"]) | set(lef_b["macros"])):
        macro_a, macro_b = lef_a["macros"].get(name), lef_b["macros"].get(name)
        if macro_a is None or macro_b is None:
            report(f"macro {name} {'added' if macro_a is None else 'removed'}")
            continue
        compare_values(f"macro {name}", macro_a["properties"], macro_b["properties"], report)

        # PINS
        pins_a, pins_b = macro_a["pins"], macro_b["pins"]
        for pin in sorted(set(pins_a) - set(pins_b)):
            report(f"pin {pin} removed")
        for pin in sorted(set(pins_b) - set(pins_a)):
            report(f"pin {pin} added")
        for pin in sorted(set(pins_a) & set(pins_b)):
            a, b = pins_a[pin], pins_b[pin]
            fields = ("direction", "use", "shape", "ports")
            compare_values(f"pin {pin}", {key.upper(): str(a.get(key, "")) for key in fields},
                           {key.upper(): str(b.get(key, "")) for key in fields}, report)
            for line in sorted((a["properties"] - b["properties"]).elements()):
                report(f"pin {pin} removed {line}")
            for line in sorted((b["properties"] - a["properties"]).elements()):
                report(f"pin {pin} added {line}")
            compare_shapes(f"pin {pin}", a["shapes"], b["shapes"], report)

        # OBSTRUCTIONS
        compare_shapes("obs", macro_a["obs"], macro_b["obs"], report)

        print(f"LEF_MACRO {name} pins_a={len(pins_a)} pins_b={len(pins_b)} "
              f"obs_layers_a={len(macro_a['obs'])} obs_layers_b={len(macro_b['obs'])}")

    if differences:
        print(f"LEF_DIFFERS {len(differences)} differences")
        return 1
    print("LEF_SAME")
    return 0


# Exit status 1 means a difference, which the build allows, so a failure to run
# must exit with 2 instead of Python's own 1.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("LEF_ERROR the comparison did not run to its end")
        sys.exit(2)
