#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : zero-delay cell models from Liberty
# ============================================================================
"""Writes a Verilog module for every cell of the given Liberty files.

Combinational outputs follow their function, flops their ff group and clock
gates their latch_posedge_precontrol behaviour. A cell that is none of these
(latches, flops with set or reset, macros) gets no module, so a netlist that
uses one fails to elaborate instead of simulating wrongly. Cells of the LEF
files given that have no signal pin (taps, fillers, decaps) get an empty one.
"""

import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    with opener(path, "rt") as stream:
        for line in stream:
            opens = line.count("{")
            closes = line.count("}")
            group = GROUP.match(line) if opens else None
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "ff": None, "gate": False, "other": []})
                elif len(stack) == 3 and stack[1][0] == "cell":
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind == "ff":
                        cell["ff"] = {"states": [part.strip() for part in name.split(",")]}
                    elif kind in ("latch", "ff_bank", "latch_bank", "bus", "bundle"):
                        cell["other"].append(kind)
                opens -= 1
            stack.extend([("", "")] * opens)
            attribute = ATTRIBUTE.match(line) if not group else None
            if attribute and len(stack) == 2 and stack[1][0] == "cell":
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = value.strip()
            elif attribute and len(stack) == 3 and stack[1][0] == "cell":
                key, value = attribute.groups()
                kind, name = stack[2]
                if kind == "pin":
                    cell["pins"][name][key] = value.strip()
                elif kind == "ff":
                    cell["ff"][key] = value.strip()
            for _ in range(closes):
                stack.pop()
    return cells


def expression(text, names):
    """Liberty boolean function to a Verilog expression."""
    out = []
    previous = None
    for word, symbol in TOKEN.findall(text):
        if word:
            if previous in ("operand", ")"):
                out.append("&")
            out.append(names.get(word, word))
            previous = "operand"
        elif symbol in ("(", "!"):
            if previous in ("operand", ")"):
                out.append("&")
            out.append("(" if symbol == "(" else "~")
            previous = symbol
        elif symbol == ")":
            out.append(")")
            previous = ")"
        elif symbol in ("*", "&"):
            out.append("&")
            previous = "*"
        elif symbol in ("+", "|"):
            out.append("|")
            previous = "+"
        elif symbol == "^":
            out.append("^")
            previous = "^"
        elif symbol.strip():
            raise ValueError(f"cannot read '{symbol}' in function '{text}'")
    if not out:
        raise ValueError(f"empty function '{text}'")
    return " ".join(out)


def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, value in pins.items() if value.get("direction") == "input"]
    outputs = [pin for pin, value in pins.items() if value.get("direction") == "output"]
    if not outputs or cell["other"]:
        return None
    body = []

    # integrated clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            return None
        role = {key: pin for pin, value in pins.items() for key in value
                if key.startswith("clock_gate_") and value[key] == "true"}
        clock = role["clock_gate_clock_pin"]
        enables = [role["clock_gate_enable_pin"]] + ([role["clock_gate_test_pin"]] if "clock_gate_test_pin" in role else [])
        body.append("  reg enable_latch;")
        body.append(f"  always @* if (!{clock}) enable_latch = {' | '.join(enables)};")
        body.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;")

    # flop
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            return None
        state, inverse = ff["states"]
        names = {state: "state", inverse: "state_inverse"}
        clocked = ff["clocked_on"].strip()
        edge = "negedge" if clocked.startswith("!") else "posedge"
        body.append("  reg state;")
        body.append("  wire state_inverse = ~state;")
        body.append(f"  always @({edge} {clocked.lstrip('!').strip()}) state <= {expression(ff['next_state'], names)};")
        for pin in outputs:
            body.append(f"  assign {pin} = {expression(pins[pin]['function'], names)};")

    # combinational
    else:
        for pin in outputs:
            if "function" not in pins[pin]:
                return None
            body.append(f"  assign {pin} = {expression(pins[pin]['function'], {})};")

    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    return "\n".join(lines + body + ["endmodule", ""])


def physical_cells(path):
    """Macros of a LEF file whose pins are all supplies."""
    names = []
    macro = pin = use = None
    signal = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, signal = words[1], False
            elif words[:1] == ["PIN"] and macro:
                pin, use = words[1], None
            elif words[:1] == ["USE"] and pin:
                use = words[1]
            elif words[:2] == ["END", pin] and pin:
                signal = signal or use not in ("POWER", "GROUND")
                pin = None
            elif words[:2] == ["END", macro] and macro:
                if not signal:
                    names.append(macro)
                macro = None
    return names


def main():
    output, *files = sys.argv[1:]
    libraries = [path for path in files if not path.endswith(".lef")]
    if not libraries:
        sys.exit("liberty_models: no Liberty files given")
    modules = {}
    skipped = []
    for path in (path for path in files if path.endswith(".lef")):
        for name in physical_cells(path):
            modules[name] = f"module {name} ();\nendmodule\n"
    for path in libraries:
        for name, cell in read_cells(path).items():
            text = model(name, cell)
            if text is None:
                skipped.append(name)
            else:
                modules[name] = text
    if not modules:
        sys.exit("liberty_models: no cell could be read")
    with open(output, "w") as stream:
        stream.write("// cell models written by checks/liberty_models.py from Liberty\n")
        stream.write("`timescale 1ns/1ps\n")
        stream.writelines(modules[name] for name in sorted(modules))
    print(f"liberty_models: {len(modules)} cells, {len(set(skipped))} without a model")


if __name__ == "__main__":
    main()
