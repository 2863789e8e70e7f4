#!/usr/bin/env python3
"""Name the pins at risk of DRT-1231 in an ECO round's detailed route.

Reads what flow/cluster/pin_check.tcl wrote (grid.txt, pins.tsv, wires.def) and lists each pin where a wire
of the pin's own net ends with a zero extension exactly on a line of the router's cell grid, inside the
pin's bounding box, while the pin's preferred access point lies off that line. A worker of the detailed
router whose route box begins or ends on that line takes the pin in with the wire's end
(FlexDRWorker::initNets_searchRepair_pin2epMap) and then finds no access point of the pin inside its box
(initNet_term_helper, DRT-1231) when the pin's access points all lie on the other side.

The check reads only the preferred access point of each pin, since the database holds no other, so it names
a superset of the pins at risk; and it takes every grid line, not only the lines on which workers begin.
Exit status: 0 when no pin is named, 1 when any is, 2 when an input is missing or a line cannot be read.
With --pins-out FILE the named pins are written to FILE, one a line (the form of the route attempts' pin
files, flow/cluster/eco_route.tcl), and the exit status is 0 whether or not any pin is named.
"""
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print(f"pin_check: {message}")
    sys.exit(2)


def read_grid(path):
    lines = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("x", "y") or len(fields) < 3:
            fail(f"{path}: unreadable line {line!r}")
        lines[fields[0]] = {int(value) for value in fields[1:]}
    if set(lines) != {"x", "y"}:
        fail(f"{path}: needs one x line and one y line")
    return lines


def read_pins(path):
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: {len(fields)} fields, not 8")
        inst, term, net = fields[0:3]
        box = tuple(int(value) for value in fields[3:7])
        aps = []
        for text in fields[7].split():
            x, y = text.split(",")
            aps.append((int(x), int(y)))
        pins.setdefault(net, []).append((f"{inst}/{term}", box, aps))
    if not pins:
        fail(f"{path}: no pins")
    return pins


def wire_ends(path):
    """Zero-extension ends of each net's path segments: net -> [(layer, x, y)]."""
    ends = {}
    in_nets = False
    net = None
    text = []

    def flush():
        if net is None:
            return
        body = " ".join(text)
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD| NEW ", body)[1:]:
            fields = statement.split()
            if not fields:
                continue
            layer = fields[0]
            if "RECT" in statement or "VIRTUAL" in statement:
                continue
            x = y = None
            for match in POINT.finditer(statement):
                px, py, ext = match.groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if x is None or y is None:
                    fail(f"net {net}: a point with * and no point before it")
                if ext is not None and int(ext) == 0:
                    ends.setdefault(net, []).append((layer, x, y))

    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped.startswith("END NETS"):
            flush()
            in_nets = False
            net = None
            continue
        if not in_nets:
            continue
        if stripped.startswith("- "):
            flush()
            net = stripped.split()[1]
            text = [stripped]
        else:
            text.append(stripped)
    if not ends:
        fail(f"{path}: no wire end with a zero extension was read")
    return ends


def main():
    args = sys.argv[1:]
    pins_out = None
    if len(args) == 3 and args[0] == "--pins-out":
        pins_out = Path(args[1])
        args = args[2:]
    if len(args) != 1:
        fail("usage: pin_check.py [--pins-out FILE] <folder written by pin_check.tcl>")
    folder = Path(args[0])
    for name in ("grid.txt", "pins.tsv", "wires.def"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    grid = read_grid(folder / "grid.txt")
    pins = read_pins(folder / "pins.tsv")
    ends = wire_ends(folder / "wires.def")

    named = []
    for net, net_ends in ends.items():
        for name, (x0, y0, x1, y1), aps in pins.get(net, []):
            for layer, x, y in net_ends:
                if not (x0 <= x <= x1 and y0 <= y <= y1):
                    continue
                if x in grid["x"] and (not aps or any(ap[0] != x for ap in aps)):
                    named.append((name, net, layer, "x", x, y, aps))
                if y in grid["y"] and (not aps or any(ap[1] != y for ap in aps)):
                    named.append((name, net, layer, "y", x, y, aps))
    seen = set()
    for name, net, layer, axis, x, y, aps in sorted(named):
        if name in seen:
            continue
        seen.add(name)
        line = x if axis == "x" else y
        print(f"pin_check: {name} ({net}): wire end on {layer} at ({x}, {y}) on grid line {axis} = {line}, "
              f"preferred access point {' '.join(f'({a}, {b})' for a, b in aps)}")
    wired = sum(len(value) for value in pins.values())
    print(f"pin_check: {len(seen)} of {wired} pins on nets with a wire are at risk")
    if pins_out is not None:
        pins_out.write_text("".join(f"{name}\n" for name in sorted(seen)))
        sys.exit(0)
    sys.exit(1 if seen else 0)


if __name__ == "__main__":
    main()
