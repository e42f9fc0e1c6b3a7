#!/usr/bin/env python3
# ============================================================================
# power_record.py : sign-off power by level, unit and kind
# ============================================================================

import argparse
import gzip
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

REPEATER = re.compile(r"^(load_slew|rebuffer|max_length|split|wire|input|output)\d")
HOLD = re.compile(r"^hold\d")
SPARE = re.compile(r"^spare_")
UNNAMED = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ARRAY = re.compile(r"^(.*)\[\d+\]$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLIER = (
    "foreach {objects setter}",
    "foreach object $objects {",
    "set name [string map",
    "if {[info exists ::so::activity($name)]}",
    "}",
)
LIBRARY_LIST = re.compile(r"^set ::so::libs \[list (.*)\]$")
GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?(.*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Tally:
    """Counts every input item that was not used, with its reason."""

    def __init__(self):
        self.counts = Counter()
        self.faults = Counter()
        self.examples = {}

    def note(self, name, example=None):
        self.counts[name] += 1

    def fault(self, name, example=None):
        self.faults[name] += 1
        self.examples.setdefault(name, example)


# ============================================================================
# Sign-off run folder
# ============================================================================
def read_report(run):
    with open(os.path.join(run, "report.json")) as file:
        report = json.load(file)
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise SystemExit(f"{run}/report.json: no figure {key}")
    return report["top"], figures


def read_instances(run, tally):
    instances = {}
    with open(os.path.join(run, "power", "instances.tsv")) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{run}/power/instances.tsv: unexpected header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                tally.fault("instances.tsv line unparsed", line.strip())
                continue
            name, cell = fields[0], fields[1]
            if not cell:
                tally.fault("instance without a cell", name)
                continue
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                tally.fault("instances.tsv value unparsed", line.strip())
                continue
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                tally.fault("instance total is not the sum of its parts", name)
            if name in instances:
                tally.fault("instance listed twice", name)
            instances[name] = (cell, internal, switching, leakage, total)
    return instances


def read_groups(run, instances, tally):
    groups = defaultdict(set)
    with open(os.path.join(run, "power", "clocks.log")) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUP" and len(words) == 3:
                if words[2] not in instances:
                    tally.fault("grouped instance missing from instances.tsv", words[2])
                    continue
                groups[words[1]].add(words[2])
            elif words[0] == "CLOCK" or line.startswith("[WARNING") or words[0] == "SCRIPT":
                tally.note("clocks.log lines of other kinds")
            else:
                tally.fault("clocks.log line unparsed", line.strip())
    return groups


def read_activity(run, tally):
    pins = {}
    with open(os.path.join(run, "activity", "activity.tcl")) as file:
        for line in file:
            text = line.rstrip("\n")
            match = ACTIVITY.match(text)
            if match:
                # Brackets and dollars are escaped for Tcl; the power names use dots for hierarchy.
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    pins[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    tally.fault("activity value unparsed", text)
                continue
            if text.strip().startswith(APPLIER) or not text.strip():
                tally.note("activity lines that apply the table")
                continue
            tally.fault("activity line unparsed", text)
    return pins


def read_library_paths(run):
    with open(os.path.join(run, "power", "power.tcl")) as file:
        for line in file:
            match = LIBRARY_LIST.match(line.strip())
            if match:
                return re.findall(r'"([^"]+)"', match.group(1))
    raise SystemExit(f"{run}/power/power.tcl: no library list")


def read_fixed_macros(path):
    fixed = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*macro_mw\.(\S+)\s*=\s*(\S+)", line)
            if match:
                fixed[match.group(1)] = float(match.group(2))
    if not fixed:
        raise SystemExit(f"{path}: no macro_mw entries")
    return fixed


# ============================================================================
# Liberty: pin directions, clock pins and clock-pin energy
# ============================================================================
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        voltage = 1.0
        load = 1e-15
        stack = []
        values = None
        with opener(path, "rt") as file:
            for line in file:
                if cell is None:
                    match = GROUP_OPEN.match(line)
                    if match and depth == 1 and match.group(1) == "cell" and match.group(2) in wanted:
                        cell = {"pins": {}, "energy_unit": load * voltage * voltage, "path": path}
                        cells[match.group(2)] = cell
                        stack = [("cell", match.group(2), None)]
                        depth += 1
                        continue
                    if depth == 1:
                        match = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*([munp]?)V', line)
                        if match:
                            voltage = float(match.group(1)) * UNIT_SCALE[match.group(2)]
                        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)f\s*\)", line, re.I)
                        if match:
                            load = float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]
                    depth += line.count("{") - line.count("}")
                    continue

                if values is not None:
                    values[1].append(line)
                    if ");" in line:
                        numbers = [float(x) for x in NUMBER.findall("".join(re.findall(r'"([^"]*)"', "".join(values[1]))))]
                        stack[-1][2][values[0]] = numbers
                        values = None
                    continue
                match = GROUP_OPEN.match(line)
                if match:
                    kind, name = match.group(1), match.group(2)
                    record = {}
                    parent = stack[-1]
                    if kind in ("pin", "bus") and parent[0] in ("cell", "bus"):
                        record = {"direction": None, "clock": False, "power": []}
                        cell["pins"][name] = record
                    elif kind == "internal_power" and parent[0] == "pin":
                        record = {"when": None, "pg": None}
                        parent[2]["power"].append(record)
                    elif kind in ("rise_power", "fall_power") and parent[0] == "internal_power":
                        parent[2][kind] = record
                    elif kind in ("ff", "latch", "memory"):
                        cell["storage"] = kind
                    stack.append((kind, name, record))
                    depth += 1
                    continue
                stripped = line.strip()
                if stripped.startswith("index_1") or stripped.startswith("index_2") or stripped.startswith("values"):
                    key = stripped.split("(")[0].strip()
                    values = (key, [line])
                    if ");" in line:
                        values[1].pop()
                        numbers = [float(x) for x in NUMBER.findall("".join(re.findall(r'"([^"]*)"', line)))]
                        stack[-1][2][key] = numbers
                        values = None
                    continue
                match = ATTRIBUTE.match(line)
                if match and stack:
                    key, value = match.group(1), match.group(2)
                    record = stack[-1][2]
                    if stack[-1][0] in ("pin", "bus"):
                        if key == "direction":
                            record["direction"] = value
                        elif key == "clock" and value == "true":
                            record["clock"] = True
                    elif stack[-1][0] == "internal_power":
                        if key == "when":
                            record["when"] = value
                        elif key == "related_pg_pin":
                            record["pg"] = value
                        elif key == "related_pin":
                            record["related"] = value
                    elif stack[-1][0] == "cell" and key == "clock_gating_integrated_cell":
                        cell["storage"] = "gate"
                change = line.count("{") - line.count("}")
                for _ in range(change):
                    stack.append(("group", "", {}))
                    depth += 1
                for _ in range(-change):
                    stack.pop()
                    depth -= 1
                if not stack:
                    cell = None
    return cells


def lookup(table, slew):
    values = table.get("values") or []
    index = table.get("index_1") or []
    if table.get("index_2"):
        return None
    if len(values) == 1 and len(index) <= 1:
        return values[0]
    if len(values) != len(index) or not values:
        return None
    if slew <= index[0]:
        return values[0] + (values[1] - values[0]) * (slew - index[0]) / (index[1] - index[0])
    for i in range(1, len(index)):
        if slew <= index[i] or i == len(index) - 1:
            share = (slew - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + (values[i] - values[i - 1]) * share
    return None


def parse_when(text):
    """Sum of products as lists of (pin, level); None when it is not one."""
    if not text:
        return [[]]
    terms = []
    for term in text.replace("|", "+").split("+"):
        literals = []
        for literal in term.replace("&", "*").replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if not literal:
                continue
            level = not literal.startswith("!")
            name = literal.lstrip("!").strip()
            if not re.fullmatch(r"\w+", name):
                return None
            literals.append((name, level))
        terms.append(literals)
    return terms


def probability(terms, duty):
    if len(terms) == 1:
        share = 1.0
        for name, level in terms[0]:
            share *= duty[name] if level else 1.0 - duty[name]
        return share
    names = sorted({name for term in terms for name, _ in term})
    total = 0.0
    for state in range(1 << len(names)):
        levels = {name: bool(state >> i & 1) for i, name in enumerate(names)}
        if any(all(levels[name] == level for name, level in term) for term in terms):
            share = 1.0
            for name in names:
                share *= duty[name] if levels[name] else 1.0 - duty[name]
            total += share
    return total


def clock_pin_energy(cell, pin, duty, slew):
    """Energy per clock-pin toggle in J, weighting each when state by its probability."""
    groups = defaultdict(list)
    for power in cell["pins"][pin]["power"]:
        if power.get("related"):
            continue
        terms = parse_when(power["when"])
        rise = lookup(power.get("rise_power", {}), slew)
        fall = lookup(power.get("fall_power", {}), slew)
        if terms is None or rise is None or fall is None:
            return None
        groups[power["pg"]].append((terms, (rise + fall) / 2.0))
    if not groups:
        return None
    energy = 0.0
    for entries in groups.values():
        weights = [probability(terms, duty) for terms, _ in entries]
        if sum(weights) > 0:
            energy += sum(w * e for w, (_, e) in zip(weights, entries)) / sum(weights)
        else:
            energy += sum(e for _, e in entries) / len(entries)
    return energy * cell["energy_unit"]


# ============================================================================
# Netlist connectivity
# ============================================================================
def read_netlist(path, tally):
    cells = {}
    loads = defaultdict(list)
    pins_of = {}
    with open(path) as file:
        text = file.read()
    body = text.split(");", 1)[1] if "module" in text else text
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "endmodule", "module"):
            continue
        if statement.startswith("assign"):
            tally.fault("netlist assign statement", statement[:80])
            continue
        if statement.startswith("//"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            tally.fault("netlist statement unparsed", statement[:80])
            continue
        cell, name, connections = match.groups()
        if PHYSICAL.match(cell):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            nets = [n.strip().lstrip("\\").strip() for n in net.strip("{}").split(",") if n.strip()]
            pins[pin] = nets
            for each in nets:
                loads[each].append((name, pin))
        pins_of[name] = pins
    return cells, pins_of, loads


# ============================================================================
# Classification
# ============================================================================
def kind_of(name, cell, groups, macros, tile_cell):
    if cell == tile_cell:
        return "tiles"
    if cell in macros:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if name in groups["sequential"]:
        return "registers"
    if name in groups["clock"]:
        return "clock tree"
    if HOLD.match(name):
        return "hold buffers"
    if REPEATER.match(name):
        return "repeaters"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def unit_of(name, kind, arrays):
    if "." in name:
        head = name.split(".", 1)[0]
        match = ARRAY.match(head)
        if match and arrays.get(match.group(1), 0) > 2:
            return match.group(1) + "[*]"
        return head
    if SPARE.match(name):
        return "(spares)"
    if kind in ("clock tree", "clock gates"):
        return "(clock tree)"
    if kind in ("repeaters", "hold buffers", "physical", "registers"):
        return {"repeaters": "(repeaters)", "hold buffers": "(hold buffers)",
                "physical": "(physical)", "registers": "(own registers)"}[kind]
    if UNNAMED.match(name):
        return "(unnamed logic)"
    return "(other)"


def array_sizes(names):
    members = defaultdict(set)
    for name in names:
        if "." in name:
            match = ARRAY.match(name.split(".", 1)[0])
            if match:
                members[match.group(1)].add(name.split(".", 1)[0])
    return {key: len(value) for key, value in members.items()}


# ============================================================================
# Tables
# ============================================================================
def mw(value):
    return f"{value * 1e3:.3f}"


def table(sentence, headers, rows, left=1):
    print(sentence)
    print()
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)] if rows else [len(h) for h in headers]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        parts = []
        for i, (cell, width) in enumerate(zip(cells, widths)):
            parts.append(str(cell).ljust(width) if i < left else str(cell).rjust(width))
        return "  ".join(parts).rstrip()

    print(rule)
    print(line(headers))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


# ============================================================================
# One level: registers, clock gates and kinds
# ============================================================================
class Level:
    def __init__(self, label, run, netlist, tally, slew_override, slew_run=None):
        self.label = label
        self.run = run
        self.top, self.figures = read_report(run)
        if slew_override is None and slew_run is not None:
            slew_override = read_report(slew_run)[1].get("clock_slew_ps")
            if not isinstance(slew_override, (int, float)):
                raise SystemExit(f"{slew_run}: no clock_slew_ps figure")
        self.instances = read_instances(run, tally)
        self.groups = read_groups(run, self.instances, tally)
        self.activity = read_activity(run, tally)
        self.libraries = read_library_paths(run)
        self.slew = slew_override if slew_override is not None else self.figures.get("clock_slew_ps")
        if not isinstance(self.slew, (int, float)):
            raise SystemExit(f"{run}: no clock_slew_ps figure; give --clock-slew-ps")
        wanted = {cell for cell, *_ in self.instances.values() if not PHYSICAL.match(cell)}
        self.liberty = read_liberty(self.libraries, wanted)
        for cell in sorted(wanted - set(self.liberty)):
            tally.fault("cell without Liberty", cell)
        # Macro and block models are the Liberty files that sign-off wrote into the run folder.
        here = os.path.realpath(os.path.join(run, "power"))
        self.macros = {cell for cell, data in self.liberty.items()
                       if os.path.realpath(os.path.dirname(data["path"])) == here}
        self.cells, self.pins, self.loads = read_netlist(netlist, tally)
        for name, (cell, *_) in self.instances.items():
            if PHYSICAL.match(cell):
                continue
            if name not in self.cells:
                tally.fault("instance missing from the netlist", name)
            elif self.cells[name] != cell:
                tally.fault("instance of another cell in the netlist", name)
        for name in self.cells:
            if name not in self.instances:
                tally.fault("netlist instance missing from instances.tsv", name)
        for key in self.activity:
            if "." in key:
                if key.rsplit(".", 1)[0] not in self.instances:
                    tally.fault(f"{label}: activity of an unknown instance", key)
            else:
                tally.note(f"{label}: activity entries of ports")
        with open(os.path.join(run, "power", "unannotated.txt")) as file:
            for line in file:
                if line.strip():
                    tally.note(f"{label}: pins the sign-off left without activity")
        self.tally = tally

    def classify(self, tile_cell):
        self.arrays = array_sizes(self.instances)
        self.kind = {}
        self.unit = {}
        for name, (cell, *_) in self.instances.items():
            kind = kind_of(name, cell, self.groups, self.macros, tile_cell)
            self.kind[name] = kind
            self.unit[name] = unit_of(name, kind, self.arrays)

    def pin_activity(self, name, pin, required=True):
        key = f"{name}.{pin}"
        if key in self.activity:
            return self.activity[key]
        nets = self.pins.get(name, {}).get(pin)
        if not nets:
            self.tally.note(f"{self.label}: unconnected pins without activity")
            return None
        if required:
            self.tally.fault(f"{self.label}: connected pin without activity", key)
        return None

    def clock_pin(self, cell):
        if cell not in self.liberty:
            return None
        pins = [pin for pin, data in self.liberty[cell]["pins"].items() if data["clock"]]
        return pins[0] if len(pins) == 1 else None

    def outputs(self, cell):
        if cell not in self.liberty:
            return []
        return [pin for pin, data in self.liberty[cell]["pins"].items() if data["direction"] == "output"]

    def registers(self):
        seconds = self.figures["workload_ns"] * 1e-9
        self.register = {}
        for name, kind in self.kind.items():
            if kind != "registers":
                continue
            cell, internal, switching, leakage, total = self.instances[name]
            library = self.liberty.get(cell)
            if library is None:
                continue
            clock = self.clock_pin(cell)
            if clock is None:
                self.tally.fault(f"{self.label}: register without one clock pin", name)
                continue
            clock_activity = self.pin_activity(name, clock)
            if clock_activity is None:
                continue
            duty = {}
            for pin, data in library["pins"].items():
                found = self.activity.get(f"{name}.{pin}")
                if found is None:
                    self.tally.note(f"{self.label}: register state pins taken at duty 0.5")
                duty[pin] = found[1] if found else 0.5
            energy = clock_pin_energy(library, clock, duty, self.slew)
            if energy is None:
                self.tally.fault(f"{self.label}: register cell without usable clock-pin power", cell)
                continue
            changes = None
            for pin in self.outputs(cell):
                found = self.pin_activity(name, pin, required=False)
                if found is not None:
                    changes = found[0] * seconds
                    break
            if changes is None:
                self.tally.fault(f"{self.label}: register without output activity", name)
                continue
            data_toggles = sum((self.activity.get(f"{name}.{pin}") or (0.0, 0.0))[0]
                               for pin, data in library["pins"].items()
                               if data["direction"] == "input" and not data["clock"])
            clocked = clock_activity[0] * seconds / 2.0
            if changes > clocked + 0.5:
                self.tally.note(f"{self.label}: registers changing more often than clocked")
            self.register[name] = {
                "clock_w": energy * clock_activity[0],
                "clocked": clocked,
                "changes": changes,
                "idle": changes == 0 and data_toggles == 0,
            }

    def gates(self):
        self.gate = {}
        for name, kind in sorted(self.kind.items()):
            if kind != "clock gates":
                continue
            cell = self.instances[name][0]
            outputs = self.outputs(cell)
            clock = self.clock_pin(cell)
            if len(outputs) != 1 or clock is None:
                self.tally.fault(f"{self.label}: clock gate pins not understood", name)
                continue
            source = self.pin_activity(name, clock)
            gated = self.pin_activity(name, outputs[0])
            counts = Counter()
            nets = list(self.pins.get(name, {}).get(outputs[0], []))
            seen = set(nets)
            while nets:
                net = nets.pop()
                for load, pin in self.loads.get(net, []):
                    if load == name:
                        continue
                    load_kind = self.kind.get(load)
                    load_cell = self.cells[load]
                    is_clock = self.liberty.get(load_cell, {}).get("pins", {}).get(pin, {}).get("clock")
                    if load_kind == "registers" and is_clock:
                        counts["registers"] += 1
                    elif load_kind in ("macros", "tiles") and is_clock:
                        counts["macros"] += 1
                    elif load_kind == "clock gates":
                        counts["gates"] += 1
                    elif load_kind == "clock tree":
                        for out in self.outputs(load_cell):
                            for each in self.pins[load].get(out, []):
                                if each not in seen:
                                    seen.add(each)
                                    nets.append(each)
                    else:
                        counts["other loads"] += 1
            share = None
            if source and gated and source[0] > 0:
                share = gated[0] / source[0]
            self.gate[name] = (cell, counts, share, source, gated)


# ============================================================================
# Report
# ============================================================================
def by_kind_rows(level, names, split_registers):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    order = ["clock tree", "clock gates", "registers, clock pin", "registers, rest",
             "repeaters", "hold buffers", "logic", "macros", "physical"]
    for name in names:
        cell, internal, switching, leakage, total = level.instances[name]
        kind = level.kind[name]
        if kind == "registers" and split_registers:
            clock = level.register.get(name, {}).get("clock_w", 0.0)
            row = sums["registers, clock pin"]
            row[0] += 1
            row[1] += clock
            row[4] += clock
            kind = "registers, rest"
            internal -= clock
            total -= clock
        row = sums[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    return [(kind, *sums[kind]) for kind in order if kind in sums]


def unit_rows(level, names):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in names:
        cell, internal, switching, leakage, total = level.instances[name]
        row = sums[level.unit[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    return sorted(sums.items(), key=lambda item: -item[1][4])


def power_table(sentence, rows, first):
    grand = sum(row[4] for _, *row in [(r[0], *r[1:]) for r in rows]) if rows else 0.0
    body = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for label, count, internal, switching, leakage, total in rows:
        body.append((label, count, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100.0 * total / grand:.1f}" if grand else "-"))
        for i, value in enumerate((count, internal, switching, leakage, total)):
            totals[i] += value
    body.append(("sum", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]), "100.0"))
    table(sentence, (first, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"), body)


def main():
    parser = argparse.ArgumentParser(description="Power record tables from a top and a tile sign-off run.")
    parser.add_argument("top_run")
    parser.add_argument("tile_run")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--limits", required=True, help="the top's limits file with macro_mw entries")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--clock-slew-ps", type=float)
    parser.add_argument("--top-slew-run", help="a run whose clock_slew_ps the top's registers take "
                                               "(a windowed run with the power check alone has none)")
    parser.add_argument("--tile-slew-run", help="the same for the tile")
    parser.add_argument("--top-units", type=int, default=0, help="rows of table E per level; 0 prints all")
    parser.add_argument("--tiles-outside", action="store_true",
                        help="the top's figure leaves the tiles out (the tile run is not a passing one), "
                             "so the block's total adds them")
    arguments = parser.parse_args()

    tally = Tally()
    tile = Level("tile", arguments.tile_run, arguments.tile_netlist
                 or os.path.join(arguments.tile_run, "layout", "final.v"), tally, arguments.clock_slew_ps,
                 arguments.tile_slew_run)
    top = Level("top", arguments.top_run, arguments.top_netlist
                or os.path.join(arguments.top_run, "layout", "final.v"), tally, arguments.clock_slew_ps,
                arguments.top_slew_run)
    fixed = read_fixed_macros(arguments.limits)
    tile.classify(None)
    top.classify(tile.top)
    for level in (tile, top):
        level.registers()
        level.gates()

    # ------------------------------------------------------------------
    # A. Level and part
    # ------------------------------------------------------------------
    tile_names = [n for n, k in top.kind.items() if k == "tiles"]
    macro_names = [n for n, k in top.kind.items() if k == "macros"]
    own_names = [n for n, k in top.kind.items() if k not in ("tiles", "macros")]
    for name in tile_names:
        if top.instances[name][4] != 0.0:
            tally.fault("tile instance with its own power in the top", name)
    for name in macro_names:
        if top.instances[name][0] not in fixed:
            tally.fault("macro without a fixed part in the limits", name)

    def sums(names):
        values = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for i in range(4):
                values[i] += top.instances[name][i + 1]
        return values

    own = sums(own_names)
    liberty_macros = sums(macro_names)
    tile_figures = [tile.figures[k] * 1e-3 for k in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
    copies = len(tile_names)
    fixed_w = sum(fixed.get(top.instances[n][0], 0.0) for n in macro_names) * 1e-3
    total = own[3] + copies * tile_figures[3] + liberty_macros[3] + fixed_w
    signoff = top.figures["power_mw"] * 1e-3
    if arguments.tiles_outside:
        signoff += copies * tile_figures[3]
    difference = 100.0 * (total - signoff) / signoff
    tile_sum = sum(v[4] for v in tile.instances.values())
    tile_difference = 100.0 * (tile_sum - tile_figures[3]) / tile_figures[3]

    clock = (f" at a {top.figures['period_ns'] * 1e3:.0f} ps clock" if "period_ns" in top.figures
             else " (a window: the run reports no period; the configuration's design file gives it)")
    print(f"Power record of {top.top} over the {top.figures['workload_ns']:.1f} ns workload{clock}")
    print("=" * 78)
    print()
    print("Sources: " + arguments.top_run + " and " + arguments.tile_run + ".")
    print()

    def part(label, count, values, fixed_part=0.0):
        return (label, count, mw(values[0]), mw(values[1]), mw(values[2]), mw(fixed_part), mw(values[3] + fixed_part))

    rows = [
        part("top's own cells (fill, taps, decaps apart)",
             sum(1 for n in own_names if not PHYSICAL.match(top.instances[n][0])), own),
        part(f"one {tile.top} (its run's power_mw)", 1, tile_figures),
        part(f"{copies} x {tile.top}", copies, [copies * v for v in tile_figures]),
        part("buffer macros, Liberty part", len(macro_names), liberty_macros),
        part("buffer macros, fixed part", len(macro_names), [0.0, 0.0, 0.0, 0.0], fixed_w),
        ("total", "", mw(own[0] + copies * tile_figures[0] + liberty_macros[0]),
         mw(own[1] + copies * tile_figures[1] + liberty_macros[1]),
         mw(own[2] + copies * tile_figures[2] + liberty_macros[2]), mw(fixed_w), mw(total)),
        ("sign-off power_mw" + (" with the tiles" if arguments.tiles_outside else ""), "", "", "", "", "", mw(signoff)),
        ("difference %", "", "", "", "", "", f"{difference:+.4f}"),
    ]
    table("The total counts each tile copy at its own run's power_mw and each buffer macro "
          "at its Liberty power plus the fixed part from the limits." +
          (" The top's own figure leaves the tiles out, since the sign-off takes a hardened "
           "block's power only from a passing run of it, so they are added to it here."
           if arguments.tiles_outside else ""),
          ("part", "count", "internal mW", "switching mW", "leakage mW", "fixed mW", "total mW"), rows)
    print(f"Residual: {1e3 * (total - signoff):+.3e} mW ({difference:+.3e} %); "
          f"the tile's instances.tsv sums to {tile_difference:+.3e} % of its power_mw; "
          f"sign-off macro_power_mw {top.figures.get('macro_power_mw', float('nan')):.3f} against "
          f"{1e3 * (copies * tile_figures[3] + liberty_macros[3] + fixed_w):.3f} mW of tiles and macros.")
    print()

    # ------------------------------------------------------------------
    # B. Unit
    # ------------------------------------------------------------------
    power_table("The top's own cells by first level of hierarchy; arrays of more than two members are "
                "merged and names without a level go to a group by kind.",
                [(unit, *row) for unit, row in unit_rows(top, own_names)], "top unit")
    tile_own = list(tile.instances)
    power_table(f"The cells of one {tile.top} grouped the same way.",
                [(unit, *row) for unit, row in unit_rows(tile, tile_own)], "tile unit")

    # ------------------------------------------------------------------
    # C. Kind
    # ------------------------------------------------------------------
    note = (f"Clock-pin part: the Liberty CLK internal_power energy at {top.slew:.1f} ps, each when state weighted by "
            "its probability from the pin duties, times the CLK toggle rate; the rest of the register power stays in "
            "'registers, rest'.")
    power_table("The top's own cells and buffer macros by kind.",
                by_kind_rows(top, own_names + macro_names, True), "kind")
    print(note)
    print()
    power_table(f"The cells of one {tile.top} by kind.", by_kind_rows(tile, tile_own, True), "kind")
    print(note)
    print()

    checks = []
    for level in (top, tile):
        registers = [n for n, k in level.kind.items() if k == "registers" and n in level.register]
        clock = sum(level.register[n]["clock_w"] for n in registers)
        internal = sum(level.instances[n][1] for n in registers)
        ratios = [level.register[n]["clock_w"] / level.instances[n][1]
                  for n in registers if level.register[n]["idle"] and level.instances[n][1] > 0]
        median = statistics.median(ratios) if ratios else float("nan")
        outside = sum(1 for r in ratios if abs(r - 1.0) > 0.1)
        over = sum(1 for n in registers if level.register[n]["clock_w"] > 1.02 * level.instances[n][1])
        checks.append((level.label, len(registers), mw(clock), mw(internal), f"{100.0 * clock / internal:.1f}",
                       len(ratios), f"{median:.3f}", outside, over))
        if not (0.9 <= median <= 1.1):
            tally.fault(f"{level.label}: clock-pin estimate off the idle registers' power", f"median {median:.3f}")
    table("The clock-pin estimate against the registers' own sign-off power; an idle register (no data or "
          "output toggles) has only its clock-pin power, so the ratio there should be one.",
          ("level", "registers", "clock pin mW", "internal mW", "share %", "idle", "median ratio",
           "idle off 10 %", "above internal"), checks)

    # ------------------------------------------------------------------
    # D. Clock gates
    # ------------------------------------------------------------------
    for level in (top, tile):
        rows = []
        for name, (cell, counts, share, source, gated) in level.gate.items():
            rows.append((name, cell, counts["registers"], counts["macros"], counts["gates"], counts["other loads"],
                         f"{source[0] / 1e6:.1f}" if source else "-", f"{gated[0] / 1e6:.1f}" if gated else "-",
                         f"{100.0 * share:.1f}" if share is not None else "-"))
            if share is None:
                tally.fault(f"{level.label}: clock gate without an open share", name)
        table(f"Clock gates of the {level.label} ({level.top}) with the registers behind each and the share "
              "of clock cycles in which each is open (GCLK over CLK toggle rate).",
              ("gate", "cell", "registers", "macros", "gates", "other", "CLK Mtog/s", "GCLK Mtog/s", "open %"),
              rows or [("(none)", "", "", "", "", "", "", "", "")])

    # ------------------------------------------------------------------
    # E. Wasted register clocking
    # ------------------------------------------------------------------
    for level in (top, tile):
        sums_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, data in level.register.items():
            wasted = max(0.0, data["clocked"] - data["changes"])
            share = wasted / data["clocked"] if data["clocked"] > 0 else 0.0
            row = sums_unit[level.unit[name]]
            row[0] += 1
            row[1] += data["clocked"]
            row[2] += wasted
            row[3] += data["clock_w"]
            row[4] += data["clock_w"] * share
        ordered = sorted(sums_unit.items(), key=lambda item: -item[1][4])
        total_row = [sum(r[i] for _, r in ordered) for i in range(5)]
        if arguments.top_units:
            ordered = ordered[:arguments.top_units]
        rows = [(unit, r[0], f"{r[1] / 1e6:.3f}", f"{r[2] / 1e6:.3f}",
                 f"{100.0 * r[2] / r[1]:.1f}" if r[1] else "-", mw(r[3]), mw(r[4])) for unit, r in ordered]
        rows.append(("sum", total_row[0], f"{total_row[1] / 1e6:.3f}", f"{total_row[2] / 1e6:.3f}",
                     f"{100.0 * total_row[2] / total_row[1]:.1f}" if total_row[1] else "-",
                     mw(total_row[3]), mw(total_row[4])))
        table(f"Registers of the {level.label} ({level.top}{', one copy' if level is tile else ''}) clocked "
              "while their value stays, by unit, largest wasted clock-pin power first.",
              ("unit", "registers", "M cycles clocked", "M cycles unchanged", "unchanged %", "clock pin mW",
               "wasted mW"), rows)

    # ------------------------------------------------------------------
    # Parse counts and verdict
    # ------------------------------------------------------------------
    rows = [(name, count, "counted") for name, count in sorted(tally.counts.items())]
    rows += [(name, count, "fault") for name, count in sorted(tally.faults.items())]
    rows.append(("activity entries read", len(top.activity) + len(tile.activity), "read"))
    rows.append(("instances read", len(top.instances) + len(tile.instances), "read"))
    table("Input items that were read, counted aside with a reason, or left unexplained (faults).",
          ("item", "count", "status"), rows)
    failed = False
    for name, count in sorted(tally.faults.items()):
        print(f"FAULT {name}: {count}, e.g. {tally.examples[name]}")
        failed = True
    if abs(difference) > arguments.tolerance_pct:
        print(f"FAULT total differs from the sign-off power_mw by {difference:+.3f} % "
              f"(limit {arguments.tolerance_pct} %)")
        failed = True
    print("RESULT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
