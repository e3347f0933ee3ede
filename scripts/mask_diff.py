#!/usr/bin/env python3
"""Compare two GDS files of one top cell layer by layer and pass only when base layers are unchanged."""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"MISS the klayout module can't be imported ({error}); run with the Python that has it\nMASK DIFF FAILED")
    sys.exit(1)

# Layer classes
# Every datatype of a metal or via layer (drawing, pin, text, label, fill, nofill, slit and the markers) counts
# with its layer, since each of them is drawn on that mask or steers its fill and extraction. Cont is the
# front-end contact to Activ and GatPoly, so it is a base layer and not a via. MIM and Vmim belong to the
# capacitor module and Passiv to the pad openings, so they are base layers as well. So is every layer that the
# kit's table does not name, and every text or marker layer outside the metal stack (TEXT, prBoundary), because
# a metal-only change has no reason to touch them and a change there needs a person to look at it.
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
COLUMNS = ["layer", "name", "class", "shapes_before", "shapes_after", "xor_polygons", "xor_area_um2",
           "texts_differ", "changed"]


class Miss(Exception):
    pass


def layer_table(path):
    if not path.is_file():
        raise Miss(f"layer table {path} not found; set PDK_ROOT or give --layer-table")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Miss(f"layer table {path} can't be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise Miss(f"layer table {path} names no layers")
    return names


def layer_class(name):
    stem = name.split(".")[0] if name else ""
    if stem in METALS:
        return "metal"
    if stem in VIAS:
        return "via"
    return "base"


def has_texts(cell, layer):
    return next(iter(cell.each_shape(layer, db.Shapes.STexts)), None) is not None


class Side:
    """One file: its layout, the top cell and how often each cell below the top is placed, flat."""

    def __init__(self, path, top, role):
        if not path.is_file():
            raise Miss(f"{role} {path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise Miss(f"{role} {path} can't be read: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top)
        if self.top is None:
            found = ", ".join(sorted(cell.name for cell in self.layout.top_cells())) or "none"
            raise Miss(f"{role} {path}: no cell {top} (top cells: {found})")

        # Cells with texts
        under = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = [self.layout.cell(index) for index in self.layout.each_cell_top_down() if index in under]
        labelled = set()
        for cell in reversed(self.cells):
            if any(has_texts(cell, layer) for layer in self.layout.layer_indexes()) \
                    or any(self.layout.cell_name(child) in labelled for child in cell.each_child_cell()):
                labelled.add(cell.name)

        # Placements and copies
        # Only placements of cells with texts are kept for the text comparison. The top cell places over half
        # a million via cells, which would take a gigabyte more.
        self.placed = {}
        self.copies = Counter({top: 1})
        for cell in self.cells:
            by_child = defaultdict(Counter)
            for inst in cell.each_inst():
                child = self.layout.cell_name(inst.cell_index)
                self.copies[child] += self.copies[cell.name] * inst.size()
                if child in labelled:
                    key = str(inst.cplx_trans)
                    if inst.is_regular_array():
                        key += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
                    by_child[child][key] += 1
            self.placed[cell.name] = by_child

        self.layers = {}
        for index in self.layout.layer_indexes():
            if self.count(index):
                info = self.layout.get_info(index)
                self.layers[(info.layer, info.datatype)] = index

    def count(self, layer):
        if layer is None:
            return 0
        return sum(self.copies[cell.name] * cell.shapes(layer).size() for cell in self.cells)


# Texts
# Texts have no XOR in klayout, and flattening the macros' labels means millions of Python objects. We compare
# the hierarchy instead: when every cell below the top that holds texts on the layer has the same own texts and
# the same placements of such cells in both files, the flat texts are equal. Only a layer that fails this is
# flattened and counted.

def text_holders(side, layer):
    holders = set()
    if layer is None:
        return holders
    for cell in reversed(side.cells):
        if has_texts(cell, layer) or any(child in holders for child in side.placed[cell.name]):
            holders.add(cell.name)
    return holders


def own_texts(cell, layer):
    if layer is None:
        return Counter()
    return Counter((shape.text_string, shape.text.x, shape.text.y)
                   for shape in cell.each_shape(layer, db.Shapes.STexts))


def same_texts(before, after, layer_before, layer_after):
    holders_before = text_holders(before, layer_before)
    holders_after = text_holders(after, layer_after)
    pending, seen = [before.top.name], set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name not in before.placed or name not in after.placed:
            return False
        if own_texts(before.layout.cell(name), layer_before) != own_texts(after.layout.cell(name), layer_after):
            return False
        placed = {child: keys for child, keys in before.placed[name].items() if child in holders_before}
        if placed != {child: keys for child, keys in after.placed[name].items() if child in holders_after}:
            return False
        pending.extend(placed)
    return True


def flat_texts(side, layer):
    found = Counter()
    if layer is None:
        return found
    shapes = side.top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def text_difference(before, after, layer_before, layer_after):
    if same_texts(before, after, layer_before, layer_after):
        return 0
    texts_before = flat_texts(before, layer_before)
    texts_after = flat_texts(after, layer_after)
    return sum((texts_before - texts_after).values()) + sum((texts_after - texts_before).values())


# Geometry
# Deep mode keeps the hierarchy, so the standard cells and macros, identical in both files, cancel without being
# flattened (Metal1 alone holds about 11 million polygons flat). The tiled flat XOR is slower and kept as an
# independent cross-check.

def region(store, side, layer):
    if layer is None:
        return db.Region()
    return db.Region(side.top.begin_shapes_rec(layer), store)


def tiled_xor(cell_before, cell_after, layer_before, layer_after, dbu, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(200.0, 200.0)
    for name, cell, layer in (("before", cell_before, layer_before), ("after", cell_after, layer_after)):
        if layer is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, cell.begin_shapes_rec(layer))
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, before ^ after)")
    processor.execute("mask diff")
    return result


def compare(args, names):
    before = Side(args.before, args.top, "before")
    after = Side(args.after, args.top, "after")
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise Miss(f"database units differ: {before.layout.dbu:g} um before, {after.layout.dbu:g} um after")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(before.layers) | set(after.layers)):
        layer_before, layer_after = before.layers.get(key), after.layers.get(key)
        if args.tiled:
            difference = tiled_xor(before.top, after.top, layer_before, layer_after, before.layout.dbu,
                                   args.threads)
        else:
            difference = region(store, before, layer_before) ^ region(store, after, layer_after)

        # Deep mode cuts polygons apart and the tiles cut them at their borders, so the small XOR is flattened
        # and merged to count alike in both modes
        difference = difference.flatten().merged()
        polygons = difference.count()
        moved = text_difference(before, after, layer_before, layer_after)
        name = names.get(key, "")
        rows.append({
            "layer": f"{key[0]}/{key[1]}",
            "name": name or f"{key[0]}/{key[1]}",
            "class": layer_class(name),
            "shapes_before": before.count(layer_before),
            "shapes_after": after.count(layer_after),
            "xor_polygons": polygons,
            "xor_area_um2": f"{difference.area() * before.layout.dbu ** 2:.4f}",
            "texts_differ": moved,
            "changed": "yes" if polygons or moved else "no",
        })
    return rows


def summary(args, rows, seconds):
    changed = [row for row in rows if row["changed"] == "yes"]
    by_class = Counter(row["class"] for row in changed)
    lines = [f"mask diff of {args.top}: {args.before} against {args.after}, {'tiled' if args.tiled else 'deep'} mode",
             f"  {len(rows)} layers, {len(changed)} changed: "
             + ", ".join(f"{kind} {by_class[kind]}" for kind in ("metal", "via", "base"))]
    for row in changed:
        lines.append(f"  {row['class']:<5}  {row['name']:<20} {row['layer']:>7}  xor {row['xor_area_um2']} um2"
                     f" in {row['xor_polygons']} polygons, {row['texts_differ']} texts,"
                     f" shapes {row['shapes_before']} -> {row['shapes_after']}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines.append(f"  run time {seconds:.1f} s, peak memory {peak:.0f} MB")
    base = [row for row in changed if row["class"] == "base"]
    for row in base:
        lines.append(f"MISS {row['name']} ({row['layer']}): base layer changed, xor {row['xor_area_um2']} um2, "
                     f"{row['texts_differ']} texts")
    if base:
        lines.append(f"MASK DIFF FAILED: base layers changed ({len(base)} layers)")
    else:
        lines.append(f"MASK DIFF PASSED: only metal and via layers changed ({len(changed)} layers)")
    return lines, not base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="GDS of the released layout")
    parser.add_argument("--after", required=True, type=Path, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--out", required=True, type=Path, help="folder for mask_diff.tsv and mask_diff.txt")
    parser.add_argument("--layer-table", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
                        help="the kit's layer properties file, read for the layer names")
    parser.add_argument("--tiled", action="store_true", help="flat XOR in tiles instead of deep mode")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        names = layer_table(args.layer_table)
        rows = compare(args, names)
    except Miss as miss:
        print(f"MISS {miss}\nMASK DIFF FAILED")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "mask_diff.tsv", "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    lines, passed = summary(args, rows, time.monotonic() - start)
    (args.out / "mask_diff.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
