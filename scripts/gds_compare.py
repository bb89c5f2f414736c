#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import traceback

import klayout.db as db

MOVE_LIMIT_UM = 10.0


def parse_args():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and instance by instance.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell (default: the single top cell of the first file)")
    parser.add_argument("--base-layers", help="layer numbers (or layer/datatype) that must not differ, "
                        "separated by spaces or commas")
    parser.add_argument("--layer-names", help="KLayout layer properties file (.lyp) that names the layers")
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


def parse_base_layers(text):
    numbers, pairs = set(), set()
    for item in re.split(r"[\s,]+", text.strip()):
        if not item:
            continue
        if "/" in item:
            layer, datatype = item.split("/")
            pairs.add((int(layer), int(datatype)))
        else:
            numbers.add(int(item))
    return numbers, pairs


def read_layer_names(path):
    # Names read "19 / 0 M1 drawing"; the drawing purpose is left out.
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            words = [word for word in name.group(1).split() if word != "drawing"]
            names[(int(source.group(1)), int(source.group(2)))] = "_".join(words) or "-"
    return names


def layer_key(info):
    return f"{info.layer}/{info.datatype}"


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def find_top(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, give --top")
    return tops[0]


def placements(layout, top):
    # Number of placements of each cell under the top, counting array members.
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        cell = layout.cell(index)
        if cell.child_cells() == 0:
            continue
        for inst in cell.each_inst():
            count[inst.cell_index] += count[index] * inst.size()
    return count


def flat_layers(layout):
    # Layer indexes that each cell carries, its children included.
    carried = {}
    layers = layout.layer_indexes()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = {li for li in layers if not cell.shapes(li).is_empty()}
        for child in cell.each_child_cell():
            own |= carried[child]
        carried[index] = own
    return carried


def shape_counts(layout, top):
    counts = collections.Counter()
    for index, times in placements(layout, top).items():
        cell = layout.cell(index)
        for li in layout.layer_indexes():
            size = cell.shapes(li).size()
            if size:
                counts[layer_key(layout.get_info(li))] += size * times
    return counts


# Where LayoutDiff finds the files apart: boxes per layer of the top cell's own
# shapes, the top cell's instances in one file only, and the layers of any other
# cell that differs.
class Differences:
    def __init__(self, layout_a, layout_b, top_a, top_b):
        self.layout = {"a": layout_a, "b": layout_b}
        self.top_name = top_a.name
        self.used = {"a": set(top_a.called_cells()) | {top_a.cell_index()},
                     "b": set(top_b.called_cells()) | {top_b.cell_index()}}
        self.windows = collections.defaultdict(list)
        self.instances = {"a": [], "b": []}
        self.changed_cells = collections.defaultdict(set)
        self.cell = None
        self.in_use = False
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else cell_b.name
        self.in_use = ((cell_a is not None and cell_a.cell_index() in self.used["a"])
                       or (cell_b is not None and cell_b.cell_index() in self.used["b"]))

    def begin_layer(self, info, index_a, index_b):
        self.layer = layer_key(info)

    def shape(self, shape, property_id):
        if not self.in_use:
            return
        if self.cell == self.top_name:
            self.windows[self.layer].append(shape.bbox())
        else:
            self.changed_cells[self.cell].add(self.layer)

    def instance(self, side):
        def record(array, property_id):
            if not self.in_use:
                return
            if self.cell == self.top_name:
                self.instances[side].append(array.dup())
            else:
                self.changed_cells[self.cell].add("*")
        return record

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("box", "polygon", "path", "text", "edge"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape)
            setattr(diff, f"on_{kind}_in_b_only", self.shape)
        diff.on_instance_in_a_only = self.instance("a")
        diff.on_instance_in_b_only = self.instance("b")
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers)
        return diff.compare(self.layout["a"], self.layout["b"], flags)


def instance_records(layout, arrays):
    records = []
    for array in arrays:
        name = layout.cell_name(array.cell_index)
        for trans in array.each_cplx_trans():
            records.append((name, trans, array))
    return records


def orientation(trans):
    return f"{'m' if trans.is_mirror() else 'r'}{int(round(trans.angle)) % 360}"


def place(trans, dbu):
    return f"{trans.disp.x * dbu:.3f} {trans.disp.y * dbu:.3f} {orientation(trans)}"


def pair_instances(removed, added, dbu):
    # Same origin and another cell is a swap (a resize keeps the origin); the same
    # cell within the move limit is a move, nearest first.
    replaced, moved = [], []
    by_origin = collections.defaultdict(list)
    for index, (name, trans, _) in enumerate(added):
        by_origin[(trans.disp.x, trans.disp.y)].append(index)
    taken_a, taken_b = set(), set()
    for index, (name, trans, _) in enumerate(removed):
        for other in by_origin.get((trans.disp.x, trans.disp.y), []):
            if other not in taken_b and added[other][0] != name:
                replaced.append((index, other))
                taken_a.add(index)
                taken_b.add(other)
                break

    limit = MOVE_LIMIT_UM / dbu
    candidates = []
    by_bucket = collections.defaultdict(list)
    for index, (name, trans, _) in enumerate(added):
        if index not in taken_b:
            by_bucket[(name, trans.disp.x // limit, trans.disp.y // limit)].append(index)
    for index, (name, trans, _) in enumerate(removed):
        if index in taken_a:
            continue
        column, row = trans.disp.x // limit, trans.disp.y // limit
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for other in by_bucket.get((name, column + step_x, row + step_y), []):
                    distance = (trans.disp - added[other][1].disp).length()
                    if distance <= limit:
                        candidates.append((distance, index, other))
    for distance, index, other in sorted(candidates):
        if index not in taken_a and other not in taken_b:
            moved.append((index, other))
            taken_a.add(index)
            taken_b.add(other)
    return replaced, moved, taken_a, taken_b


def texts_in(layout, top, layer, window):
    found = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, top, layer, window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    args = parse_args()
    for path in (args.gds_a, args.gds_b):
        if not os.path.isfile(path):
            print(f"GDS_ERROR {path} not found")
            return 2
    base_numbers, base_pairs = parse_base_layers(args.base_layers) if args.base_layers else (set(), set())
    names = read_layer_names(args.layer_names) if args.layer_names else {}

    # READ
    try:
        layout_a = read_layout(args.gds_a)
        layout_b = read_layout(args.gds_b)
        top_a = find_top(layout_a, args.top, args.gds_a)
        top_b = find_top(layout_b, args.top or top_a.name, args.gds_b)
    except (RuntimeError, ValueError) as error:
        print(f"GDS_ERROR {error}")
        return 2
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"GDS_ERROR database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        return 2
    dbu = layout_a.dbu

    # STRUCTURAL DIFFERENCES
    # Header records (library name, write and access times) are not part of the
    # comparison, only cells, shapes and instances.
    differences = Differences(layout_a, layout_b, top_a, top_b)
    differences.run()

    layers = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                     for info in (layout.get_info(li) for li in layout.layer_indexes())})
    carried = {"a": flat_layers(layout_a), "b": flat_layers(layout_b)}
    counts = {"a": shape_counts(layout_a, top_a), "b": shape_counts(layout_b, top_b)}

    def is_base(key):
        return key[0] in base_numbers or key in base_pairs

    def carries_base(side, index):
        layout = layout_a if side == "a" else layout_b
        return any(is_base((layout.get_info(li).layer, layout.get_info(li).datatype))
                   for li in carried[side][index])

    # WINDOWS
    # Outside the boxes of the shapes and instances that LayoutDiff finds in one file
    # only, both files hold the same placed objects, so the XOR is taken inside them.
    # Each box grows by one unit, so that a text or a line still opens a window.
    windows = collections.defaultdict(db.Region)
    for layer, boxes in differences.windows.items():
        for box in boxes:
            windows[layer].insert(box.enlarged(1, 1))
    for side, layout in (("a", layout_a), ("b", layout_b)):
        for array in differences.instances[side]:
            for li in carried[side][array.cell_index]:
                box = array.bbox_per_layer(layout, li)
                if not box.empty():
                    windows[layer_key(layout.get_info(li))].insert(box.enlarged(1, 1))
    whole = db.Region(top_a.bbox() + top_b.bbox())
    for cell, changed in differences.changed_cells.items():
        for layer, datatype in layers:
            key = f"{layer}/{datatype}"
            if key in changed or "*" in changed:
                windows[key] = whole.dup()

    # LAYERS
    # Small windows are flattened, which is faster than clipping a deep copy. A layer
    # whose windows cover a quarter of the die is taken whole in deep mode, so that the
    # unchanged cells are held once each and not once per placement.
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing, base_failures = [], []
    for layer, datatype in layers:
        key = f"{layer}/{datatype}"
        name = names.get((layer, datatype), "-")
        kind = "base" if is_base((layer, datatype)) else "other"
        xor_area, text_changes = 0, 0
        if key in windows:
            window = windows[key].merged()
            deep = window.area() > 0.25 * whole.area()
            regions, texts = [], []
            for layout, top in ((layout_a, top_a), (layout_b, top_b)):
                index = layout.find_layer(layer, datatype)
                if index is None:
                    regions.append(db.Region())
                    texts.append(collections.Counter())
                elif deep:
                    regions.append(db.Region(layout.begin_shapes(top, index), store))
                    texts.append(texts_in(layout, top, index, whole))
                else:
                    iterator = db.RecursiveShapeIterator(layout, top, index, window, False)
                    regions.append(db.Region(iterator) & window)
                    texts.append(texts_in(layout, top, index, window))
            xor_area = (regions[0] ^ regions[1]).area()
            text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        state = "differs" if xor_area or text_changes else "same"
        print(f"GDS_LAYER {key} {name} {kind} shapes_a={counts['a'][key]} shapes_b={counts['b'][key]} "
              f"xor_area_um2={xor_area * dbu * dbu:.6f} text_changes={text_changes} {state}")
        if state == "differs":
            differing.append(key)
            if kind == "base":
                base_failures.append(key)

    # CELL DEFINITIONS
    for cell in sorted(differences.changed_cells):
        changed = differences.changed_cells[cell]
        print(f"GDS_CELLDEF {cell} differs layers={','.join(sorted(changed))}")

    # INSTANCES
    removed = instance_records(layout_a, differences.instances["a"])
    added = instance_records(layout_b, differences.instances["b"])
    base_removed = [record for record in removed if carries_base("a", record[2].cell_index)]
    base_added = [record for record in added if carries_base("b", record[2].cell_index)]
    replaced, moved, taken_a, taken_b = pair_instances(base_removed, base_added, dbu)
    for index, other in replaced:
        print(f"GDS_INST replaced {base_removed[index][0]} -> {base_added[other][0]} "
              f"{place(base_added[other][1], dbu)}")
    for index, other in moved:
        print(f"GDS_INST moved {base_removed[index][0]} {place(base_removed[index][1], dbu)} -> "
              f"{place(base_added[other][1], dbu)}")
    for index, (name, trans, _) in enumerate(base_removed):
        if index not in taken_a:
            print(f"GDS_INST removed {name} {place(trans, dbu)}")
    for index, (name, trans, _) in enumerate(base_added):
        if index not in taken_b:
            print(f"GDS_INST added {name} {place(trans, dbu)}")

    # Instances of cells without base layers (vias, or every cell when no base
    # layers are given) are summed per cell only.
    other_removed = collections.Counter(name for name, _, array in removed
                                        if not carries_base("a", array.cell_index))
    other_added = collections.Counter(name for name, _, array in added
                                      if not carries_base("b", array.cell_index))
    for name in sorted(set(other_removed) | set(other_added)):
        print(f"GDS_CELL {name} removed={other_removed[name]} added={other_added[name]}")

    base_changes = len(base_removed) + len(base_added) - len(replaced) - len(moved)
    print(f"GDS_INSTANCES base removed={len(base_removed) - len(taken_a)} added={len(base_added) - len(taken_b)} "
          f"moved={len(moved)} replaced={len(replaced)}")
    print(f"GDS_INSTANCES other removed={sum(other_removed.values())} added={sum(other_added.values())}")
    print(f"GDS_DIFFERS {' '.join(differing) or 'none'}")

    if not args.base_layers:
        return 0
    if base_failures or base_changes:
        print(f"GDS_BASE FAIL layers={','.join(base_failures) or 'none'} instance_changes={base_changes}")
        return 1
    print("GDS_BASE PASS")
    return 0


# Exit status 1 means a base-layer difference, so any failure to run must exit
# with 2 instead of Python's own 1.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("GDS_ERROR the comparison did not run to its end")
        sys.exit(2)
