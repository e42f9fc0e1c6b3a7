# ============================================================================
# view_copy.py : hand-off copy of a LEF or Liberty view
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def subtract(rect, box):
    x0, y0, x1, y1 = rect
    kx0, ky0, kx1, ky1 = box
    if x1 <= kx0 or x0 >= kx1 or y1 <= ky0 or y0 >= ky1:
        return [rect]
    pieces = []
    if x0 < kx0:
        pieces.append((x0, y0, kx0, y1))
    if x1 > kx1:
        pieces.append((kx1, y0, x1, y1))
    mx0, mx1 = max(x0, kx0), min(x1, kx1)
    if y0 < ky0:
        pieces.append((mx0, y0, mx1, ky0))
    if y1 > ky1:
        pieces.append((mx0, ky1, mx1, y1))
    return pieces


def overlaps(rect, box):
    x0, y0, x1, y1 = rect
    kx0, ky0, kx1, ky1 = box
    return x1 > kx0 and x0 < kx1 and y1 > ky0 and y0 < ky1


def clear_keepout(lines, size):
    """Cut the keep-out at the south-east corner out of every obstruction."""
    width = None
    for line in lines:
        found = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if found:
            width = float(found.group(1))
            break
    if width is None:
        sys.exit("view_copy: no SIZE in the LEF")
    box = (width - size, 0.0, width, size)

    out = []
    layer_line = None
    section = None
    pin = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section, pin = "pin", words[1]
        elif words[:1] == ["END"] and (section == "obs" or (section == "pin" and words[1:2] == [pin])):
            section = None
        found = RECT.match(line)
        if section == "obs":
            if words[:1] not in (["OBS"], ["LAYER"], ["RECT"]):
                sys.exit(f"view_copy: obstruction line not understood: {line.strip()}")
            # A layer is written only once a shape of it is left.
            if words[:1] == ["LAYER"]:
                layer_line = line
                continue
            if found:
                rect = tuple(float(found.group(i)) for i in range(2, 6))
                pieces = subtract(rect, box)
                if pieces != [rect]:
                    cut += 1
                if pieces and layer_line:
                    out.append(layer_line)
                    layer_line = None
                for piece in pieces:
                    out.append(f"{found.group(1)}RECT  {' '.join(number(v) for v in piece)} ;\n")
                continue
        elif section == "pin" and found:
            rect = tuple(float(found.group(i)) for i in range(2, 6))
            if overlaps(rect, box):
                sys.exit(f"view_copy: pin {pin} reaches into the keep-out {box}")
        out.append(line)
    print(f"view_copy: keep-out {' '.join(number(v) for v in box)} cut out of {cut} obstructions")
    return out


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--header", required=True)
    parser.add_argument("--keepout", type=float)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.readlines()

    # The writer's own comment lines at the top give way to the header.
    liberty = args.target.endswith(".lib")
    comment = re.compile(r"^\s*/\*.*\*/\s*$" if liberty else r"^\s*#")
    while lines and comment.match(lines[0]):
        lines.pop(0)
    if not lines:
        sys.exit(f"view_copy: {args.source} holds nothing but comments")
    header = f"/* {args.header} */\n" if liberty else f"# {args.header}\n"

    if args.keepout is not None:
        if liberty:
            sys.exit("view_copy: a keep-out applies to a LEF only")
        lines = clear_keepout(lines, args.keepout)

    with open(args.target, "w") as file:
        file.write(header)
        file.writelines(lines)


if __name__ == "__main__":
    main()
