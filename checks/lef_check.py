# ============================================================================
# lef_check.py : hand-off LEF views against the routed floorplans
# ============================================================================

import argparse
import re
import sys

EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, units):
    macro = {"name": None, "size": None, "pins": {}, "obs": []}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs, pin = True, None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word not in (";", "MASK")]
                if len(values) != 4:
                    raise Fault(f"{path}:{number}: RECT not understood: {line.strip()}")
                rect = tuple(round(float(value) * units) for value in values)
                if in_obs:
                    macro["obs"].append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise Fault(f"{path}:{number}: RECT outside a pin or obstruction")
            elif key in ("POLYGON", "PATH", "VIA"):
                raise Fault(f"{path}:{number}: {key} is not read by this check")
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                in_obs = False
    if macro["name"] is None or macro["size"] is None:
        raise Fault(f"{path}: no MACRO with a SIZE")
    return macro


# ----------------------------------------------------------------------------
# DEF: die and placed pins
# ----------------------------------------------------------------------------
def read_def(path):
    die = None
    units = None
    pins = {}
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[-2], values[-1])
            elif line.startswith("PINS"):
                break
        else:
            raise Fault(f"{path}: no PINS section")
        text = []
        for line in file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None or units is None:
        raise Fault(f"{path}: no UNITS or DIEAREA before PINS")

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Fault(f"{path}: pin entry not understood: {entry.strip()[:80]}")
        pin = {"direction": None, "use": None, "shapes": []}
        pins[words[1]] = pin
        port = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                port = []
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                port.append((layer, numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in ORIENTS:
                    raise Fault(f"{path}: pin {words[1]} has orientation {orient}")
                for layer, (x0, y0, x1, y1) in port:
                    corners = [ORIENTS[orient](x0, y0), ORIENTS[orient](x1, y1)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
            index += 1
    return die, units, pins


# ----------------------------------------------------------------------------
# Pin order files
# ----------------------------------------------------------------------------
def expand(word):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not found:
        return [word]
    name, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_top_pins(path):
    groups = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            names = [bit for word in words[2:] for bit in expand(word)]
            groups.append((EDGES[words[0]], names))
    return groups


def read_tile_order(path, edge):
    names = []
    with open(path) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if line:
                names.extend(expand(line))
    return [(edge, names)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def overlaps(rect, box):
    return rect[2] > box[0] and rect[0] < box[2] and rect[3] > box[1] and rect[1] < box[3]


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    return [edge for edge, on in (("west", x0 == 0), ("east", x1 == width),
                                  ("south", y0 == 0), ("north", y1 == height)) if on]


def check_level(name, lef_path, def_path, groups, edge_layers, supply_layer, supply_also, keepout, faults):
    die, units, placed = read_def(def_path)
    macro = read_lef(lef_path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    um = lambda value: f"{value / units:g}"

    if macro["name"] != name:
        faults.append(f"{name}: the LEF holds MACRO {macro['name']}")
    if macro["size"] != (width, height):
        faults.append(f"{name}: SIZE {um(macro['size'][0])} x {um(macro['size'][1])} against the die "
                      f"{um(width)} x {um(height)}")

    # Signal pins as placed
    signals = {pin for pin, data in placed.items() if data["use"] not in ("POWER", "GROUND")}
    lef_signals = {pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    for pin in sorted(signals - lef_signals):
        faults.append(f"{name}: pin {pin} is missing from the LEF")
    for pin in sorted(lef_signals - signals):
        faults.append(f"{name}: pin {pin} of the LEF is no port of the layout")
    for pin in sorted(signals & lef_signals):
        ours, theirs = macro["pins"][pin], placed[pin]
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"{name}: pin {pin} is {ours['shapes']} in the LEF, {theirs['shapes']} as placed")
        if ours["direction"] != theirs["direction"]:
            faults.append(f"{name}: pin {pin} is {ours['direction']} in the LEF, {theirs['direction']} as placed")

    # Edges, layers and order
    listed = set()
    for edge, names in groups:
        along = []
        for pin in names:
            if pin in listed:
                faults.append(f"{name}: pin {pin} is listed twice in the pin order")
            listed.add(pin)
            shapes = macro["pins"].get(pin, {}).get("shapes", [])
            if len(shapes) != 1:
                faults.append(f"{name}: pin {pin} has {len(shapes)} shapes in the LEF, not one")
                continue
            layer, rect = shapes[0]
            if edge not in edge_of(rect, width, height):
                faults.append(f"{name}: pin {pin} is not on the {edge} edge")
            if layer not in edge_layers[edge]:
                faults.append(f"{name}: pin {pin} is on {layer}, not on {' or '.join(edge_layers[edge])}")
            centre = (rect[1] + rect[3]) if edge in ("west", "east") else (rect[0] + rect[2])
            along.append((pin, centre))
        for (first, a), (second, b) in zip(along, along[1:]):
            if b <= a:
                faults.append(f"{name}: pin {second} does not follow {first} along the {edge} edge")
    for pin in sorted(lef_signals - listed):
        faults.append(f"{name}: pin {pin} is not in the pin order")

    # Supply pins
    supplies = {}
    for pin, data in macro["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            supplies[data["use"]] = pin
            layers = {layer for layer, _ in data["shapes"]}
            if supply_layer not in layers or layers - {supply_layer} - set(supply_also):
                faults.append(f"{name}: supply pin {pin} is on {sorted(layers) or 'no layer'}, "
                              f"not on {supply_layer}" + (f" and {' '.join(supply_also)}" if supply_also else " alone"))
            if pin not in placed or sorted(data["shapes"]) != sorted(placed[pin]["shapes"]):
                faults.append(f"{name}: supply pin {pin} differs from the layout's")
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            faults.append(f"{name}: no pin with USE {use}")

    # Obstructions and the keep-out
    layers = sorted({layer for layer, _ in macro["obs"]})
    if not layers:
        faults.append(f"{name}: the LEF has no obstruction")
    text = (f"{name}: {macro['name']} {um(width)} x {um(height)} um, {len(lef_signals)} signal pins in "
            f"{len(groups)} groups, supply {' '.join(sorted(supplies.values()))} on {supply_layer}, "
            f"obstructions on {len(layers)} layers")
    if keepout:
        box = (width - round(keepout * units), 0, width, round(keepout * units))
        for layer, rect in macro["obs"]:
            if overlaps(rect, box):
                faults.append(f"{name}: obstruction on {layer} at {[um(v) for v in rect]} reaches into the keep-out")
        for pin, data in macro["pins"].items():
            for layer, rect in data["shapes"]:
                if overlaps(rect, box):
                    faults.append(f"{name}: pin {pin} on {layer} reaches into the keep-out")
        text += f", keep-out {' '.join(um(v) for v in box)} clear"
    print(text)
    return box if keepout else None, units


# The GDS has nothing in the keep-out either, so clearing it in the LEF hides
# no shape. The die outline and the keep-out's own placement blockage, both
# drawn as plain boxes, are markers and not layout.
def check_gds(name, path, box, units, faults):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = 1 / (layout.dbu * units)
    region = db.Box(*(round(value * scale) for value in box))
    die = top.bbox()
    found = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec_overlapping(index, region)
        while not shapes.at_end():
            shape = shapes.shape()
            bbox = shape.bbox().transformed(shapes.trans())
            if not (shape.is_box() and bbox in (die, region)) and bbox.overlaps(region):
                found += 1
                if found <= 10:
                    faults.append(f"{name}: GDS layer {layout.get_info(index)} has a shape at {bbox} "
                                  f"in the keep-out")
            shapes.next()
    print(f"{name}: GDS {path}: {found} shapes in the keep-out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", nargs=3, metavar=("LEF", "DEF", "ORDER"), required=True)
    parser.add_argument("--tile-edge", required=True)
    parser.add_argument("--tile-layers", required=True)
    parser.add_argument("--tile-supply", required=True)
    parser.add_argument("--tile-supply-also", default="")
    parser.add_argument("--top", nargs=4, metavar=("LEF", "DEF", "PINS", "GDS"), required=True)
    parser.add_argument("--top-layers-h", required=True)
    parser.add_argument("--top-layers-v", required=True)
    parser.add_argument("--top-supply", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    args = parser.parse_args()

    faults = []
    try:
        tile_layers = args.tile_layers.split()
        check_level("wgu_tile", args.tile[0], args.tile[1],
                    read_tile_order(args.tile[2], args.tile_edge),
                    {args.tile_edge: tile_layers}, args.tile_supply, args.tile_supply_also.split(), None, faults)
        horizontal, vertical = args.top_layers_h.split(), args.top_layers_v.split()
        box, units = check_level("wgu", args.top[0], args.top[1], read_top_pins(args.top[2]),
                                 {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical},
                                 args.top_supply, [], args.keepout, faults)
        check_gds("wgu", args.top[3], box, units, faults)
    except (Fault, OSError, KeyError, IndexError, ValueError) as error:
        faults.append(f"not checked: {error}")

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    if faults:
        print(f"LEF CHECK FAIL: {len(faults)} faults")
        sys.exit(1)
    print("LEF CHECK PASS: wgu_tile and wgu pins, supply pins and obstructions as in the routed layouts, "
          "keep-out clear")


if __name__ == "__main__":
    main()
