#!/usr/bin/env python3
# ============================================================================
# scan_bench.py : scan shift testbench from the chain lists
# ============================================================================
"""Writes a testbench that shifts a random pattern through every chain.

    scan_bench.py BENCH NETLIST TOP CHAINS [BLOCK_CHAINS INSTANCE ...]

CHAINS lists the level's own chains (chain, position, flop). Each following
pair adds the chains of a hardened block placed as INSTANCE, numbered after
those already listed, in the order of the scan ports.
"""

import re
import sys

SHIFT_CLOCKS = ("clk", "cfg_clk")
MARGIN = 64
SNAPSHOTS = 16


def read_chains(path, instance=""):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"scan_bench: {path}:{number}: cannot read '{line.strip()}'")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"scan_bench: {path}:{number}: position {position} out of order")
            members.append(f"{instance}.\\{flop} " if instance else f"\\{flop} ")
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_bench: {path}: chains are not numbered from 0")
    return [chains[chain] for chain in sorted(chains)]


def read_ports(path, top):
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|assign|endmodule)\b", line):
                break
            elif inside:
                port = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if port:
                    direction, high, low, name = port.groups()
                    ports[name] = (direction, int(high) + 1 if high else 0)
    if not ports:
        sys.exit(f"scan_bench: no ports of module {top} in {path}")
    return ports


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit(__doc__)
    bench, netlist, top, own = sys.argv[1:5]
    chains = [(chain, "") for chain in read_chains(own)]
    for path, instance in zip(sys.argv[5::2], sys.argv[6::2]):
        chains += [(chain, instance) for chain in read_chains(path, instance)]

    ports = read_ports(netlist, top)
    width = ports.get("scan_in", (None, 0))[1]
    if width != len(chains) or ports.get("scan_out", (None, 0))[1] != width:
        sys.exit(f"scan_bench: {top} has {width} scan inputs, the lists give {len(chains)} chains")
    if "scan_en" not in ports:
        sys.exit(f"scan_bench: {top} has no scan_en")

    lengths = [len(members) for members, _ in chains]
    cycles = max(lengths) + MARGIN
    connections = []
    for name, (direction, size) in ports.items():
        if name in SHIFT_CLOCKS:
            value = "shift_clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{max(size, 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        "",
        "  logic              shift_clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  bit                pattern [CHAINS][CYCLES];",
        "  int                output_misses [CHAINS];",
        "  int                flop_misses [CHAINS];",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // 100 MHz shift clock on every clock port",
        "  always #5 shift_clock = ~shift_clock;",
        "",
        "  // QN of the flop at this position, after the shift edge of this cycle.",
        "  // Each scan flop inverts, so even positions hold the complement of the",
        "  // pattern. Two neighbours that trade places match a single snapshot",
        "  // half the time, hence several snapshots.",
        "  task automatic check_flop(input logic value, input int chain, input int position, input int cycle);",
        "    if (value !== (pattern[chain][cycle - position] ^ !position[0]))",
        "      flop_misses[chain]++;",
        "  endtask",
        "",
        "  task automatic check_flops(input int cycle);",
    ]
    for index, (members, _) in enumerate(chains):
        for position, flop in enumerate(members):
            lines.append(f"    check_flop(dut.{flop}.QN, {index}, {position}, cycle);")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    int failed;",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++)",
        "        pattern[chain][cycle] = 1'($urandom);",
        "",
        "    // shift, watching every scan output",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge shift_clock);",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        if (cycle >= LENGTH[chain] - 1)",
        "          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0]))",
        "            output_misses[chain]++;",
        "",
        "      // chain order against the lists",
        f"      if (cycle >= CYCLES - {SNAPSHOTS})",
        "        check_flops(cycle);",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %2d  length %4d  output misses %4d  flop misses %4d\",",
        "               chain, LENGTH[chain], output_misses[chain], flop_misses[chain]);",
        "      if (output_misses[chain] || flop_misses[chain])",
        "        failed++;",
        "    end",
        "    if (failed) begin",
        f"      $display(\"SCAN SHIFT FAIL: %0d of %0d chains of {top} miss\", failed, CHAINS);",
        "      $error(\"scan shift\");",
        "    end else begin",
        f"      $display(\"SCAN SHIFT PASS: %0d chains of {top}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, %0d cycles\", CHAINS, CYCLES);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(bench, "w") as stream:
        stream.write("// written by checks/scan_bench.py from the scan chain lists\n")
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
