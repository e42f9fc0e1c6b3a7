#!/usr/bin/env python3
"""Sort the rows of endpoints.tcl into classes of paths.

Usage: endpoint_classes.py LEVEL TABLE

LEVEL is tile or top. Prints one row per class with the count of endpoints,
the worst slack and the range of cell stages, worst class first. A row that
fits no class is counted under 'other' and printed in full, so that a new
kind of path is seen.
"""
import re
import sys

TILE = [
    ("input ports", lambda r: "/" not in r["start"]),
    ("output ports", lambda r: "/" not in r["end"]),
    ("compressor rows, column stage 1 to 2", lambda r: "u_column.stage2_" in r["end"]),
    ("scaled product, column stage 3 to 4", lambda r: "u_column.out_" in r["end"]),
    ("other column stages", lambda r: "u_column." in r["end"]),
    ("accumulator stages", lambda r: "u_accum." in r["end"]),
    ("result shadow", lambda r: "u_shadow." in r["end"]),
]

MACRO_PIN = re.compile(r"/(rd_out|wd_in|addr_in|we_in|ce_in|w_mask_in)")
PORT_STREAM = re.compile(r"^(s_act_|s_grad_|m_res_)")

TOP = [
    ("cfg_clk paths", lambda r: r["group"] == "cfg_clk"),
    ("core reset from its port", lambda r: r["start"] == "rst_n"),
    ("stream and result port paths",
     lambda r: PORT_STREAM.match(r["start"]) or PORT_STREAM.match(r["end"])),
    ("other port paths", lambda r: "/" not in r["start"] or "/" not in r["end"]),
    ("buffer macros' read and write paths",
     lambda r: MACRO_PIN.search(r["start"]) or MACRO_PIN.search(r["end"])),
    ("feeder butterfly stages",
     lambda r: re.search(r"u_(act|grad)_pipe\.(half|transform)_value", r["end"])),
    ("other feeder pipeline stages", lambda r: re.search(r"u_(act|grad)_pipe\.", r["end"])),
    ("activation repeaters and tile pins",
     lambda r: "_repeater" in r["end"] or "_repeater" in r["start"] or r["end"].startswith("u_tile_")),
    ("issue sequencer and buffer control",
     lambda r: re.search(r"^u_(issue_seq|act_buffer|grad_buffer)\.", r["end"])),
    ("result collector", lambda r: r["end"].startswith("u_result_collect.")),
    ("configuration block on clk", lambda r: r["end"].startswith("u_config.")),
]


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("tile", "top"):
        sys.exit(__doc__)
    rules = TILE if sys.argv[1] == "tile" else TOP
    rows = []
    with open(sys.argv[2]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["slack_ps", "group", "start", "end", "stages"]:
            sys.exit(f"ENDPOINT CLASSES FAIL: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"ENDPOINT CLASSES FAIL: line {number} has {len(fields)} fields")
            row = dict(zip(header, fields))
            row["slack_ps"] = float(row["slack_ps"])
            row["stages"] = int(row["stages"])
            rows.append(row)
    classes = {}
    other = []
    for row in rows:
        for name, rule in rules:
            if rule(row):
                classes.setdefault(name, []).append(row)
                break
        else:
            classes.setdefault("other", []).append(row)
            other.append(row)
    print(f"{'class':40s} {'endpoints':>9s} {'worst (ps)':>10s} {'stages':>8s}  worst end")
    for name, members in sorted(classes.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack_ps"])
        stages = sorted(r["stages"] for r in members)
        span = f"{stages[0]}-{stages[-1]}" if stages[0] != stages[-1] else f"{stages[0]}"
        print(f"{name:40s} {len(members):9d} {worst['slack_ps']:10.1f} {span:>8s}  {worst['end']}")
    print(f"{'all':40s} {len(rows):9d}")
    for row in other:
        print(f"other: {row['slack_ps']:.1f} {row['group']} {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
