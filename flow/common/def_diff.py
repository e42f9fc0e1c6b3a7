# ============================================================================
# def_diff.py : cells, pins and wires changed between two DEFs
# ============================================================================
# Usage: def_diff.py START.def FINAL.def REPORT
# Fails if a cell, fill cell, pin or supply wire differs. Lists each signal
# net whose connections or wires differ, and the layers and vias on which
# they do.

import collections
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    sections = {name: {} for name in SECTIONS}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if words[0] == "-":
                current = words[1]
                sections[section][current] = [line.strip()]
            elif current is not None:
                sections[section][current].append(line.strip())
    return sections


def net_parts(lines):
    """Connections, and the routing statements of each layer or via."""
    text = " ".join(lines)
    head, _, routing = text.partition("+ ROUTED")
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    wires = collections.defaultdict(list)
    if routing:
        for statement in re.split(r"\bNEW\b", routing):
            words = statement.replace(";", " ").split()
            if not words:
                continue
            words = [word for word in words if word != "+"]
            key = words[0]
            if words and re.match(r"^[A-Za-z]\w*$", words[-1]) and words[-1] != key and not words[-1].startswith("RECT"):
                key = words[-1]
            wires[key].append(" ".join(words))
    return connections, {key: sorted(value) for key, value in wires.items()}


def digest(lines):
    return hashlib.sha1("\n".join(lines).encode()).hexdigest()


def main():
    start_path, final_path, report_path = sys.argv[1:4]
    start = read_def(start_path)
    final = read_def(final_path)
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = start[section]
        after = final[section]
        if not before:
            faults.append(f"{section}: none in {start_path}")
        for name in sorted(set(before) | set(after)):
            if name not in after:
                faults.append(f"{section}: {name} removed")
            elif name not in before:
                faults.append(f"{section}: {name} added")
            elif digest(before[name]) != digest(after[name]):
                faults.append(f"{section}: {name} changed")

    nets_changed = []
    layers = collections.Counter()
    before_nets = start["NETS"]
    after_nets = final["NETS"]
    if not before_nets:
        faults.append(f"NETS: none in {start_path}")
    for name in sorted(set(before_nets) | set(after_nets)):
        if name in before_nets and name in after_nets and digest(before_nets[name]) == digest(after_nets[name]):
            continue
        old_connections, old_wires = net_parts(before_nets.get(name, []))
        new_connections, new_wires = net_parts(after_nets.get(name, []))
        keys = sorted(key for key in set(old_wires) | set(new_wires)
                      if old_wires.get(key) != new_wires.get(key))
        if old_connections == new_connections and not keys:
            continue
        state = "added" if name not in before_nets else "removed" if name not in after_nets else "changed"
        rewired = "connections changed" if old_connections != new_connections else "connections kept"
        nets_changed.append(f"{name}  {state}, {rewired}, wires on {' '.join(keys) or 'none'}")
        layers.update(keys)

    with open(report_path, "w") as report:
        report.write(f"start  {start_path}\nfinal  {final_path}\n")
        report.write(f"cells compared       {len(start['COMPONENTS'])}\n")
        report.write(f"nets compared        {len(before_nets)}\n")
        report.write(f"nets changed         {len(nets_changed)}\n")
        report.write("layers changed       " + (" ".join(
            f"{key}({count})" for key, count in sorted(layers.items())) or "none") + "\n")
        for line in nets_changed:
            report.write(f"net  {line}\n")
        for line in faults:
            report.write(f"FAULT  {line}\n")
    print(f"def_diff: {len(nets_changed)} nets changed, layers "
          f"{' '.join(sorted(layers)) or 'none'}, {len(faults)} faults")
    if faults:
        for line in faults[:20]:
            print("FAULT", line)
        sys.exit(1)


if __name__ == "__main__":
    main()
