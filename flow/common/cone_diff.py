# ============================================================================
# cone_diff.py : registers whose next state a netlist change touched
# ============================================================================
# Usage: cone_diff.py LIBERTY... -- RELEASE.v CHANGED.v
# Both netlists are simulated on the same random words, given to register
# outputs and ports by name, through the cells' Liberty functions. A
# register input whose word differs between the two has a changed next
# state. Its new cone is printed down to the nets whose word some net of
# the release also has, named as the release names them: those are the
# points where a patch can join the released layout. Equal words are no
# proof of equal functions; the equivalence check of the sign-off decides.

import gzip
import random
import re
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Function of each output pin of every cell, and the cells that hold state."""
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    functions[cell].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if cell and pin and match and pin in functions[cell]:
                    functions[cell][pin] = match.group(1)
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    stateful.add(cell)
                if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    stateful.add(cell)
    if not functions:
        sys.exit("cone_diff: no cells in the Liberty files")
    # Macros and hardened blocks, whose outputs have no function, are
    # boundaries like registers.
    stateful.update(cell for cell, pins in functions.items() if None in pins.values())
    return functions, stateful


def compile_function(text, cell, pin):
    """Liberty's !, ', *, +, ^ and juxtaposition as Python on words."""
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_]\w*|\))\s*'", r"~\1", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(\]|\))\s+(?=[v(~])", r"\1 & ", expression)
    try:
        return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})
    except SyntaxError:
        sys.exit(f"cone_diff: cannot read the function of {cell}/{pin}: {text}")


def is_output(functions, cell, pin):
    """An output pin, or a bit of an output bus."""
    return pin in functions[cell] or pin.split("[")[0] in functions[cell]


def split_bits(pin, net):
    """A bus pin's concatenation, most significant bit first, as one entry a
    bit, so that a hardened block's bus outputs are named by their pin on
    both sides of a comparison rather than by net names, which synthesis
    numbers afresh in each run."""
    net = net.strip()
    if not net.startswith("{"):
        return {pin: net.lstrip("\\").strip()}
    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
    return {f"{pin}[{len(bits) - 1 - i}]": bit for i, bit in enumerate(bits)}


def read_netlist(path, functions):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if cell not in functions:
            sys.exit(f"cone_diff: {path}: cell {cell} is in no Liberty file")
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections.update(split_bits(pin, net))
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if is_output(functions, cell, pin) and net:
                drivers[net] = (name, pin)
    if not instances:
        sys.exit(f"cone_diff: no instances in {path}")
    return instances, drivers


class Netlist:
    def __init__(self, path, functions, stateful, seed):
        self.instances, self.drivers = read_netlist(path, functions)
        self.functions = functions
        self.stateful = stateful
        self.seed = seed
        self.words = {}
        self.compiled = {}

    def leaf_word(self, label):
        return random.Random(f"{self.seed}:{label}").getrandbits(WIDTH)

    def label(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return f"port {net}"
        return f"{driver[0]}/{driver[1]}"

    def is_leaf(self, net):
        driver = self.drivers.get(net)
        return driver is None or self.instances[driver[0]][0] in self.stateful

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((p, n) for p, n in connections.items() if not is_output(self.functions, cell, p))

    def word(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            if self.is_leaf(top):
                self.words[top] = self.leaf_word(self.label(top))
                stack.pop()
                continue
            name, pin = self.drivers[top]
            cell = self.instances[name][0]
            waiting = [n for _, n in self.inputs(name) if n not in self.words and not n.startswith("1'b")]
            if waiting:
                stack.extend(waiting)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                text = self.functions[cell][pin]
                if text is None:
                    sys.exit(f"cone_diff: {cell}/{pin} has no function")
                self.compiled[key] = compile_function(text, cell, pin)
            values = {p: self.word(n) if n.startswith("1'b") else self.words[n] for p, n in self.inputs(name)}
            self.words[top] = self.compiled[key](values)
            stack.pop()
        return self.words[net]

    def register_inputs(self):
        found = {}
        for name, (cell, connections) in self.instances.items():
            if cell not in self.stateful:
                continue
            for pin, net in connections.items():
                if not is_output(self.functions, cell, pin) and net:
                    found[(name, pin)] = net
        return found


def main():
    split = sys.argv.index("--")
    functions, stateful = read_liberty(sys.argv[1:split])
    release_path, changed_path = sys.argv[split + 1:split + 3]
    release = Netlist(release_path, functions, stateful, 1)
    changed = Netlist(changed_path, functions, stateful, 1)

    release_inputs = release.register_inputs()
    changed_inputs = changed.register_inputs()
    release_nets = {}
    for net in sorted(release.drivers):
        release_nets.setdefault(release.word(net), net)
    for word in (0, MASK):
        release_nets.setdefault(word, "constant")

    release_names = {name for name, _ in release_inputs}
    changed_names = {name for name, _ in changed_inputs}
    print(f"registers compared: {len(release_names & changed_names)}")
    for name in sorted(release_names - changed_names):
        print(f"register only in the release: {name}")
    for name in sorted(changed_names - release_names):
        print(f"register only in the change: {name}")

    differing = 0
    for (name, pin), net in sorted(changed_inputs.items()):
        if (name, pin) not in release_inputs:
            continue
        if release.word(release_inputs[(name, pin)]) == changed.word(net):
            continue
        differing += 1
        print(f"\nchanged next state: {name}/{pin} (release net {release_inputs[(name, pin)]})")
        shown = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in shown or current.startswith("1'b"):
                continue
            shown.add(current)
            known = release_nets.get(changed.word(current))
            if known is not None and current != net:
                print(f"  {current:<24} = release net {known}")
                continue
            if changed.is_leaf(current):
                label = changed.label(current)
                print(f"  {current:<24} = {label}" + ("" if label.startswith("port") else ", in no release net"))
                continue
            gate, gate_pin = changed.drivers[current]
            cell = changed.instances[gate][0]
            inputs = changed.inputs(gate)
            print(f"  {current:<24} = {cell} {gate}/{gate_pin} ("
                  + ", ".join(f"{p}={n}" for p, n in inputs) + ")")
            stack.extend(n for _, n in inputs)
    print(f"\nregister inputs with a changed next state: {differing}")


if __name__ == "__main__":
    main()
