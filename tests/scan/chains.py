#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import model_directions, read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
ANY_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


class Broken(Exception):
    pass


def pin_bits(name, span):
    """Pin bit names, most significant first"""
    if span is None or span[0] is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Level:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        self.drivers = {}
        self.inputs = {}
        self.flops = []
        self.gates = []
        for master, name, pins in module.instances:
            ports = modules[master].ports if master in modules else {}
            connected = {}
            for pin, bits in pins.items():
                span = ports.get(pin, (None, None, None))[1:] if ports else None
                names = pin_bits(pin, span) if len(bits) > 1 else [pin]
                for pin_bit, net in zip(names, bits):
                    connected[pin_bit] = net
                    direction = ports[pin][0] if pin in ports else \
                        ("output" if pin in outputs.get(master, ()) else "input")
                    if direction == "output":
                        self.drivers[net] = (master, name, pin_bit)
            self.inputs[name] = connected
            if ANY_FLOP.match(master):
                self.flops.append((master, name))
            elif master.startswith("ICG"):
                self.gates.append(name)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right, None)

    def port_bits(self, port):
        direction, msb, lsb = self.module.ports[port]
        return pin_bits(port, None if msb is None else (msb, lsb))

    def source(self, net):
        """Net through buffers and inverters back to a port or another
        driver, and whether it arrives inverted"""
        seen = set()
        inverts = 0
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return net, inverts
            master, name, pin = driver
            if master == "assign":
                net = name
            elif BUFFER.match(master):
                net = self.inputs[name]["A"]
            elif INVERTER.match(master):
                inverts ^= 1
                net = self.inputs[name]["A"]
            else:
                return f"{name}/{pin}", inverts
        return net, inverts


def trace(level, scan_out, blocks):
    """(scan_in, length, inverts, flops) of the chain that ends at scan_out"""
    net = scan_out
    length = 0
    inverts = 0
    flops = []
    seen = set()
    while True:
        if net in seen:
            raise Broken(f"{scan_out} runs in a loop at {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            return net, length, inverts, flops
        if net.startswith("1'b"):
            raise Broken(f"{scan_out} ends on the constant {net} after {length} flip-flops")
        driver = level.drivers.get(net)
        if driver is None:
            raise Broken(f"{scan_out} ends on the undriven net {net} after {length} flip-flops")
        master, name, pin = driver
        if master == "assign":
            net = name
        elif BUFFER.match(master):
            net = level.inputs[name]["A"]
        elif INVERTER.match(master):
            inverts ^= 1
            net = level.inputs[name]["A"]
        elif SCAN_FLOP.match(master) and pin == "QN":
            length += 1
            inverts ^= 1
            flops.append(name)
            net = level.inputs[name].get("SI", "")
        elif master in blocks and pin.startswith("scan_out["):
            inner = blocks[master][pin]
            index = re.search(r"\[(\d+)\]", pin).group(1)
            if inner[0] != f"scan_in[{index}]":
                raise Broken(f"{name}/{pin} runs from the block's {inner[0]}")
            length += inner[1]
            inverts ^= inner[2]
            flops.extend(f"{name}/{flop}" for flop in inner[3])
            net = level.inputs[name][f"scan_in[{index}]"]
        else:
            raise Broken(f"{scan_out} passes {name} ({master}, pin {pin}) after {length} flip-flops")


def trace_level(module, modules, outputs, blocks):
    level = Level(module, modules, outputs)
    chains = {}
    problems = []
    for scan_out in level.port_bits("scan_out"):
        try:
            chains[scan_out] = trace(level, scan_out, blocks)
        except Broken as fault:
            problems.append(str(fault))
    for scan_out, (scan_in, *_rest) in chains.items():
        if scan_in != scan_out.replace("scan_out", "scan_in"):
            problems.append(f"{scan_out} runs from {scan_in}")

    # Every flop on exactly one chain, with its scan enable on scan_en
    on_chain = {}
    for scan_out, (_in, _length, _inverts, flops) in chains.items():
        for flop in flops:
            if "/" not in flop:
                on_chain.setdefault(flop, []).append(scan_out)
    twice = [flop for flop, outs in on_chain.items() if len(outs) > 1]
    if twice:
        problems.append(f"{len(twice)} flip-flops on more than one chain, such as {twice[0]}")
    off = [name for master, name in level.flops if name not in on_chain]
    if off and not problems:
        problems.append(f"{len(off)} flip-flops on no chain, such as {off[0]}")
    loose = [name for master, name in level.flops
             if SCAN_FLOP.match(master) and level.source(level.inputs[name].get("SE", "")) != ("scan_en", 0)]
    if loose:
        problems.append(f"{len(loose)} scan flip-flops whose SE is not scan_en, such as {loose[0]}")
    shut = [name for name in level.gates if level.source(level.inputs[name].get("SE", "")) != ("scan_en", 0)]
    if shut:
        problems.append(f"{len(shut)} clock gates whose SE is not scan_en, such as {shut[0]}")
    return chains, len(level.flops), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block's netlist, traced first")
    parser.add_argument("--models", action="append", default=[],
                        help="cell and macro models, for their output pins")
    parser.add_argument("--package", type=Path, help="chain table for the harness")
    parser.add_argument("--report", type=Path, help="chain report")
    args = parser.parse_args()

    outputs = {}
    for path in args.models:
        outputs.update(model_directions(path))

    modules = {}
    block_names = []
    for path in args.block:
        found = read_netlist(path)
        modules.update(found)
        block_names.extend(found)
    modules.update(read_netlist(args.netlist))
    if args.top not in modules:
        sys.exit(f"FAIL no module {args.top} in {args.netlist}")

    lines = []
    problems = []
    blocks = {}
    for name in block_names:
        chains, count, faults = trace_level(modules[name], modules, outputs, {})
        blocks[name] = chains
        problems.extend(f"{name}: {fault}" for fault in faults)
        lines.append(f"block {name}: {count} flip-flops, {len(chains)} chains")
    chains, count, faults = trace_level(modules[args.top], modules, outputs, blocks)
    problems.extend(f"{args.top}: {fault}" for fault in faults)
    lines.append(f"level {args.top}: {count} flip-flops of its own, {len(chains)} chains")
    lines.append(f"{'chain':<14} {'from':<14} {'length':>7} {'inverts':>8}  first and last flip-flop")
    for scan_out in sorted(chains, key=lambda bit: int(re.search(r"\d+", bit).group())):
        scan_in, length, inverts, flops = chains[scan_out]
        ends = f"{flops[-1]} .. {flops[0]}" if flops else "-"
        lines.append(f"{scan_out:<14} {scan_in:<14} {length:>7} {inverts:>8}  {ends}")
    lines.extend(f"FAIL {problem}" for problem in problems)

    ports = modules[args.top].ports["scan_out"]
    width = abs(ports[1] - ports[2]) + 1
    if len(chains) == width and not problems and args.package:
        order = [chains[f"scan_out[{index}]"] for index in range(width)]
        args.package.parent.mkdir(parents=True, exist_ok=True)
        args.package.write_text(
            "package scan_chains_pkg;\n"
            f"localparam int CHAINS = {width};\n"
            f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain[1]) for chain in order)}}};\n"
            f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain[2]) for chain in order)}}};\n"
            "endpackage\n")

    text = "\n".join(lines) + "\n" + ("FAIL\n" if problems else "PASS chains traced\n")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
