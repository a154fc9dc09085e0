#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views of one level against its netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

CHECK = "hand-off views"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
LIBERTY_GROUP = re.compile(r'^\s*(cell|bus|pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
LIBERTY_RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?')
SPEF_DIRECTION = {"I": "input", "O": "output", "B": "inout"}


class ViewError(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    with open(path, errors="replace") as handle:
        yield from handle


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def netlist_ports(path, level):
    ports = {}
    inside = False
    for line in lines_of(path):
        if re.match(rf"^\s*module\s+{re.escape(level)}\b", line):
            inside = True
        elif inside and re.match(r"^\s*endmodule\b", line):
            break
        elif inside:
            match = DECLARATION.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    for bit in bits(name.strip(), high, low):
                        ports[bit] = direction
    if not inside:
        raise ViewError(f"no module {level} in {path}")
    if not ports:
        raise ViewError(f"no ports of {level} in {path}")
    return ports


def lef_view(path, level):
    macros = []
    pins = {}
    power = set()
    shapes = {}
    size = None
    pin = layer = None
    for line in lines_of(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, layer = words[1], None
            pins[pin] = None
            shapes[pin] = []
        elif pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            power.add(pin)
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and layer:
            shapes[pin].append((layer, *map(float, words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if macros != [level]:
        raise ViewError(f"macros {macros or 'none'} in {path}, not {level} alone")
    if size is None:
        raise ViewError(f"no SIZE in {path}")
    signal = {name: direction for name, direction in pins.items() if name not in power}
    return signal, power, shapes, size


def liberty_view(path, level):
    cells = []
    pins = {}
    arcs = {}
    power = set()
    current = None
    for line in lines_of(path):
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cells.append(name)
            elif kind == "pg_pin":
                power.add(name)
            current = name if kind == "pin" else None
            if kind == "pin":
                pins[name] = None
            continue
        direction = LIBERTY_DIRECTION.match(line)
        if direction and current is not None and pins[current] is None:
            pins[current] = direction.group(1)
        related = LIBERTY_RELATED.match(line)
        if related and current is not None:
            arcs.setdefault(current, set()).add(related.group(1).strip())
    if cells != [level]:
        raise ViewError(f"cells {cells or 'none'} in {path}, not {level} alone")
    return pins, power, arcs


def spef_view(path):
    design = None
    ports = {}
    section = None
    for line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*DESIGN":
            design = words[1].strip('"')
        elif words[0].startswith("*D_NET"):
            break
        elif words[0] in ("*PORTS", "*NAME_MAP", "*POWER_NETS", "*GROUND_NETS"):
            section = words[0]
        elif section == "*PORTS" and len(words) >= 2:
            ports[words[0]] = SPEF_DIRECTION.get(words[1], words[1])
    if not ports:
        raise ViewError(f"no *PORTS in {path}")
    return design, ports


def gds_view(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    labels = {}
    if len(tops) == 1:
        top = layout.top_cells()[0]
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append(
                    (text.x * layout.dbu, text.y * layout.dbu))
    return tops, labels


def pin_table(path):
    rows = {}
    lines = list(lines_of(path))
    if not lines or lines[0].split() != ["port", "direction", "edge", "layer", "x_um", "y_um"]:
        raise ViewError(f"no table header in {path}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise ViewError(f"line {number} of {path} has {len(fields)} fields")
        port, direction, edge, layer, x, y = fields
        if port in rows:
            raise ViewError(f"port {port} twice in {path}")
        rows[port] = (direction, edge, layer, float(x), float(y))
    return rows


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def compare(reference, view):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(name for name in set(reference) & set(view) if reference[name] != view[name])
    faults = []
    for label, names in (("missing", missing), ("extra", extra), ("direction differs", turned)):
        if names:
            faults.append(f"{len(names)} {label}: {' '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
    return faults


def inside(point, rect, slack=0.001):
    x, y = point
    return rect[1] - slack <= x <= rect[3] + slack and rect[2] - slack <= y <= rect[4] + slack


def edge_of(rect, size, slack=0.001):
    if rect[2] <= slack:
        return "south"
    if rect[4] >= size[1] - slack:
        return "north"
    if rect[1] <= slack:
        return "west"
    if rect[3] >= size[0] - slack:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--arc", nargs="*", default=[], metavar="FROM=PATTERN",
                        help="an arc that the Liberty must have from FROM to each output matching PATTERN")
    args = parser.parse_args()

    rows = []

    def row(view, corner, figure, limit, faults):
        result = "FAIL" if faults else "PASS"
        text = "; ".join(faults) if faults else figure
        rows.append([f"{args.key}/{view}" + (f"/{corner}" if corner != "-" else ""),
                     CHECK, args.level, corner, "-", text, limit, result])

    def run(view, corner, limit, body):
        try:
            figure, faults = body()
        except ViewError as error:
            figure, faults = "", [str(error)]
        except Exception as error:
            figure, faults = "", [f"unread: {type(error).__name__}: {error}"]
        row(view, corner, figure, limit, faults)

    # Netlist ports are the reference of every other view
    reference = {}
    lef = {}

    def netlist():
        reference.update(netlist_ports(args.netlist, args.level))
        return f"{len(reference)} ports of module {args.level}", []

    run("netlist", "-", "module and ports", netlist)
    if not reference:
        return write(args.rows, rows)

    def lef_check():
        signal, power, shapes, size = lef_view(args.lef, args.level)
        lef.update(signal=signal, power=power, shapes=shapes, size=size)
        faults = compare(reference, signal)
        if not power:
            faults.append("no supply pins")
        return f"{len(signal)} signal and {len(power)} supply pins", faults

    run("lef", "-", "= netlist ports", lef_check)

    for entry in args.liberty:
        corner, path = entry.split("=", 1)

        def liberty_check(path=path):
            pins, power, arcs = liberty_view(path, args.level)
            faults = compare(reference, pins)
            if lef and power != lef["power"]:
                faults.append(f"supply pins {sorted(power)} against the LEF's {sorted(lef['power'])}")
            figure = f"{len(pins)} pins, supplies {' '.join(sorted(power))}"
            wanted = 0
            for arc in args.arc:
                start, pattern = arc.split("=", 1)
                ends = sorted(name for name in pins if fnmatch.fnmatchcase(name, pattern))
                if not ends:
                    faults.append(f"no pin {pattern}")
                missing = [name for name in ends if start not in arcs.get(name, set())]
                if missing:
                    faults.append(f"no arc from {start} to {len(missing)} of {len(ends)} pins {pattern}, {missing[0]} first")
                wanted += len(ends)
            if args.arc:
                figure += f", arcs from {' '.join(sorted({arc.split('=')[0] for arc in args.arc}))} to {wanted} outputs"
            return figure, faults

        run("liberty", corner, "= netlist ports", liberty_check)

    for entry in args.spef:
        corner, path = entry.split("=", 1)

        def spef_check(path=path):
            design, ports = spef_view(path)
            faults = compare(reference, ports)
            if design != args.level:
                faults.append(f"design {design}")
            return f"{len(ports)} ports of design {design}", faults

        run("spef", corner, "= netlist ports", spef_check)

    def gds_check():
        if not lef:
            raise ViewError("no LEF to hold the labels to")
        tops, labels = gds_view(args.gds)
        faults = []
        if tops != [args.level]:
            faults.append(f"top cells {' '.join(tops) or 'none'}")
        faults += compare({name: True for name in list(reference) + sorted(lef["power"])},
                          {name: True for name in labels})
        astray = sorted(name for name in reference if name in labels and not any(
            inside(point, shape) for point in labels[name] for shape in lef["shapes"].get(name, [])))
        if astray:
            faults.append(f"{len(astray)} labels off their LEF pin: {' '.join(astray[:4])}")
        return f"top cell {' '.join(tops)}, {len(labels)} pin labels on their LEF pins", faults

    run("gds", "-", "one top cell, labels on LEF pins", gds_check)

    def table_check():
        if not lef:
            raise ViewError("no LEF to hold the table to")
        table = pin_table(args.pins)
        faults = compare(reference, {port: fields[0] for port, fields in table.items()})
        placed = []
        for port, (direction, edge, layer, x, y) in table.items():
            shapes = [shape for shape in lef["shapes"].get(port, []) if shape[0] == layer]
            if not any(inside((x, y), shape) and edge_of(shape, lef["size"]) == edge for shape in shapes):
                placed.append(port)
        if placed:
            faults.append(f"{len(placed)} rows off their LEF pin, layer or edge: {' '.join(sorted(placed)[:4])}")
        return f"{len(table)} rows on their LEF pins", faults

    run("pins", "-", "= netlist ports, on LEF pins", table_check)

    return write(args.rows, rows)


def write(path, rows):
    with open(path, "w") as handle:
        for fields in rows:
            handle.write("\t".join(fields) + "\n")
    return 1 if any(fields[7] == "FAIL" for fields in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
