#!/usr/bin/env python3
# Four-state start check

import argparse
import pathlib
import re
import sys

from check_run import run_simulation

# Outputs that must be 0 or 1 after reset
CONTROL = [
    r".*_valid",
    r".*_ready",
    r".*_credit",
    r".*_kind",
    r".*_opcode",
    r"d2h_data_fwd",
    r"d2h_rsp_void",
]

# Outputs left out, with the reason
LEFT_OUT = [
    (r".*_(addr|data|mask|tag|hop|cqid|uqid)", "payload, don't-care while its valid is low"),
    (r"scan_out", "chain data, don't-care in functional mode and checked by the shift simulation"),
]

CLOCKS = {r"core_clk": "core_clk", r"ring_clk": "ring_clk", r"ch_clk": "channel_clk[0]",
          r"ch(\d)_clk": "channel_clk[{0}]", r"scan_clk": "scan_clk"}
RESETS = {r"core_rst_n": "core_rst_n", r"ring_rst_n": "ring_rst_n", r"ch\d?_rst_n": "channel_rst_n"}


class HeaderError(Exception):
    pass


def read_ports(path, module):
    """Directions and widths of a module's ANSI port list"""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.DOTALL)
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b\s*", text)
    if not found:
        raise HeaderError(f"{path}: no module {module}")
    position = found.end()
    if text[position] == "#":
        position = skip_group(text, text.index("(", position)) + 1
    start = text.index("(", position)
    header = text[start + 1:skip_group(text, start)]
    ports = []
    direction = None
    declaration = re.compile(r"^(input|output|inout)?\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")
    for item in header.split(","):
        match = declaration.match(item.strip())
        if not match:
            raise HeaderError(f"{path}: unparsed port {item.strip()!r} of {module}")
        direction = match.group(1) or direction
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        ports.append((match.group(4), direction, width))
    return ports


def skip_group(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise HeaderError("unbalanced parentheses")


def classify(ports):
    control = []
    left_out = {}
    faults = []
    for name, direction, width in ports:
        if direction != "output":
            continue
        if any(re.fullmatch(pattern, name) for pattern in CONTROL):
            control.append((name, width))
            continue
        for pattern, reason in LEFT_OUT:
            if re.fullmatch(pattern, name):
                left_out.setdefault(reason, []).append(name)
                break
        else:
            faults.append(f"output {name} is neither a control output nor left out with a reason")
    return control, left_out, faults


def input_value(name):
    for table in (CLOCKS, RESETS):
        for pattern, value in table.items():
            match = re.fullmatch(pattern, name)
            if match:
                return value.format(*match.groups())
    if name.endswith("_clk") or name.endswith("_rst_n"):
        raise HeaderError(f"input {name} is a clock or reset that the bench does not drive")
    return "'0"


def hookup(module, ports, control):
    """Output list and DUT wrapper for the four-state bench"""
    lines = [f"// Control outputs of {module}, written by {pathlib.Path(__file__).name}", ""]
    lines.append("package wmb_xcheck_outputs;")
    lines.append(f"    localparam int CONTROL_COUNT = {len(control)};")
    lines.append(f"    localparam int CONTROL_WIDTH = {sum(width for _, width in control)};")
    names = ", ".join(f'"{name}"' for name, _ in control)
    lines.append(f"    localparam string CONTROL_NAME [CONTROL_COUNT] = '{{{names}}};")
    sizes = ", ".join(str(width) for _, width in control)
    lines.append(f"    localparam int CONTROL_SIZE [CONTROL_COUNT] = '{{{sizes}}};")
    lows = []
    low = 0
    for _, width in control:
        lows.append(str(low))
        low += width
    lines.append(f"    localparam int CONTROL_LOW [CONTROL_COUNT] = '{{{', '.join(lows)}}};")
    lines.append("endpackage")
    lines.append("")

    # Hold every other input idle
    lines.append("module wmb_xcheck_dut (")
    lines.append("    input  wire       core_clk,")
    lines.append("    input  wire [7:0] channel_clk,")
    lines.append("    input  wire       ring_clk,")
    lines.append("    input  wire       scan_clk,")
    lines.append("    input  wire       core_rst_n,")
    lines.append("    input  wire       channel_rst_n,")
    lines.append("    input  wire       ring_rst_n,")
    lines.append(f"    output wire [{low - 1}:0] control")
    lines.append(");")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    wire [{width - 1}:0] {name};")
    connections = []
    for name, direction, width in ports:
        value = name if direction == "output" else input_value(name)
        connections.append(f"        .{name}({value})")
    lines.append(f"    {module} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    # The first output takes the lowest bits
    lines.append(f"    assign control = {{{', '.join(name for name, _ in reversed(control))}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level's start from reset")
    parser.add_argument("--top", required=True, help="module under check")
    parser.add_argument("--header", required=True, help="source file with the module's port list")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and models, in compile order")
    parser.add_argument("--simulate", required=True, help="simulator command that runs OUT/files.f")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        ports = read_ports(arguments.header, arguments.top)
        control, left_out, faults = classify(ports)
        for fault in faults:
            print(f"x check: FAIL, {fault}")
        if faults or not control:
            print(f"X CHECK FAIL, {arguments.top}: outputs not classified")
            return 1
        (out / "xcheck_outputs.sv").write_text(hookup(arguments.top, ports, control))
    except (HeaderError, OSError, ValueError) as error:
        print(f"x check: FAIL, {error}")
        return 1
    print(f"x check: {arguments.top}, {len(control)} control outputs: {' '.join(name for name, _ in control)}")
    for reason, names in left_out.items():
        print(f"x check: left out as {reason}: {' '.join(names)}")

    bench = pathlib.Path(__file__).resolve().parent.parent / "tb" / "wmb_xcheck_tb.sv"
    files = [pathlib.Path(source).resolve() for source in arguments.sources]
    files += [(out / "xcheck_outputs.sv").resolve(), bench]
    return run_simulation(files, arguments.simulate, arguments.timeout, out,
                          progress=r"^(x check|X CHECK)", summary=r"^X CHECK (PASS|FAIL)")


if __name__ == "__main__":
    sys.exit(main())
