import argparse
import math
import os
import re
import sys
import tkinter

import klayout.db as kdb


class Failure(Exception):
    pass


def parse_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    ended = False
    problems = []
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if ended:
                problems.append(f"line {number}: text after END LIBRARY")
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and section is None:
                pass
            elif key == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                section = "macro"
            elif key in ("CLASS", "SYMMETRY") and section == "macro":
                pass
            elif key == "FOREIGN" and section == "macro" and words[1:4] == [macro, "0", "0"]:
                pass
            elif key == "ORIGIN" and section == "macro" and words[1:3] == ["0", "0"]:
                pass
            elif key == "SIZE" and section == "macro" and len(words) == 5 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN" and section == "macro" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    problems.append(f"line {number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "rects": []}
                section = "pin"
            elif key == "DIRECTION" and section == "pin" and len(words) == 3:
                pins[pin]["direction"] = words[1]
            elif key == "USE" and section == "pin" and len(words) == 3:
                pins[pin]["use"] = words[1]
            elif key == "SHAPE" and section == "pin" and words[1] == "ABUTMENT":
                pass
            elif key == "PORT" and section == "pin":
                section = "port"
                layer = None
            elif key == "END" and section == "port" and len(words) == 1:
                section = "pin"
            elif key == "END" and section == "pin" and words[1:] == [pin]:
                section = "macro"
            elif key == "OBS" and section == "macro":
                section = "obs"
                layer = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            elif key == "LAYER" and section in ("port", "obs") and words[-1] == ";" and \
                    (len(words) == 3 or (len(words) == 5 and words[2] == "DESIGNRULEWIDTH")):
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs") and layer and len(words) == 6 and words[5] == ";":
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    problems.append(f"line {number}: unparsed: {line}")
                    continue
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    problems.append(f"line {number}: empty rectangle")
                if section == "port":
                    pins[pin]["rects"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif key == "END" and section == "macro" and words[1:] == [macro]:
                section = "done"
            elif key == "END" and section == "done" and words[1:] == ["LIBRARY"]:
                ended = True
            else:
                problems.append(f"line {number}: unparsed: {line}")
    if macro is None or size is None:
        problems.append("no MACRO with a SIZE")
    if not ended:
        problems.append("no END LIBRARY")
    if problems:
        raise Failure("LEF " + path + ":\n  " + "\n  ".join(problems[:20]))
    return macro, size, pins, obstructions


def tech_rules(path, names):
    rules = {}
    text = open(path).read()
    for name in names:
        block = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
        if not block:
            raise Failure(f"technology LEF: no layer {name}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
        if not width or not spacing:
            raise Failure(f"technology LEF: no WIDTH or SPACING for {name}")
        rules[name] = (float(width.group(1)), float(spacing.group(1)))
    return rules


def layer_map(path):
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(path).read()))
    if "DIEAREA" not in found or "M1" not in found:
        raise Failure(f"no layer map in {path}")
    return found


def reserved_tracks(rules_file, level):
    os.environ["STLF_LEVEL"] = level
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % rules_file)
    layers = tcl.eval("rules_reserved_layers").split()
    tracks = {}
    for name in layers:
        axis, first, pitch = tcl.eval("dict get $::rules_reserved %s" % name).split()
        tracks[name] = (axis, float(first), float(pitch))
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--rules", required=True, help="product rule set-up with the reserved tracks")
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.tech_lef, args.layers, args.rules):
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    print(f"views check: reading {args.lef} and {args.gds}", flush=True)

    macro, size, pins, obstructions = parse_lef(args.lef)
    layers = layer_map(args.layers)
    tracks = reserved_tracks(args.rules, args.level)
    rules = tech_rules(args.tech_lef, tracks)
    misses = []

    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        raise Failure(f"GDS top cells {[cell.name for cell in tops]}, LEF macro {macro}")
    top = tops[0]

    def index(name):
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    def box(rect):
        return kdb.Box(*(round(value / dbu) for value in rect))

    def region(name, shapes_of=None):
        found = kdb.Region()
        layer_index = index(name)
        if layer_index is not None:
            found.insert(top.begin_shapes_rec(layer_index) if shapes_of is None else top.shapes(layer_index))
        return found

    # size
    outline = region("DIEAREA")
    expected = box((0, 0, size[0], size[1]))
    if outline.bbox() != expected:
        misses.append(f"size: GDS outline {outline.bbox().to_dtype(dbu)}, LEF SIZE {size[0]} x {size[1]}")
    if not expected.contains(top.bbox().p1) or not expected.contains(top.bbox().p2):
        misses.append(f"size: GDS shapes reach {top.bbox()}, outside the LEF SIZE")
    empty = [cell.name for cell in layout.each_cell()
             if cell.bbox().empty() and not re.fullmatch(args.allow_empty, cell.name)]
    if empty:
        misses.append(f"GDS cells without a shape: {' '.join(sorted(empty)[:10])}")
    print(f"size: {size[0]} x {size[1]} um, GDS outline {outline.bbox().to_dtype(dbu)}")

    # pins: every LEF pin is labelled in the GDS on its layer, and drawn under its rectangles
    labels = {}
    routing = sorted(name for name in layers if re.fullmatch(r"M\d+", name))
    for name in routing:
        label_index = index(name + ".LABEL")
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((name, shape.text.trans.disp))
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    if missing:
        misses.append(f"pins: {len(missing)} LEF pins without a GDS label, first {missing[:5]}")
    if extra:
        misses.append(f"pins: {len(extra)} GDS labels without a LEF pin, first {extra[:5]}")
    pin_regions = {}
    for name, pin in pins.items():
        if not pin["rects"]:
            misses.append(f"pins: {name} has no rectangle")
        for layer, rect in pin["rects"]:
            if layer not in layers:
                misses.append(f"pins: {name} on unknown layer {layer}")
                continue
            pin_regions.setdefault(layer, kdb.Region()).insert(box(rect))
        for layer, point in labels.get(name, []):
            if not any(rect_layer == layer and box(rect).contains(point) for rect_layer, rect in pin["rects"]):
                misses.append(f"pins: GDS label {name} on {layer} at {point.to_dtype(dbu)} outside its LEF rectangles")
    for layer, pin_region in pin_regions.items():
        drawn = region(layer) + region(layer + ".PIN")
        uncovered = pin_region - drawn
        if not uncovered.is_empty():
            misses.append(f"pins: {uncovered.count()} {layer} pin areas with no GDS shape, first at "
                          f"{uncovered.bbox().to_dtype(dbu)}")
        stray = region(layer + ".PIN", shapes_of="top") - pin_region
        if not stray.is_empty():
            misses.append(f"pins: {stray.count()} GDS {layer} pin shapes outside the LEF pins")
    supplies = {pin["use"]: name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            misses.append(f"pins: no {use} pin")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and any(layer != args.supply_layer for layer, _ in pin["rects"]):
            misses.append(f"pins: supply {name} not only on {args.supply_layer}")
    print(f"pins: {len(pins)} in the LEF, {len(labels)} labelled in the GDS; "
          f"supplies {' '.join(sorted(supplies.values()))} on {args.supply_layer}")

    # layers: every drawn shape lies under an obstruction or a pin of its layer, except
    # for the wires that run on from a pin into the access band
    for name in routing:
        drawn = (region(name) + region(name + ".PIN")).merged()
        if drawn.is_empty() and name not in obstructions and name not in pin_regions:
            continue
        if drawn.is_empty():
            misses.append(f"layers: {name} in the LEF, nothing drawn in the GDS")
            continue
        cover = kdb.Region([box(rect) for rect in obstructions.get(name, [])])
        pin_region = pin_regions.get(name, kdb.Region())
        rest = drawn - (cover + pin_region)
        stubs = rest.interacting(pin_region)
        loose = rest - stubs
        if not loose.is_empty():
            first = next(loose.each()).bbox().to_dtype(dbu)
            misses.append(f"layers: {loose.count()} {name} shapes neither obstructed nor pins, first at {first}")
        print(f"layers: {name} {drawn.count()} shapes, {len(obstructions.get(name, []))} obstructions, "
              f"{stubs.count()} pin stubs")
    for name in obstructions:
        if name not in layers:
            misses.append(f"layers: obstruction on unknown layer {name}")

    # reserved tracks: no obstruction, pin or drawn shape within spacing of a wire on them
    for name, (axis, first, pitch) in tracks.items():
        width, spacing = rules[name]
        keep = width / 2 + spacing
        limit = size[1] if axis == "y" else size[0]
        count = int(math.floor((limit - first) / pitch)) + 1
        rects = obstructions.get(name, []) + [rect for pin in pins.values()
                                               for layer, rect in pin["rects"] if layer == name]
        hits = []
        for rect in rects:
            low, high = (rect[1], rect[3]) if axis == "y" else (rect[0], rect[2])
            track = max(0, math.floor((low - keep - first) / pitch + 1e-9) + 1)
            centre = first + track * pitch
            if centre < high + keep - 1e-6 and track < count:
                hits.append((rect, centre))
        strips = kdb.Region()
        margin = round(keep / dbu) - 1
        for track in range(count):
            centre = round((first + track * pitch) / dbu)
            if axis == "y":
                strips.insert(kdb.Box(0, centre - margin, round(size[0] / dbu), centre + margin))
            else:
                strips.insert(kdb.Box(centre - margin, 0, centre + margin, round(size[1] / dbu)))
        drawn = region(name).interacting(strips)
        if hits:
            rect, centre = hits[0]
            misses.append(f"reserved tracks: {len(hits)} {name} LEF shapes within {keep:.3f} um of a reserved track, "
                          f"first {rect} at {centre:.3f}")
        if not drawn.is_empty():
            misses.append(f"reserved tracks: {drawn.count()} {name} GDS shapes on reserved tracks, first at "
                          f"{drawn.bbox().to_dtype(dbu)}")
        print(f"reserved tracks: {count} on {name} ({axis} = {first} + k x {pitch} um), "
              f"{len(rects)} LEF shapes and {region(name).count()} GDS shapes clear of them"
              if not hits and drawn.is_empty() else f"reserved tracks: {name} blocked")

    for miss in misses:
        print("MISS " + miss)
    if misses:
        print(f"ABSTRACT CHECK FAIL {macro}: {len(misses)} misses")
        return 1
    print(f"ABSTRACT CHECK PASS {macro}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ABSTRACT CHECK FAIL: {error}")
        sys.exit(1)
