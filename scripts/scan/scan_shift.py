#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains of a netlist, traced and shifted
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}.,;:=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text, path):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            if kind == "escaped":
                value = value[1:]
            found.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(Path(path).read_text(), path)
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, value=None, kind=None):
        item = self.peek()
        if (value is not None and item[1] != value) or (kind is not None and item[0] != kind) \
                or item[0] == "end":
            want = value or kind
            raise NetlistError(f"{self.path}:{item[2]}: expected {want}, found '{item[1]}'")
        self.index += 1
        return item

    def identifier(self):
        item = self.peek()
        if item[0] not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{item[2]}: expected a name, found '{item[1]}'")
        self.index += 1
        return item[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module_body(Module(self.identifier()))
            found[module.name] = module
        return found

    def module_body(self, module):
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word, line = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.path}:{line}: file ends inside module {module.name}")
            if word == "endmodule":
                self.take("endmodule")
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, line))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected '{word}'")

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        word = self.take()[1]
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if word in DIRECTIONS:
                module.direction[name] = word
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.peek()[2]}: parameters on an instance")
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # An expression is kept as a parse tree until the declarations are known
    def expression(self):
        kind, word, line = self.peek()
        if word == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "constant":
            self.take()
            return ("constant", word)
        if kind == "number":
            self.take()
            return ("constant", "32'd" + word)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number")[1])
            else:
                lsb = msb
            self.take("]")
            return ("select", name, msb, lsb)
        return ("ref", name)


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits.lower()
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else f"{int(d, 16):04b}"
                       for d in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("constant", bit) for bit in bits]


# Bits of an expression, most significant first. A bit is a net name with
# an index or None, or a constant.
def bits_of(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "constant":
        return constant_bits(expression[1])
    name = expression[1]
    if kind == "select":
        return [(name, index) for index in span(expression[2], expression[3])]
    if name in module.ranges:
        return [(name, index) for index in span(*module.ranges[name])]
    return [(name, None)]


# ============================================================================
# Port directions of the cells and macros
# ============================================================================

MODULE_TEXT = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


def model_ports(paths):
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        if "`define CLOCK_GATE" in text:
            text = re.sub(r"`define CLOCK_GATE.*?endmodule\s*$", "", text, flags=re.S | re.M)
            for name in re.findall(r"`CLOCK_GATE\((\w+)\)", text):
                ports[name] = {"CLK": ("input", None), "ENA": ("input", None),
                               "SE": ("input", None), "GCLK": ("output", None)}
            continue
        for name, body in MODULE_TEXT.findall(text):
            cell = {}
            for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
                for port in re.split(r"\s*,\s*", names.strip()):
                    cell[port] = (direction, (int(msb), int(lsb)) if msb else None)
            ports[name] = cell
    return ports


def block_ports(module):
    return {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}


# ============================================================================
# Connectivity
# ============================================================================

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Design:
    def __init__(self, module, ports):
        self.module = module
        self.drivers = {}
        self.pin_bits = {}
        self.unmodelled = set()
        self.physical = set()

        for left, right, line in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths at line {line}")
            for target, source in zip(left_bits, right_bits):
                self.drive(target, ("assign", source))

        for instance in module.instances:
            if instance.cell not in ports:
                if any(expression is not None for expression in instance.pins.values()):
                    self.unmodelled.add(instance.cell)
                else:
                    self.physical.add(instance.cell)
                continue
            cell = ports[instance.cell]
            for pin, expression in instance.pins.items():
                if pin not in cell:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if expression is None:
                    continue
                direction, bits = cell[pin]
                connected = bits_of(module, expression)
                indices = span(*bits) if bits else [None]
                if len(connected) != len(indices):
                    raise NetlistError(f"{instance.name}.{pin}: {len(connected)} bits on "
                                       f"a {len(indices)}-bit pin")
                for index, net in zip(indices, connected):
                    self.pin_bits[(instance.name, pin, index)] = net
                    if direction == "output":
                        self.drive(net, ("pin", instance, pin, index))

    def drive(self, net, source):
        if net[0] == "constant":
            return
        if net in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net_name(net)} has two drivers")
        self.drivers[net] = source

    def is_input(self, net):
        return net[0] != "constant" and self.module.direction.get(net[0]) == "input"


def net_name(net):
    if net[0] == "constant":
        return f"1'b{net[1]}"
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def is_scan_flop(cell, ports):
    return "SI" in ports.get(cell, {}) and "SE" in ports.get(cell, {})


# ============================================================================
# Chain trace
# ============================================================================

# Walk from a scan output back to its scan input. A chain may pass through
# buffers, inverters, scan flops (SI to Q or QN) and the chains of a block.
def trace_chain(design, ports, blocks, scan_in, scan_out, chain):
    net = (scan_out, chain)
    flops = []
    segments = []
    inverted = 0
    length = 0
    seen = set()
    while True:
        if net in seen:
            return {"error": f"loop at {net_name(net)}"}
        seen.add(net)
        if net[0] == "constant":
            return {"error": f"tied to {net_name(net)}"}
        if net == (scan_in, chain):
            break
        if design.is_input(net):
            return {"error": f"reaches input {net_name(net)}"}
        source = design.drivers.get(net)
        if source is None:
            return {"error": f"net {net_name(net)} has no driver"}
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin, index = source
        cell = instance.cell
        base = cell.split("_ASAP7")[0]
        if is_scan_flop(cell, ports) and pin in ("Q", "QN"):
            flops.append(instance.name)
            length += 1
            inverted ^= pin == "QN"
            net = design.pin_bits.get((instance.name, "SI", None))
        elif cell in blocks and pin == scan_out:
            inner = blocks[cell]["chains"].get(str(index))
            if inner is None or "error" in inner:
                return {"error": f"block chain {cell}.{scan_out}[{index}] is broken"}
            segments.append(f"{instance.name}[{index}]")
            length += inner["length"]
            inverted ^= inner["inverted"]
            net = design.pin_bits.get((instance.name, scan_in, index))
        elif BUFFER.match(base) or INVERTER.match(base):
            inverted ^= bool(INVERTER.match(base))
            net = design.pin_bits.get((instance.name, "A", None))
        else:
            return {"error": f"passes through {cell} {instance.name}.{pin}"}
        if net is None:
            return {"error": f"{instance.name} has an open input"}
    segments.reverse()
    return {"length": length, "inverted": int(inverted), "flops": len(flops),
            "flop_names": flops[::-1], "blocks": segments}


# Scan enable must reach every scan flop and clock gate without inversion
def scan_enable_faults(design, ports, scan_enable):
    faults = 0
    for instance in design.module.instances:
        if "SE" not in ports.get(instance.cell, {}):
            continue
        net = design.pin_bits.get((instance.name, "SE", None))
        inverted = False
        for _ in range(64):
            if net is None or net[0] == "constant" or design.is_input(net):
                break
            source = design.drivers.get(net)
            if source is None:
                break
            if source[0] == "assign":
                net = source[1]
                continue
            driver = source[1]
            base = driver.cell.split("_ASAP7")[0]
            if not (BUFFER.match(base) or INVERTER.match(base)):
                break
            inverted ^= bool(INVERTER.match(base))
            net = design.pin_bits.get((driver.name, "A", None))
        if net != (scan_enable, None) or inverted:
            faults += 1
    return faults


def trace(netlist, models, blocks, names):
    modules = Parser(netlist).modules()
    top = [module for module in modules.values() if module.name not in blocks]
    if len(top) != 1:
        raise NetlistError(f"{netlist}: expected one module, found {len(modules)}")
    module = top[0]
    ports = model_ports(models)
    for block in blocks.values():
        ports[block["module"]] = block["ports"]
    design = Design(module, ports)
    if design.unmodelled:
        raise NetlistError(f"no model for {', '.join(sorted(design.unmodelled))}")
    if names["scan_out"] not in module.ranges:
        raise NetlistError(f"{module.name} has no bus {names['scan_out']}")

    msb, lsb = module.ranges[names["scan_out"]]
    chains = {}
    for chain in span(lsb, msb):
        chains[str(chain)] = trace_chain(design, ports, blocks, names["scan_in"],
                                         names["scan_out"], chain)

    scan_flops = [i.name for i in module.instances if is_scan_flop(i.cell, ports)]
    stitched = [name for result in chains.values() for name in result.get("flop_names", [])]
    plain = sorted({i.cell for i in module.instances if i.cell in ports
                    and "CLK" in ports[i.cell] and not is_scan_flop(i.cell, ports)
                    and not i.cell.startswith("ICG")})
    return {
        "module": module.name,
        "ports": block_ports(module),
        "chains": chains,
        "scan_flops": len(scan_flops),
        "stitched": len(stitched),
        "repeated": len(stitched) - len(set(stitched)),
        "off_chain": len(set(scan_flops) - set(stitched)),
        "plain_flops": sum(1 for i in module.instances if i.cell in plain),
        "plain_cells": plain,
        "enable_faults": scan_enable_faults(design, ports, names["scan_en"]),
        "physical": sorted(design.physical),
    }


# ============================================================================
# Stimulus
# ============================================================================

# Each chain takes alternating bits, then a walking one, then a pseudo-random
# sequence. The margin is long enough that only one shift length matches.
def pattern(chain, cycles):
    draw = random.Random(1000 + chain)
    bits = []
    for cycle in range(cycles):
        if cycle < 16:
            bits.append((cycle + chain) % 2)
        elif cycle < 48:
            bits.append(int(cycle - 16 == chain % 32))
        else:
            bits.append(draw.getrandbits(1))
    return bits


# ============================================================================
# Commands
# ============================================================================

def prepare(arguments):
    names = {"scan_in": arguments.scan_in, "scan_out": arguments.scan_out,
             "scan_en": arguments.scan_en}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = {}
    summary = {"level": arguments.level, "planned": arguments.chains, "blocks": {}}
    try:
        for path in arguments.block:
            block = trace(path, arguments.models, {}, names)
            blocks[block["module"]] = block
            summary["blocks"][block["module"]] = {k: v for k, v in block.items()
                                                  if k != "ports"}
        level = trace(arguments.netlist, arguments.models, blocks, names)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}")
        (out / "chains.json").unlink(missing_ok=True)
        return 1
    summary.update({k: v for k, v in level.items() if k != "ports"})

    physical = sorted(set(level["physical"]).union(*(b["physical"] for b in blocks.values())))
    with open(out / "physical_cells.v", "w") as stubs:
        stubs.write("// Generated by scripts/scan/scan_shift.py: cells without pins\n")
        for cell in physical:
            stubs.write(f"module {cell} ();\nendmodule\n")

    # A broken chain may hold any number of flops, so it is shifted as long
    # as all the level's own flops together
    lengths = [c["length"] for c in level["chains"].values() if "length" in c]
    longest = max(lengths, default=0)
    if len(lengths) < len(level["chains"]):
        longest = max(longest, level["scan_flops"])
    cycles = longest + arguments.margin
    chains = len(level["chains"])
    columns = [pattern(chain, cycles) for chain in range(chains)]
    with open(out / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(columns[chain][cycle])
                                   for chain in reversed(range(chains))) + "\n")
    with open(out / "scan_shift.svh", "w") as header:
        header.write("// Generated by scripts/scan/scan_shift.py\n")
        header.write(f"`define SCAN_LEVEL_{arguments.level}\n")
        header.write(f"`define SCAN_CHAINS {chains}\n`define SCAN_CYCLES {cycles}\n")
    summary["cycles"] = cycles
    summary["margin"] = arguments.margin
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    return 0


def match_length(stimulus, response, margin):
    cycles = len(stimulus)
    flipped = stimulus.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(cycles - margin + 1):
        window = response[delay:]
        if window == stimulus[:cycles - delay]:
            found.append((delay, 0))
        if window == flipped[:cycles - delay]:
            found.append((delay, 1))
    return found


def check(arguments):
    out = Path(arguments.out)
    failures = 0
    try:
        summary = json.loads((out / "chains.json").read_text())
        stimulus = (out / "stimulus.mem").read_text().split()
        response = Path(arguments.response).read_text().split()
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}")
        print("FAIL: no result")
        return 1

    chains = len(summary["chains"])
    width_ok = all(len(line) == chains for line in stimulus + response)
    if len(response) != len(stimulus) or not width_ok:
        print(f"scan_shift: response has {len(response)} of {len(stimulus)} cycles "
              f"or a line of the wrong width")
        print("FAIL: simulation incomplete")
        return 1

    for name, block in summary["blocks"].items():
        for chain, result in sorted(block["chains"].items(), key=lambda item: int(item[0])):
            if "error" in result:
                print(f"{name} chain {chain}: {result['error']}")
            else:
                print(f"{name} chain {chain}: {result['length']} flops, "
                      f"{'inverting' if result['inverted'] else 'not inverting'}")

    for chain in range(chains):
        expected = summary["chains"][str(chain)]
        column = chains - 1 - chain
        sent = "".join(line[column] for line in stimulus)
        seen = "".join(line[column] for line in response)
        found = match_length(sent, seen, summary["margin"])
        shifted = ", ".join(f"{delay}{' inverted' if flip else ''}" for delay, flip in found) \
            or "none"
        if "error" in expected:
            verdict = "FAIL"
            netlist = expected["error"]
        else:
            netlist = f"{expected['length']} flops" \
                + (" inverting" if expected["inverted"] else "")
            if expected["blocks"]:
                netlist += f" via {' '.join(expected['blocks'])}"
            verdict = "PASS" if found == [(expected["length"], expected["inverted"])] else "FAIL"
        failures += verdict == "FAIL"
        print(f"chain {chain:2d}: netlist {netlist}; shift length {shifted}: {verdict}")

    notes = []
    if chains != summary["planned"]:
        notes.append(f"{chains} chains against {summary['planned']} planned")
    for name, record in [(summary["module"], summary)] + list(summary["blocks"].items()):
        if record["off_chain"] or record["repeated"]:
            notes.append(f"{name}: {record['off_chain']} scan flops off the chains, "
                         f"{record['repeated']} on two")
        if record["enable_faults"]:
            notes.append(f"{name}: {record['enable_faults']} scan flops or clock gates "
                         f"without scan_en")
        if record["plain_flops"] != arguments.plain_allowed.get(name, 0):
            notes.append(f"{name}: {record['plain_flops']} flops without scan "
                         f"({', '.join(record['plain_cells'])}), "
                         f"{arguments.plain_allowed.get(name, 0)} expected")
    for note in notes:
        print(f"scan_shift: {note}")
    failures += len(notes)

    print(f"{'PASS' if failures == 0 else 'FAIL'}: {summary['module']}, {chains} chains, "
          f"{summary['scan_flops']} scan flops of its own, {summary['cycles']} shift cycles, "
          f"{failures} faults")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--block", action="append", default=[])
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--chains", type=int, required=True)
    first.add_argument("--margin", type=int, default=128)
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-en", default="scan_en")
    first.add_argument("--out", required=True)

    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--response", required=True)
    second.add_argument("--plain-allowed", type=json.loads, default={})

    arguments = parser.parse_args()
    sys.exit(prepare(arguments) if arguments.command == "prepare" else check(arguments))


if __name__ == "__main__":
    main()
