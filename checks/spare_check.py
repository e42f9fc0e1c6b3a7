# ============================================================================
# spare_check.py : spare cell reach, ties, share and revision bits
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

FLOP = re.compile(r"^(DFF|SDF)")
FOLLOW = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: sizes, classes and pin directions
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "outputs": set(), "pins": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters


# ----------------------------------------------------------------------------
# DEF: components and nets
# ----------------------------------------------------------------------------
def statements(file, end):
    text = []
    for line in file:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    components = {}
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for text in statements(file, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        if "UNPLACED" in text:
                            raise Fault(f"unplaced component: {text}")
                        raise Fault(f"component not understood: {text}")
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
            elif line.startswith("NETS "):
                for text in statements(file, "END NETS"):
                    match = re.match(r"- (\S+)", text)
                    if not match:
                        raise Fault(f"net not understood: {text[:80]}")
                    head, _, routing = text.partition(" + ")
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", routing))
                    nets[plain(match.group(1))] = ([(plain(inst), pin) for inst, pin in pins], layers)
    if units is None or not components or not nets:
        raise Fault(f"{path}: units, components or nets missing")
    return units, components, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--kinds", required=True, help="comma list of gate kinds, the flop kind is dff")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--share", type=float, required=True, help="largest spare area in percent")
    parser.add_argument("--revision", help="instance prefix of the revision pairs")
    parser.add_argument("--revision-value", type=lambda text: int(text, 0))
    parser.add_argument("--revision-layers", default="M1,M2,M3")
    parser.add_argument("--revision-near", help="instance prefix of the registers beside the pairs")
    parser.add_argument("--clusters", help="file for the cluster list")
    args = parser.parse_args()

    faults = []
    masters = read_lef(args.lef)
    units, components, nets = read_def(args.def_file)

    def master_of(name):
        master = components[name][0]
        if master not in masters:
            raise Fault(f"{name}: master {master} is in no LEF")
        return masters[master]

    def centre(name):
        master, x, y, orient = components[name]
        width, height = master_of(name)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Pins to nets, and the driver of each net
    pin_net = {}
    inst_pins = defaultdict(list)
    driver = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            inst_pins[inst].append((pin, net))
            if inst != "PIN" and inst in components and pin in master_of(inst)["outputs"]:
                driver[net] = (inst, pin)

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in nets[net][0] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source = driver[net][0]
            master = components[source][0]
            follow = next((pin for start, pin in FOLLOW.items() if master.startswith(start)), None)
            if follow is None:
                raise Fault(f"clock of {inst} passes {source} ({master}), which is no buffer or gate")
            net = pin_net.get((source, follow))
        raise Fault(f"clock of {inst} does not reach a port")

    # Spares and logic
    spare_name = re.compile(re.escape(args.prefix) + r"_(c\d+)_(\w+)$")
    kinds = args.kinds.split(",")
    spares = defaultdict(list)
    clusters = defaultdict(list)
    logic = []
    spare_area = 0.0
    logic_area = 0.0
    for name, (master, _, _, _) in components.items():
        info = master_of(name)
        if info["class"] not in ("CORE", "CORE TIEHIGH", "CORE TIELOW") or master.startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        area = info["size"][0] * info["size"][1]
        match = spare_name.match(name)
        if match:
            cluster, kind = match.groups()
            clusters[cluster].append((kind, name))
            spare_area += area
            if kind.startswith("dff"):
                spares["dff"].append(name)
            elif kind != "tielo":
                spares[kind].append(name)
        elif name.startswith(args.prefix):
            faults.append(f"{name} has the spare prefix but no cluster and kind")
        else:
            logic.append(name)
            logic_area += area
    if not clusters:
        raise Fault(f"no spare named {args.prefix}_*")
    for kind in kinds + ["dff"]:
        if not spares[kind]:
            faults.append(f"no spare of kind {kind}")

    # Ties, open outputs and no chain
    for cluster, members in sorted(clusters.items()):
        tie_net = pin_net.get((f"{args.prefix}_{cluster}_tielo", "L"))
        if tie_net is None:
            faults.append(f"cluster {cluster} has no tie-low cell on a net")
        for kind, name in members:
            info = master_of(name)
            for pin, net in inst_pins[name]:
                if pin in info["outputs"]:
                    if kind != "tielo":
                        faults.append(f"{name}/{pin} drives net {net}")
                elif kind.startswith("dff") and pin == "CLK":
                    continue
                elif net != tie_net:
                    faults.append(f"{name}/{pin} is on {net}, not on its cluster's tie net")
            if kind != "tielo":
                inputs = [pin for pin in info["pins"] if pin not in info["outputs"]
                          and pin not in ("VDD", "VSS") and (name, pin) not in pin_net]
                if inputs:
                    faults.append(f"{name} has open inputs {','.join(sorted(inputs))}")

    # Reach: every logic cell has a spare of each kind within the radius
    logic_xy = numpy.array([centre(name) for name in logic])
    worst = {}
    for kind in kinds:
        if not spares[kind]:
            continue
        spare_xy = numpy.array([centre(name) for name in spares[kind]])
        distance = numpy.sqrt(((logic_xy[:, None, :] - spare_xy[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        index = int(distance.argmax())
        worst[kind] = (float(distance[index]), logic[index])

    # Flops: a spare flop on the same clock within the radius; gates: any spare flop
    roots = {name: clock_root(name) for name in spares["dff"]}
    for name, root in roots.items():
        if root is None:
            faults.append(f"spare flop {name} has no clock from a port")
    by_clock = defaultdict(list)
    for name, root in roots.items():
        by_clock[root].append(centre(name))
    flop_worst = (0.0, None)
    for name in logic:
        master = components[name][0]
        position = numpy.array(centre(name))
        if FLOP.match(master):
            root = clock_root(name)
            candidates = by_clock.get(root)
            if not candidates:
                faults.append(f"no spare flop on clock {root} (flop {name})")
                continue
        else:
            candidates = [point for points in by_clock.values() for point in points]
        nearest = float(numpy.sqrt(((numpy.array(candidates) - position) ** 2).sum(axis=1)).min())
        if nearest > flop_worst[0]:
            flop_worst = (nearest, name)
    worst["dff"] = flop_worst

    for kind, (distance, name) in sorted(worst.items()):
        verdict = "ok" if distance <= args.radius else "MISS"
        print(f"{kind:6s} {len(spares[kind]):4d} spares, farthest {distance:6.2f} um from {name} {verdict}")
        if distance > args.radius:
            faults.append(f"{name} is {distance:.2f} um from the nearest {kind} spare, over {args.radius} um")

    # Area share
    share = 100.0 * spare_area / logic_area
    spare_cells = sum(len(members) for members in clusters.values())
    print(f"clusters {len(clusters)}, spare cells {spare_cells}, spare area {spare_area:.2f} um2, "
          f"own cells without spares {len(logic)} in {logic_area:.1f} um2, share {share:.2f}%")
    if share > args.share:
        faults.append(f"spares take {share:.2f}% of the own cell area, over {args.share}%")

    # Revision bits
    if args.revision:
        value = 0
        near = [centre(name) for name in logic if args.revision_near and name.startswith(args.revision_near)
                and FLOP.match(components[name][0])]
        allowed = set(args.revision_layers.split(","))
        for bit in range(8):
            high = f"{args.revision}[{bit}].u_high"
            low = f"{args.revision}[{bit}].u_low"
            if high not in components or low not in components:
                faults.append(f"revision bit {bit}: pair {high}, {low} missing")
                continue
            high_net = pin_net.get((high, "H"))
            low_net = pin_net.get((low, "L"))
            # A net with the cell's pin alone is open
            if high_net is not None and len(nets[high_net][0]) < 2:
                high_net = None
            if low_net is not None and len(nets[low_net][0]) < 2:
                low_net = None
            if (high_net is None) == (low_net is None):
                faults.append(f"revision bit {bit}: not exactly one cell of the pair drives a net")
                continue
            net = high_net or low_net
            value |= (1 if high_net else 0) << bit
            layers = nets[net][1]
            loads = len(nets[net][0]) - 1
            gap = math.dist(centre(high), centre(low))
            reach = min(math.dist(centre(high), point) for point in near) if near else float("nan")
            print(f"revision bit {bit}: {'high' if high_net else 'low '} on {net}, {loads} loads, "
                  f"layers {','.join(sorted(layers)) or 'none'}, pair {gap:.2f} um apart, "
                  f"{reach:.2f} um from the nearest configuration register")
            if not layers or not layers <= allowed:
                faults.append(f"revision bit {bit}: net {net} is routed on {sorted(layers)}, not only on {sorted(allowed)}")
            if gap > 5.0:
                faults.append(f"revision bit {bit}: the pair stands {gap:.2f} um apart")
            if not reach <= args.radius:
                faults.append(f"revision bit {bit}: {reach:.2f} um from the configuration registers")
        print(f"revision 0x{value:02X}")
        if value != args.revision_value:
            faults.append(f"revision reads 0x{value:02X}, not 0x{args.revision_value:02X}")

    # Cluster list
    if args.clusters:
        with open(args.clusters, "w") as file:
            file.write("# generated by checks/spare_check.py from " + args.def_file + "\n")
            file.write("cluster\tx_um\ty_um\tkinds\n")
            for cluster, members in sorted(clusters.items()):
                xy = numpy.array([centre(name) for _, name in members]).mean(axis=0)
                file.write(f"{cluster}\t{xy[0]:.1f}\t{xy[1]:.1f}\t{','.join(sorted(kind for kind, _ in members))}\n")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"SPARES {'FAIL' if faults else 'PASS'}: {args.prefix}, {len(clusters)} clusters, "
          f"{len(faults)} faults, radius {args.radius} um")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"SPARES FAIL: {fault}")
        sys.exit(1)
