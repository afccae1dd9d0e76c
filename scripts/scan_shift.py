#!/usr/bin/env python3
# Scan shift check

import argparse
import pathlib
import re
import sys

from check_run import run_simulation

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"BUF")
INVERTER = re.compile(r"INV")
AND_GATE = re.compile(r"AND2x")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokenize(path):
    text = pathlib.Path(path).read_text()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def fail(self, text):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.path}:{line}: {text}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = None
            if self.peek() == "[":
                bits = self.range()
            while True:
                name = self.identifier()
                if bits:
                    module.ranges[name] = bits
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            target = self.reference(module)
            self.take("=")
            source = self.reference(module)
            self.take(";")
            if len(target) != len(source):
                self.fail("assign of unequal widths")
            module.assigns.extend(zip(target, source))
        else:
            cell = self.identifier()
            name = self.identifier()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.reference(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in module.instances:
                self.fail(f"instance {name} given twice")
            module.instances[name] = (cell, pins)

    def reference(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.reference(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.index][0]
        if kind == "constant":
            _, value = self.take()
            return [value]
        name = self.identifier()
        if self.peek() == "[":
            high, low = self.range()
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_cell_models(paths):
    cells = {}
    pattern = re.compile(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", re.DOTALL)
    declaration = re.compile(r"^\s*(input|output)?\s*(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for match in pattern.finditer(text):
            cell = Module(match.group(1))
            header = match.group(3) or ""
            if re.search(r"\b(input|output)\b", header):
                items = header.split(",")
            else:
                declared = re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?([^;]*);", match.group(4))
                items = [f"{direction} {bits} {name}" for direction, bits, names in declared for name in names.split(",")]
            direction = None
            for item in items:
                found = declaration.match(item)
                if not found:
                    raise NetlistError(f"{path}: unparsed port {item.strip()!r} of {cell.name}")
                direction = found.group(1) or direction
                pin = found.group(4)
                cell.ports[pin] = direction
                cell.port_order.append(pin)
                if found.group(2):
                    cell.ranges[pin] = (int(found.group(2)), int(found.group(3)))
            cells[cell.name] = cell
    return cells


def pin_bits(library, cell, pin, nets):
    if pin in library[cell].ranges:
        return expand(library[cell], pin)
    if len(nets) != 1:
        raise NetlistError(f"pin {pin} of {cell} takes {len(nets)} nets")
    return [pin]


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.sinks = {}
        self.outputs = {}
        self.aliases = {}
        for name, (cell, pins) in module.instances.items():
            if cell not in library:
                raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
            ports = library[cell].ports
            outputs = {}
            for pin, nets in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                bits = pin_bits(library, cell, pin, nets)
                if len(bits) != len(nets):
                    raise NetlistError(f"{module.name}: pin {pin} of {name} takes {len(nets)} nets "
                                       f"for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    if ports[pin] == "input":
                        self.sinks.setdefault(net, []).append((name, bit))
                    else:
                        outputs[bit] = net
            self.outputs[name] = outputs
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)
        self.output_ports = set()
        for port, direction in module.ports.items():
            if direction == "output" and port == "scan_out":
                self.output_ports.update(expand(module, port))

        # Find the nets that carry scan_en through buffers
        # A chain may leave through an AND gate with the shift enable, which
        # passes it while the chains shift.
        self.inputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if library[cell].ports.get(pin) == "input" and len(nets) == 1:
                    self.inputs.setdefault(name, {})[pin] = nets[0]
        self.enable_nets = set()
        frontier = ["scan_en"] if "scan_en" in module.ports else []
        while frontier:
            net = frontier.pop()
            if net in self.enable_nets:
                continue
            self.enable_nets.add(net)
            frontier.extend(self.aliases.get(net, []))
            for name, pin in self.sinks.get(net, []):
                if BUFFER.match(module.instances[name][0]) and pin == "A":
                    frontier.append(self.outputs[name]["Y"])

    def follow(self, net):
        """Scan inputs and outputs reached from net through buffers and inverters"""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports:
                found.append(("port", net, inversions))
            for alias in self.aliases.get(net, []):
                frontier.append((alias, inversions))
            for name, pin in self.sinks.get(net, []):
                cell = self.module.instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((self.outputs[name]["Y"], inversions + 1))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((self.outputs[name]["Y"], inversions))
                elif AND_GATE.match(cell) and pin in ("A", "B"):
                    other = self.inputs[name].get("B" if pin == "A" else "A")
                    if other in self.enable_nets:
                        frontier.append((self.outputs[name]["Y"], inversions))
        return found


def expand(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def trace(module, library, block_chains, chain_count):
    """Walk every chain from its scan input, returning the chains and the faults found"""
    connectivity = Connectivity(module, library)
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    on_chain = set()
    chains = []
    faults = []
    for chain in range(chain_count):
        length = 0
        inversions = 0
        members = []
        net = f"scan_in[{chain}]"
        end = None
        while end is None:
            found = connectivity.follow(net)
            if len(found) != 1:
                targets = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
                faults.append(f"chain {chain}: net {net} reaches {len(found)} scan inputs or outputs ({targets})")
                break
            kind, target, link_inversions = found[0]
            inversions += link_inversions
            if kind == "port":
                end = target
            elif kind == "flop":
                if target in on_chain:
                    faults.append(f"chain {chain}: flip-flop {target} is reached a second time")
                    break
                on_chain.add(target)
                members.append(target)
                length += 1
                inversions += 1
                net = connectivity.outputs[target].get("QN")
                if net is None:
                    faults.append(f"chain {chain}: flip-flop {target} has no QN net")
                    break
            else:
                name, pin = target
                block_chain = int(pin[len("scan_in["):-1])
                cell = module.instances[name][0]
                if cell not in block_chains:
                    faults.append(f"chain {chain}: enters {name}, whose chains are not traced")
                    break
                inner = block_chains[cell][block_chain]
                copy = re.search(r"(\d+)$", name)
                expected = int(copy.group(1)) * len(block_chains[cell]) + block_chain if copy else chain
                if expected != chain:
                    faults.append(f"chain {chain}: enters chain {block_chain} of {name}, which is chain {expected}")
                    break
                if inner["faults"]:
                    faults.append(f"chain {chain}: chain {block_chain} of {name} is broken")
                    break
                members.append(f"{name}/chain {block_chain}")
                length += inner["length"]
                inversions += inner["inversions"]
                net = connectivity.outputs[name].get(f"scan_out[{block_chain}]")
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: scan_in[{chain}] ends at {end}")
            end = None
        chains.append({
            "chain": chain, "length": length, "inversions": inversions, "members": members,
            "faults": [fault for fault in faults if fault.startswith(f"chain {chain}:")],
            "complete": end is not None,
        })
    missing = sorted(flops - on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flip-flop(s) on no chain, such as {missing[0]}")
    return chains, faults


def alias_models(design, library):
    """Wrappers that give each L and SL cell the function of its R model"""
    lines = [f"// Cell wrappers, written by {pathlib.Path(__file__).name}", ""]
    used = sorted({cell for module in design.values() for cell, _ in module.instances.values()})
    for cell in used:
        if cell in library:
            continue
        model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if model == cell or model not in library:
            raise NetlistError(f"no model for cell {cell}")
        pins = library[model].port_order
        library[cell] = library[model]
        if not pins:
            lines.append(f"module {cell};\nendmodule\n")
            continue
        declarations = "".join(f"    {library[model].ports[pin]} {pin};\n" for pin in pins)
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"module {cell} ({', '.join(pins)});\n{declarations}"
                     f"    {model} model ({connections});\nendmodule\n")
    return "\n".join(lines)


def bench_hookup(module, chains):
    """Chain table and DUT wrapper for the shift bench"""
    width = len(expand(module, "scan_in"))
    lines = [f"// Scan chains of {module.name}, written by {pathlib.Path(__file__).name}", ""]
    lines.append("package wmb_scan_chains;")
    lines.append(f"    localparam int CHAIN_COUNT = {len(chains)};")
    lines.append(f"    localparam int SCAN_WIDTH = {width};")
    values = {
        "int CHAIN_LENGTH": [chain["length"] for chain in chains],
        "bit CHAIN_INVERTS": [chain["inversions"] % 2 for chain in chains],
        "bit CHAIN_TRACED": [int(chain["complete"]) for chain in chains],
    }
    for name, items in values.items():
        lines.append(f"    localparam {name} [CHAIN_COUNT] = '{{{', '.join(str(item) for item in items)}}};")
    lines.append("endpackage")
    lines.append("")

    # Hold every functional input still in shift mode
    lines.append("module wmb_scan_dut (")
    lines.append("    input  wire scan_clk,")
    lines.append(f"    input  wire [{width - 1}:0] scan_in,")
    lines.append(f"    output wire [{width - 1}:0] scan_out")
    lines.append(");")
    lines.append(f"    {module.name} dut (")
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in ("scan_clk", "scan_in", "scan_out"):
            value = port
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif direction == "output":
            value = ""
        elif port.endswith("_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"        .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compare(chains, expected):
    """Differences between the traced chains and those of the reference netlist"""
    faults = []
    for chain, reference in zip(chains, expected):
        number = chain["chain"]
        if chain["length"] != reference["length"]:
            faults.append(f"chain {number}: {chain['length']} flip-flops, {reference['length']} in the reference")
        elif chain["inversions"] % 2 != reference["inversions"] % 2:
            faults.append(f"chain {number}: polarity differs from the reference")
        for position, (member, other) in enumerate(zip(chain["members"], reference["members"])):
            if member != other:
                faults.append(f"chain {number}: stage {position + 1} is {member}, {other} in the reference")
                break
    return faults


def polarity(chain):
    return "inverting" if chain["inversions"] % 2 else "not inverting"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them")
    parser.add_argument("--netlist", required=True, help="netlist to check")
    parser.add_argument("--reference", required=True, help="netlist in which the chains were stitched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", help="netlist of the hardened block that the level instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator command that runs OUT/files.f")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("cells.v", "scan_chains.sv"):
        (out / stale).unlink(missing_ok=True)
    faults = []

    try:
        library = read_cell_models(arguments.models)
        blocks = {}
        if arguments.block_netlist:
            print(f"scan trace: reading {arguments.block_netlist}", flush=True)
            blocks = Parser(arguments.block_netlist).modules()
            library.update(blocks)
        netlists = {}
        for role, path in (("checked", arguments.netlist), ("reference", arguments.reference)):
            if role == "reference" and pathlib.Path(path).resolve() == pathlib.Path(arguments.netlist).resolve():
                netlists[role] = netlists["checked"]
                continue
            print(f"scan trace: reading {path}", flush=True)
            netlists[role] = Parser(path).modules()
            if arguments.top not in netlists[role]:
                raise NetlistError(f"{path}: no module {arguments.top}")
            for name in netlists[role]:
                if name in blocks:
                    raise NetlistError(f"module {name} is in {path} and in {arguments.block_netlist}")
        design = dict(blocks)
        design.update(netlists["checked"])
        wrappers = alias_models(design, library)
        alias_models(netlists["reference"], library)

        # Trace the hardened block's chains first
        block_chains = {}
        for name, module in blocks.items():
            chains, block_faults = trace(module, library, {}, len(expand(module, "scan_in")))
            block_chains[name] = chains
            faults.extend(f"{name}: {fault}" for fault in block_faults)
            for chain in chains:
                print(f"scan trace: {name} chain {chain['chain']}, {chain['length']} flip-flops, {polarity(chain)}",
                      flush=True)

        # Trace the level, and the reference for the chains it must keep
        results = {}
        for role in ("checked", "reference"):
            if role == "reference" and netlists["reference"] is netlists["checked"]:
                results[role] = results["checked"]
                continue
            top = netlists[role][arguments.top]
            chains, level_faults = trace(top, {**library, **netlists[role]}, block_chains,
                                         len(expand(top, "scan_in")))
            results[role] = chains
            faults.extend(f"{arguments.top} ({role}): {fault}" for fault in level_faults)
        chains, expected = results["checked"], results["reference"]
        if len(chains) != len(expected):
            raise NetlistError(f"{len(chains)} chains, {len(expected)} in the reference")
        faults.extend(f"{arguments.top}: {fault}" for fault in compare(chains, expected))
        for chain in chains:
            print(f"scan trace: {arguments.top} chain {chain['chain']}, {chain['length']} flip-flops, "
                  f"{polarity(chain)}", flush=True)
    except (NetlistError, OSError) as error:
        print(f"scan trace: FAIL, {error}")
        print(f"SCAN SHIFT FAIL, {arguments.top}: netlist not traced")
        return 1

    for fault in faults:
        print(f"scan trace: FAIL, {fault}")
    if not faults:
        print(f"scan trace: {arguments.top}, {len(chains)} chains traced and equal to the reference")

    # Shift through the checked netlist with the reference's lengths and polarities
    (out / "cells.v").write_text(wrappers)
    (out / "scan_chains.sv").write_text(bench_hookup(netlists["checked"][arguments.top], expected))
    bench = pathlib.Path(__file__).resolve().parent.parent / "tb" / "wmb_scan_tb.sv"
    sources = arguments.models + [out / "cells.v"]
    sources += [arguments.block_netlist] if arguments.block_netlist else []
    sources += [arguments.netlist, out / "scan_chains.sv", bench]
    files = [pathlib.Path(path).resolve() for path in sources]
    status = run_simulation(files, arguments.simulate, arguments.timeout, out,
                            progress=r"^(scan shift|SCAN SHIFT)", summary=r"^SCAN SHIFT (PASS|FAIL)")
    if faults:
        print(f"SCAN SHIFT FAIL, {arguments.top}: {len(faults)} fault(s) in the trace")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
