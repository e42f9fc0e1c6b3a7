#!/usr/bin/env python3
# ============================================================================
# cell_growth.py : top cells added after synthesis, by kind
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


class GrowthError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise GrowthError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF: sizes and pin directions
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise GrowthError(f"{path}:{number}: unreadable SIZE of {name}")
                master["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if master["size"] is None:
                    raise GrowthError(f"{path}: MACRO {name} has no SIZE")
                master = None
    if not masters:
        raise GrowthError("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# Verilog: synthesized instances and their output nets
# ----------------------------------------------------------------------------
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign|reg|supply0|supply1)\b.*;\s*$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(((?:[^(){}]|\{[^{}]*\})*)\)")


def read_verilog(path):
    cells = {}
    pins = {}
    current = None
    header = False
    body = ""
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if current is not None:
            if text != ");":
                body += line
                continue
            pins[current] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            if CONNECTION.sub("", body).replace(",", "").strip():
                raise GrowthError(f"{path}:{number}: unreadable connections of {current}")
            current = None
            continue
        if header:
            header = not text.endswith(");")
            continue
        if not text or text.startswith("//") or (text.startswith("/*") and text.endswith("*/")):
            continue
        if text.startswith("module "):
            header = not text.endswith(");")
            continue
        if text == "endmodule" or DECLARATION.match(line):
            continue
        match = INSTANCE.match(line)
        if not match:
            raise GrowthError(f"{path}:{number}: unreadable line")
        current = plain(match.group(2))
        if current in cells:
            raise GrowthError(f"{path}:{number}: instance {current} twice")
        cells[current] = match.group(1)
        body = ""
    if current is not None or header:
        raise GrowthError(f"{path}: netlist ends inside a statement")
    if not cells:
        raise GrowthError(f"{path}: no instances found")
    return cells, pins


# ----------------------------------------------------------------------------
# DEF: components, port directions and net connections
# ----------------------------------------------------------------------------
def sections(path):
    try:
        handle = open(path)
    except OSError as error:
        raise GrowthError(f"cannot read {path}: {error.strerror}")
    with handle:
        section = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                yield section, number, line


def read_components(path):
    cells = {}
    entry = ""
    for section, number, line in sections(path):
        if section != "COMPONENTS":
            continue
        entry += line
        if ";" not in line:
            continue
        words = entry.split()
        entry = ""
        if len(words) < 3 or words[0] != "-":
            raise GrowthError(f"{path}:{number}: unreadable component")
        cells[plain(words[1])] = words[2]
    if not cells:
        raise GrowthError(f"{path}: no COMPONENTS")
    return cells


def read_nets(path):
    ports = {}
    nets = {}
    port = None
    name = None
    joined = True
    term = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, number, line in sections(path):
        words = line.split()
        if section == "PINS":
            if words[0] == "-":
                port = plain(words[1])
            if "DIRECTION" in words:
                ports[port] = words[words.index("DIRECTION") + 1]
            continue
        if section != "NETS":
            continue
        if words[0] == "-":
            name = plain(words[1])
            nets[name] = []
            joined = False
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        if joined:
            continue
        head = line.split("+", 1)[0].split(";", 1)[0]
        for instance, pin in term.findall(head):
            nets[name].append((plain(instance), plain(pin)))
        if "+" in line or ";" in line:
            joined = True
    if not nets:
        raise GrowthError(f"{path}: no NETS")
    return ports, nets


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# Order matters: the first pattern that matches the instance name wins.
NAMED_KINDS = [
    (r"^clkbuf_", "clock tree"),
    (r"^cfg_clk_delay\d+$", "cfg_clk balance"),
    (r"^input\d+$", "port buffer"),
    (r"^output\d+$", "port buffer"),
    (r"^hold\d+$", "hold"),
    (r"^rebuffer\d+$", "rebuffering"),
    (r"^max_length\d+$", "long-wire repeater"),
    (r"^load_slew\d+$", "slew repeater"),
    (r"^max_cap\d+$", "slew repeater"),
    (r"^wire\d+$", "routed-wire repeater"),
    (r"^clkgate_enable\d+$", "clock-gate enable buffer"),
]
# Copies of clock gates that the tree builder makes
GATE_COPY = re.compile(r"^clone_\d+_\w+$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")
BLOCKS = {"fakeram_256x128", "wgu_tile"}


def apart(name, master):
    if master in BLOCKS:
        return "block"
    if name.startswith("spare_top_"):
        return "spare"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "endcap" if name.startswith("PHY_EDGE_ROW_") else "tap"
    return None


def kind_of(name, master):
    if TIE_MASTER.match(master):
        return "tie"
    if GATE_COPY.match(name) and master.startswith("ICG"):
        return "clock-gate copy"
    if not BUFFER_MASTER.match(master):
        raise GrowthError(f"cannot classify {name}: master {master} is no buffer, inverter or tie cell")
    for pattern, kind in NAMED_KINDS:
        if re.match(pattern, name):
            return kind
    raise GrowthError(f"cannot classify {name} ({master}): no known name pattern")


def flop_twin(before):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", before)
    if not found:
        return None
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"


# Families of one function under two names: repair may size an inverter up
# to the clock inverter, which is an inverter too.
SAME_FUNCTION = {"CKINVDC": "INV"}


def family(master):
    found = re.match(r"^(.*?)x(\d+\w*?)_ASAP7_75t_(R|L|SL)$", master)
    if not found:
        raise GrowthError(f"cannot tell family, drive and threshold of {master}")
    return found.groups()


def main():
    parser = argparse.ArgumentParser(description="Cells of the routed top against its synthesized netlist.")
    parser.add_argument("--synth", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--final", required=True, help="final layout (DEF)")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every master")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="earlier layout, in flow order, to date each added cell")
    parser.add_argument("--last", default="routed", help="label of the cells that no --stage holds")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    synth, synth_pins = read_verilog(options.synth)
    final = read_components(options.final)
    ports, nets = read_nets(options.final)
    stages = []
    for item in options.stage:
        if "=" not in item:
            raise GrowthError(f"--stage {item}: expected NAME=DEF")
        label, path = item.split("=", 1)
        stages.append((label, set(read_components(path))))

    for name, master in list(synth.items()) + list(final.items()):
        if master not in masters:
            raise GrowthError(f"{name}: master {master} is in no LEF file")

    def area(master):
        return masters[master]["size"]

    # Cells set apart: blocks, fill, decap, taps and end caps
    set_apart = Counter()
    apart_area = Counter()
    counted = {}
    for name, master in final.items():
        group = apart(name, master)
        if group:
            set_apart[group] += 1
            apart_area[group] += area(master)
        else:
            counted[name] = master
    synth_counted = {name: master for name, master in synth.items() if apart(name, master) is None}
    for name, master in synth.items():
        if apart(name, master) not in (None, "block"):
            raise GrowthError(f"synthesized {name} is a {apart(name, master)} cell ({master})")

    added = sorted(set(counted) - set(synth_counted))
    removed = sorted(set(synth_counted) - set(counted))
    kept = sorted(set(counted) & set(synth_counted))

    # Net connectivity of the final layout
    driver_of = {}
    loads_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise GrowthError(f"net {net}: port {pin} has no direction")
                if direction == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    loads_of[net].append(("PIN", pin))
                continue
            master = final.get(instance)
            if master is None:
                raise GrowthError(f"net {net}: instance {instance} is not a component")
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise GrowthError(f"net {net}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            elif direction == "INPUT":
                loads_of[net].append((instance, pin))
                inputs_of[instance].append(net)
    output_of = {}
    for net, (instance, pin) in driver_of.items():
        output_of.setdefault(instance, net)

    # Kinds of the added cells
    kinds = {}
    for name in added:
        kinds[name] = kind_of(name, counted[name])
    new_buffers = {name for name, kind in kinds.items() if kind not in ("tie", "clock-gate copy")}

    def sinks(name):
        found = []
        waiting = [name]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            net = output_of.get(current)
            if net is None:
                raise GrowthError(f"{current} drives no net")
            for load in loads_of[net]:
                if load[0] in new_buffers:
                    waiting.append(load[0])
                else:
                    found.append(load)
        return found

    def served(loads):
        classes = set()
        for instance, pin in loads:
            if instance == "PIN":
                classes.add("scan chain" if pin.startswith("scan_out") else "output port")
                continue
            master = final[instance]
            if master == "fakeram_256x128":
                classes.add("buffer macro")
            elif master == "wgu_tile" and pin == "scan_en":
                classes.add("scan enable")
            elif master == "wgu_tile":
                classes.add("scan chain" if pin.startswith("scan_in") else "tile")
            elif pin == "SE":
                classes.add("scan enable")
            elif pin == "SI":
                classes.add("scan chain")
            else:
                classes.add("logic")
        for label in ("buffer macro", "tile", "output port", "logic", "scan chain", "scan enable"):
            if label in classes:
                return label
        raise GrowthError("a buffer with no loads")

    def destination(loads):
        found = Counter()
        for instance, pin in loads:
            if instance == "PIN":
                found["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
            elif final[instance] in BLOCKS:
                found[final[instance] + " " + re.sub(r"\[\d+\]$", "", pin)] += 1
            else:
                found[module(instance)] += 1
        return found.most_common(1)[0][0]

    def module(instance):
        parts = instance.split(".")
        if len(parts) == 1:
            return "synthesized gate"
        prefix = re.sub(r"\[\d+\]", "[N]", parts[0])
        if prefix.startswith("g_column"):
            prefix += "." + parts[1]
        return prefix

    def root(name):
        current = name
        for _ in range(10000):
            nets_in = inputs_of.get(current, [])
            if len(nets_in) != 1:
                raise GrowthError(f"{current} has {len(nets_in)} inputs, expected one")
            source = driver_of.get(nets_in[0])
            if source is None:
                raise GrowthError(f"net {nets_in[0]} into {current} has no driver")
            if source[0] not in new_buffers:
                return source
            current = source[0]
        raise GrowthError(f"{name}: buffer chain without end")

    def origin(source):
        instance, pin = source
        if instance == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        if final[instance] in BLOCKS:
            return final[instance] + " " + re.sub(r"\[\d+\]$", "", pin)
        return module(instance)

    # Scan-related buffers: every load past them is a scan pin
    purpose = {}
    for name, kind in kinds.items():
        if kind in ("clock tree", "cfg_clk balance", "tie"):
            purpose[name] = kind
            continue
        purpose[name] = served(sinks(name))

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    def stage_of(name):
        for label, present in stages:
            if name in present:
                return label
        return options.last

    stage_labels = [label for label, _ in stages] + ([options.last] if stages else [])
    rows = defaultdict(Counter)
    row_area = Counter()
    for name in added:
        kind = kinds[name]
        if kind not in ("clock tree", "cfg_clk balance", "tie", "port buffer") and purpose[name].startswith("scan"):
            kind = purpose[name]
        rows[kind][stage_of(name)] += 1
        row_area[kind] += area(counted[name])

    print("Added cells by kind")
    header = f"{'kind':<34} {'cells':>7} {'area_um2':>9}" + "".join(f" {label:>7}" for label in stage_labels)
    print(header)
    total = 0
    total_area = 0.0
    for kind in sorted(rows, key=lambda key: -sum(rows[key].values())):
        count = sum(rows[kind].values())
        total += count
        total_area += row_area[kind]
        print(f"{kind:<34} {count:>7} {row_area[kind]:>9.1f}" + "".join(f" {rows[kind][label]:>7}" for label in stage_labels))
    print(f"{'added, total':<34} {total:>7} {total_area:>9.1f}")

    # Removed synthesized cells
    scan_ports = {pin for pin in ports if pin.startswith("scan_out")}
    removed_kinds = Counter()
    removed_area = Counter()
    for name in removed:
        outputs = [net for pin, net in synth_pins[name].items()
                   if masters[synth[name]]["pins"].get(pin) == "OUTPUT"]
        if not outputs:
            raise GrowthError(f"removed {name} has no output in the synthesized netlist")
        if all(net in scan_ports for net in outputs):
            label = "scan-out driver, scan stitching"
        elif BUFFER_MASTER.match(synth[name]):
            label = "buffer, timing repair"
        else:
            raise GrowthError(f"cannot classify removed {name} ({synth[name]})")
        removed_kinds[label] += 1
        removed_area[label] += area(synth[name])
    print()
    print("Removed synthesized cells")
    for label, count in removed_kinds.most_common():
        print(f"{label:<34} {count:>7} {-removed_area[label]:>9.1f}")
    print(f"{'removed, total':<34} {len(removed):>7} {-sum(removed_area.values()):>9.1f}")

    # Kept cells with another master
    changed = Counter()
    changed_area = Counter()
    for name in kept:
        before, after = synth_counted[name], counted[name]
        if before == after:
            continue
        twin = flop_twin(before)
        if twin:
            if not after.startswith("SDFH"):
                raise GrowthError(f"{name}: flop {before} became {after}, not a scan flop")
            label = "scan swap" if after == twin else "scan swap, then resized"
        else:
            old, new = family(before), family(after)
            if SAME_FUNCTION.get(old[0], old[0]) != SAME_FUNCTION.get(new[0], new[0]):
                raise GrowthError(f"{name}: {before} became {after}, another function")
            if old[1] != new[1] and old[2] != new[2]:
                label = "resized, drive and threshold"
            elif old[1] != new[1]:
                label = "resized, drive"
            else:
                label = "resized, threshold"
        changed[label] += 1
        changed_area[label] += area(after) - area(before)
    print()
    print("Kept cells with another master (area change)")
    for label, count in changed.most_common():
        print(f"{label:<34} {count:>7} {changed_area[label]:>+9.1f}")

    # What the buffers serve and where their trees start
    print()
    print("Added buffers by what they serve")
    served_rows = Counter()
    for name in added:
        if kinds[name] in ("tie",):
            continue
        served_rows[(kinds[name], purpose[name])] += 1
    for (kind, label), count in sorted(served_rows.items(), key=lambda item: -item[1]):
        print(f"{kind:<22} {label:<16} {count:>7}")

    print()
    print("Added buffers by the start of their tree (20 largest)")
    origins = Counter()
    for name in added:
        if kinds[name] in ("tie", "clock tree", "cfg_clk balance", "clock-gate copy"):
            continue
        origins[(kinds[name], origin(root(name)))] += 1
    for (kind, label), count in origins.most_common(20):
        print(f"{kind:<22} {label:<40} {count:>7}")

    print()
    print("Added buffers by their main load (20 largest)")
    ends = Counter()
    for name in added:
        if kinds[name] in ("tie", "clock tree", "cfg_clk balance"):
            continue
        ends[(kinds[name], destination(sinks(name)))] += 1
    for (kind, label), count in ends.most_common(20):
        print(f"{kind:<22} {label:<40} {count:>7}")

    # Sums
    print()
    print("Set apart")
    for group in ("block", "tap", "endcap", "fill", "decap"):
        print(f"{group:<34} {set_apart[group]:>7} {apart_area[group]:>9.1f}")
    print()
    print(f"synthesized cells  {len(synth_counted):>7}")
    print(f"final cells        {len(counted):>7}")
    print(f"added {len(added)} - removed {len(removed)} = {len(added) - len(removed)}")
    if len(synth_counted) + len(added) - len(removed) != len(counted) or total != len(added):
        raise GrowthError("kinds do not add up to the final count")


if __name__ == "__main__":
    try:
        main()
    except GrowthError as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        sys.exit(1)
