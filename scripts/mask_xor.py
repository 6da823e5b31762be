import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

DESIGN = "towanda_lmc"
TILE_UM = 25.0

# LAYER CLASSES
# Only the drawing purpose (datatype 0) of these layers may change in a
# metal-only release. Every other layer and purpose is held as base.
METAL = {19, 20, 30, 40, 50, 60, 70, 80, 90}  # M1 to M9
VIA = {21, 25, 35, 45, 55, 65, 75, 85, 95}  # V1 to V9

# V0 (18/0) is held as base. It lands on the local interconnect and is drawn
# only inside the cells, so a change to it means that a cell has changed.
# Pin (251), label (2), net (3) and blockage (4) purposes are no masks. They
# are held as base too, so that a moved pin or a renamed label fails.


def layer_class(key):
    layer, datatype = key
    if datatype == 0 and layer in METAL:
        return "metal"
    if datatype == 0 and layer in VIA:
        return "via"
    return "base"


# LAYER NAMES
def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_layer_names():
    names = {}
    klayout_dir = os.path.join(platform_dir(), "KLayout")
    properties = ElementTree.parse(os.path.join(klayout_dir, "asap7.lyp"))
    for entry in properties.iter("properties"):
        match = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "")
        if match and name.strip():
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())

    # The die area of the DEF reader is named only in the technology file.
    with open(os.path.join(klayout_dir, "asap7.lyt")) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read()):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError("no layer names in the kit's layer properties")
    return names


# READING
class Block:
    def __init__(self, path, label):
        if not os.path.isfile(path):
            raise ValueError("no %s GDS at %s" % (label, path))
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ValueError("%s GDS %s is unreadable: %s" % (label, path, str(error).splitlines()[0]))
        self.top = self.layout.cell(DESIGN)
        if self.top is None:
            raise ValueError("%s GDS %s has no cell %s" % (label, path, DESIGN))
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def texts(self, key, window):
        found = Counter()
        if key not in self.layers:
            return found
        shapes = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], window, False)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found


def text_difference(base_texts, eco_texts):
    return sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())


# HIERARCHY
# The two hierarchies are compared cell by cell, shapes and placements, in
# the layout diff. A difference inside a master marks the master and every
# cell above it as changed. A differing shape of the top gives a window on
# its own layer, and a differing placement or a placement of a changed master
# gives one on every layer. Outside the windows both blocks hold the same
# masters at the same places and the same top shapes, so the XOR is empty
# there and only the windows are flattened.
class Differences:
    def __init__(self, base, eco, keys):
        self.masters = set()
        self.placements = 0
        self.master_placements = 0
        self.shape_windows = {key: db.Region() for key in keys}
        self.placement_windows = db.Region()
        self.cell = None
        self.key = None

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.masters.add(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.masters.add(cell.name))
        diff.on_instance_in_a_only(lambda instance, properties: self.placement(instance, base))
        diff.on_instance_in_b_only(lambda instance, properties: self.placement(instance, eco))
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            for side in ("a", "b"):
                getattr(diff, "on_%s_in_%s_only" % (kind, side))(self.shape)
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation
                 | db.LayoutDiff.NoTextDetails | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(base.top, eco.top, flags, 0)

        for block in (base, eco):
            for index in block.top.called_cells():
                cell = block.layout.cell(index)
                if any(block.layout.cell(child).name in self.masters for child in cell.called_cells()):
                    self.masters.add(cell.name)
        if self.masters:
            for block in (base, eco):
                for instance in block.top.each_inst():
                    if instance.cell.name in self.masters:
                        self.placement_windows.insert(instance.bbox())
                        self.master_placements += 1

    def begin_cell(self, base_cell, eco_cell):
        self.cell = (base_cell or eco_cell).name

    def begin_layer(self, info, base_index, eco_index):
        self.key = (info.layer, info.datatype)

    def shape(self, shape, properties):
        if self.cell != DESIGN:
            self.masters.add(self.cell)
        else:
            self.shape_windows.setdefault(self.key, db.Region()).insert(shape.bbox().enlarged(1, 1))

    def placement(self, instance, block):
        if self.cell != DESIGN:
            self.masters.add(self.cell)
        else:
            self.placement_windows.insert(instance.bbox(block.layout))
            self.placements += 1

    # Each window is grown by one unit so that a text on its edge is inside.
    def windows(self):
        return {key: (region + self.placement_windows).sized(1) for key, region in self.shape_windows.items()}


# XOR
# The layers go through one tiled pass on the given number of threads, each
# reading only the shapes that touch its windows. The result is clipped to
# the windows and the tile and merged afterwards, so that a difference across
# a tile edge is counted once.
def xor_layers(base, eco, windows, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = base.top.dbbox() + eco.top.dbbox()

    results = {}
    for number, key in enumerate(sorted(windows)):
        results[key] = db.Region()
        if windows[key].is_empty():
            continue
        terms = []
        for block, name in ((base, "a%d" % number), (eco, "b%d" % number)):
            if key in block.layers:
                shapes = db.RecursiveShapeIterator(block.layout, block.top, block.layers[key], windows[key], False)
                processor.input(name, shapes)
                terms.append(name)
        processor.input("w%d" % number, windows[key])
        processor.output("x%d" % number, results[key])
        processor.queue("_output(x%d, (%s) & w%d & _tile, false);" % (number, " ^ ".join(terms), number))
    processor.execute("mask XOR")

    for key in results:
        results[key] = results[key].merged()
    return results


# REPORT
def key_text(key):
    return "%d/%d" % key


def mask_list(rows, classes, names):
    changed = ["%s (%s)" % (key_text(row[0]), names.get(row[0], "unnamed"))
               for row in rows if row[2] in classes and (row[3] or row[5])]
    return ", ".join(changed) if changed else "none"


def compare(arguments):
    start = time.monotonic()
    try:
        names = kit_layer_names()
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print("FAIL not run: kit layer map unreadable: %s" % error)
        return 1
    try:
        base = Block(arguments.base, "base")
        eco = Block(arguments.eco, "ECO")
    except ValueError as error:
        print("FAIL not run: %s" % error)
        return 1
    if base.layout.dbu != eco.layout.dbu:
        print("FAIL database units differ: %g um in the base, %g um in the ECO" % (base.layout.dbu, eco.layout.dbu))
        return 1
    keys = sorted(set(base.layers) | set(eco.layers))
    common = set(base.layers) & set(eco.layers)
    if not common:
        print("FAIL not run: the two files hold no layer in common")
        return 1
    read_seconds = time.monotonic() - start

    # WINDOWS OR WHOLE BLOCK
    if arguments.whole:
        masters, master_placements, placements = set(), 0, 0
        frame = db.Region((base.top.bbox() + eco.top.bbox()).enlarged(1, 1))
        windows = {key: frame for key in keys}
    else:
        differences = Differences(base, eco, keys)
        masters, master_placements, placements = differences.masters, differences.master_placements, differences.placements
        windows = differences.windows()
    window_seconds = time.monotonic() - start - read_seconds

    results = xor_layers(base, eco, windows, arguments.threads)
    dbu = base.layout.dbu
    rows = []
    for key in keys:
        found = "both" if key in common else ("base only" if key in base.layers else "ECO only")
        texts = 0
        if not windows[key].is_empty():
            texts = text_difference(base.texts(key, windows[key]), eco.texts(key, windows[key]))
        region = results[key]
        rows.append((key, found, layer_class(key), region.count(), region.area() * dbu * dbu, texts))
    xor_seconds = time.monotonic() - start - read_seconds - window_seconds
    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0

    # TABLE AND VERDICT
    window_area = sum(region.area() for region in windows.values()) * dbu * dbu
    lines = ["base %s" % arguments.base, "ECO  %s" % arguments.eco]
    if arguments.whole:
        lines.append("whole block compared on every layer")
    else:
        lines.append("%d masters differ (%d placements), %d placements differ in the top, windows %.3f um2 over all layers"
                     % (len(masters), master_placements, placements, window_area))
    lines.append("")
    lines.append("%-8s %-18s %-6s %-10s %9s %14s %7s" % ("layer", "name", "class", "in", "polygons", "area um2", "texts"))
    for key, found, kind, count, area, texts in rows:
        lines.append("%-8s %-18s %-6s %-10s %9d %14.4f %7d"
                     % (key_text(key), names.get(key, "unnamed"), kind, found, count, area, texts))
    lines.append("")
    lines.append("changed metal/via masks: %s" % mask_list(rows, ("metal", "via"), names))
    lines.append("changed base masks: %s" % mask_list(rows, ("base",), names))

    failed = False
    for key, found, kind, count, area, texts in rows:
        if kind == "base" and (count or texts):
            lines.append("FAIL base layer %s (%s) differs: %d polygons, %.4f um2, %d texts"
                         % (key_text(key), names.get(key, "unnamed"), count, area, texts))
            failed = True
    if failed:
        lines.append("FAIL base layers changed")
    elif any(row[3] or row[5] for row in rows):
        lines.append("PASS only metal and via masks changed")
    else:
        lines.append("PASS no mask changed")
    lines.append("%d layers, %d in both files; read %.1f s, windows %.1f s, XOR %.1f s on %d threads, "
                 "total %.1f s, peak memory %.0f MB"
                 % (len(keys), len(common), read_seconds, window_seconds, xor_seconds, arguments.threads,
                    time.monotonic() - start, peak_mb))

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", nargs="?", default=os.environ.get("BASE_GDS"), help="GDS of the earlier release")
    parser.add_argument("eco", nargs="?", default=os.environ.get("ECO_GDS"), help="GDS of the metal-only release")
    parser.add_argument("--table", default=os.environ.get("MASK_XOR_TABLE"), help="file for the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true", help="XOR the whole block on every layer")
    arguments = parser.parse_args()
    if not arguments.base or not arguments.eco:
        print("FAIL not run: two GDS files are needed, as arguments or as BASE_GDS and ECO_GDS")
        return 1
    try:
        return compare(arguments)
    except Exception as error:
        print("FAIL not run: %s: %s" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
