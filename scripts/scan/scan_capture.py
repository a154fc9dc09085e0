#!/usr/bin/env python3
# ============================================================================
# scan_capture.py : chain order file against a netlist, load and unload
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_shift import NetlistError, Parser, bits_of, block_ports, is_scan_flop, model_ports

PINS = ("QN", "D", "CLK")


# ============================================================================
# Chain order files
# ============================================================================

# A line is "chain position instance", or "chain position slice chain" for
# a block's chain, which that block's own file expands
def read_order(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (3, 4) or not fields[0].isdigit() or not fields[1].isdigit() \
                or (len(fields) == 4 and not fields[3].isdigit()):
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        entry = (fields[2], int(fields[3]) if len(fields) == 4 else None)
        if position in chains.setdefault(chain, {}):
            raise NetlistError(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = entry
    ordered = {}
    for chain, entries in sorted(chains.items()):
        if sorted(entries) != list(range(len(entries))):
            raise NetlistError(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [entries[position] for position in range(len(entries))]
    if sorted(ordered) != list(range(len(ordered))):
        raise NetlistError(f"{path}: chains are not numbered from 0 without gaps")
    return ordered


def netlist_module(path, blocks):
    modules = Parser(path).modules()
    top = [module for module in modules.values() if module.name not in blocks]
    if len(top) != 1:
        raise NetlistError(f"{path}: expected one module besides the blocks, found {len(top)}")
    return top[0]


# Net on each pin of a flop, as the bench names it inside the flop's module
def pin_nets(module, instance):
    nets = {}
    for pin in PINS:
        bits = bits_of(module, instance.pins[pin]) if instance.pins.get(pin) else []
        if len(bits) != 1:
            raise NetlistError(f"{instance.name}: pin {pin} is not connected to one net")
        name, index = bits[0]
        if name == "constant":
            nets[pin] = f"1'b{index}"
        else:
            nets[pin] = f"\\{name} " + (f"[{index}]" if index is not None else "")
    return nets


# Flops of every chain from the scan input, each as the instance path of its
# module and its pins' nets there, and every scan flop of the netlist on
# exactly one position
def expand(order, module, ports, blocks):
    cells = {instance.name: instance.cell for instance in module.instances}
    instances = {instance.name: instance for instance in module.instances}
    chains = []
    listed = set()
    for chain, entries in order.items():
        flops = []
        for name, inner in entries:
            cell = cells.get(name)
            if cell is None:
                raise NetlistError(f"chain {chain}: {name} is not in {module.name}")
            if inner is None:
                if not is_scan_flop(cell, ports):
                    raise NetlistError(f"chain {chain}: {name} is a {cell}, not a scan flop")
                if name in listed:
                    raise NetlistError(f"{name} is listed twice")
                flops.append(((), name, pin_nets(module, instances[name])))
            else:
                if cell not in blocks:
                    raise NetlistError(f"chain {chain}: {name} is a {cell}, not a block")
                block_chains = blocks[cell]["chains"]
                if inner >= len(block_chains):
                    raise NetlistError(f"chain {chain}: {cell} has no chain {inner}")
                if (name, inner) in listed:
                    raise NetlistError(f"chain {inner} of {name} is listed twice")
                listed.add((name, inner))
                flops.extend(((name,) + scope, flop, nets)
                             for scope, flop, nets in block_chains[inner])
            listed.add(name)
        chains.append(flops)
    missing = sorted(i.name for i in module.instances
                     if is_scan_flop(i.cell, ports) and i.name not in listed)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops of {module.name} are in no chain, "
                           f"such as {missing[0]}")
    return chains


# ============================================================================
# Bench header
# ============================================================================

# Flattened names hold dots of their own, so every level is escaped
def scope_path(scope):
    return "".join(f"\\{part} ." for part in scope)


def width(bits):
    return f"[{bits[0]}:{bits[1]}] " if bits else ""


def header(arguments, module, chains):
    clocks = set(arguments.clock)
    held = dict(item.split("=", 1) for item in arguments.hold)
    fixed = clocks | set(held) | {arguments.scan_in, arguments.scan_out, arguments.scan_en}
    ports = block_ports(module)
    lines = [f"// Generated by scripts/scan/scan_capture.py from {arguments.order}", ""]

    longest = max(len(flops) for flops in chains)
    patterns = max(1, (len(chains) * longest - 1).bit_length())
    starts = [sum(len(flops) for flops in chains[:chain]) for chain in range(len(chains))]
    flops = sum(len(flops) for flops in chains)
    lines += [
        f"localparam int CHAINS   = {len(chains)};",
        f"localparam int FLOPS    = {flops};",
        f"localparam int LONGEST  = {longest};",
        f"localparam int PATTERNS = {patterns};",
        f"localparam int CHAIN_START  [CHAINS] = '{{{', '.join(map(str, starts))}}};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(f)) for f in chains)}}};",
        "",
    ]

    for name, (direction, bits) in ports.items():
        if name in clocks or name in held:
            continue
        kind = "logic" if direction == "input" else "wire "
        lines.append(f"{kind} {width(bits)}{name};")
    if ports.get(arguments.scan_in, ("", None))[1] is None or \
            ports[arguments.scan_in][1][0] + 1 != len(chains):
        raise NetlistError(f"{module.name}: {arguments.scan_in} is not {len(chains)} bits wide")
    lines += ["", f"{module.name} dut ("]
    connections = []
    for name in ports:
        if name in clocks:
            connections.append(f"  .{name} (clock)")
        elif name in held:
            connections.append(f"  .{name} (1'b{held[name]})")
        else:
            connections.append(f"  .{name} ({name})")
    lines += [",\n".join(connections), ");", ""]

    lines.append("task automatic draw_inputs();")
    for name, (direction, bits) in ports.items():
        if direction != "input" or name in fixed:
            continue
        size = bits[0] - bits[1] + 1 if bits else 1
        words = ", ".join(["$urandom"] * ((size + 31) // 32))
        lines.append(f"  {name} = {{{words}}};")
    lines += ["endtask", ""]

    # The bench reads the nets on the flops' pins, and only when it asks.
    # A continuous read, and a read of the cells' own pins, slowed each
    # shift cycle several times over.
    flops = [flop for chain in chains for flop in chain]
    for pin, task in zip(PINS, ("read_qn", "read_d", "read_clk")):
        lines.append(f"task automatic {task}(output logic [FLOPS-1:0] value);")
        for index, (scope, _, nets) in enumerate(flops):
            net = nets[pin]
            source = net if net.startswith("1'b") else f"dut.{scope_path(scope)}{net}"
            lines.append(f"  value[{index}] = {source};")
        lines += ["endtask", ""]
    return "\n".join(lines) + "\n"


# ============================================================================
# Commands
# ============================================================================

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = model_ports(arguments.models)
    blocks = {}
    physical = set()
    try:
        for netlist, order in zip(arguments.block, arguments.block_order):
            module = netlist_module(netlist, {})
            block_chains = expand(read_order(order), module, ports, {})
            blocks[module.name] = {"chains": block_chains}
            ports[module.name] = block_ports(module)
            physical |= physical_cells(module, ports)
        module = netlist_module(arguments.netlist, blocks)
        chains = expand(read_order(arguments.order), module, ports, blocks)
        physical |= physical_cells(module, ports)
        if len(chains) != arguments.chains:
            raise NetlistError(f"{len(chains)} chains in {arguments.order}, "
                               f"{arguments.chains} planned")
        text = header(arguments, module, chains)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_capture: {error}")
        (out / "scan_capture.svh").unlink(missing_ok=True)
        return 1

    with open(out / "physical_cells.v", "w") as stubs:
        stubs.write("// Generated by scripts/scan/scan_capture.py: cells without pins\n")
        for cell in sorted(physical):
            stubs.write(f"module {cell} ();\nendmodule\n")
    (out / "scan_capture.svh").write_text(text)
    with open(out / "flops.txt", "w") as names:
        for chain, flops in enumerate(chains):
            for position, flop in enumerate(flops):
                names.write(f"{chain} {position} {'/'.join(flop[0] + (flop[1],))}\n")
    print(f"scan_capture: {module.name}, {len(chains)} chains, "
          f"{sum(len(f) for f in chains)} flops in the order file")
    return 0


def physical_cells(module, ports):
    return {instance.cell for instance in module.instances if instance.cell not in ports
            and all(expression is None for expression in instance.pins.values())}


RESULT = re.compile(r"^scan_capture_tb: (load|capture|unload) pattern (\d+) chain (\d+) "
                    r"position (\d+): (.*)$")
COUNTS = re.compile(r"^scan_capture_tb: (\d+) patterns, (\d+) load, (\d+) capture, (\d+) unload "
                    r"faults; (\d+) flops clocked, (\d+) unknown clocks, (\d+) unknown captures$")


def check(arguments):
    out = Path(arguments.out)
    try:
        names = {}
        for line in (out / "flops.txt").read_text().splitlines():
            chain, position, name = line.split(" ", 2)
            names[(int(chain), int(position))] = name
        log = Path(arguments.log).read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"scan_capture: {error}")
        print("FAIL: no result")
        return 1

    shown = 0
    counts = None
    for line in log:
        result = RESULT.match(line)
        if result and shown < 40:
            kind, pattern, chain, position, detail = result.groups()
            flop = names.get((int(chain), int(position)), "?")
            print(f"{kind} fault, pattern {pattern}, chain {chain} position {position} "
                  f"({flop}): {detail}")
            shown += 1
        total = COUNTS.match(line)
        if total:
            counts = [int(value) for value in total.groups()]
    if counts is None:
        print("scan_capture: the bench gave no counts")
        print("FAIL: simulation incomplete")
        return 1

    patterns, load, capture, unload, clocked, unknown_clocks, unknown_captures = counts
    faults = load + capture + unload
    if clocked == 0:
        print("scan_capture: no flop was clocked in capture")
        faults += 1
    if patterns == 0:
        faults += 1
    print(f"{'PASS' if faults == 0 else 'FAIL'}: {len(names)} flops, {patterns} patterns, "
          f"{load} load, {capture} capture and {unload} unload faults; per pattern "
          f"{clocked // max(patterns, 1)} flops clocked in capture, "
          f"{unknown_captures // max(patterns, 1)} capture unknown, "
          f"{unknown_clocks // max(patterns, 1)} with an unknown clock")
    return 0 if faults == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--order", required=True)
    first.add_argument("--block", action="append", default=[])
    first.add_argument("--block-order", action="append", default=[])
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--chains", type=int, required=True)
    first.add_argument("--clock", action="append", default=[])
    first.add_argument("--hold", action="append", default=[])
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-en", default="scan_en")
    first.add_argument("--out", required=True)

    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare" and len(arguments.block) != len(arguments.block_order):
        parser.error("every --block needs its --block-order")
    sys.exit(prepare(arguments) if arguments.command == "prepare" else check(arguments))


if __name__ == "__main__":
    main()
