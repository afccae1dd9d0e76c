#!/usr/bin/env python3
"""One-port shell for the flat timing scripts."""

import argparse
import re
import sys
from pathlib import Path

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def port_bits(netlist):
    # Read the port declarations of the module header
    header = netlist.read_text().split("endmodule", 1)[0]
    ports = PORT_DECLARATION.findall(header)
    if not ports:
        sys.exit(f"shell: no port declarations in {netlist}")
    bits = []
    for direction, high, low, name in ports:
        if high:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                bits.append((direction, f"{name}[{index}]"))
        else:
            bits.append((direction, name))
    return ports, bits


def write_netlist(path, module, ports, instance):
    names = [name for _, _, _, name in ports]
    lines = ["// Written by scripts/write_port_shell.py", f"module {module}_shell ({', '.join(names)});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {module} {instance} (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_parasitics(path, module, bits, instance):
    # Join each shell port to the instance pin by a short wire
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{module}_shell"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "scripts/write_port_shell.py"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
    ]
    lines += [f"{bit} {'I' if direction == 'input' else 'O'}" for direction, bit in bits]
    lines.append("")
    for direction, bit in bits:
        side = "I" if direction == "input" else "O"
        lines += [
            f"*D_NET {bit} 1e-06",
            "*CONN",
            f"*P {bit} {side}",
            f"*I {instance}:{bit} {side}",
            "*CAP",
            f"1 {bit} 1e-06",
            "*RES",
            f"1 {bit} {instance}:{bit} 0.1",
            "*END",
            "",
        ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--module", default="wmb_port")
    parser.add_argument("--instance", default="u_port0")
    arguments = parser.parse_args()

    ports, bits = port_bits(arguments.netlist)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    write_netlist(arguments.folder / f"{arguments.module}_shell.v", arguments.module, ports, arguments.instance)
    write_parasitics(arguments.folder / f"{arguments.module}_shell.spef", arguments.module, bits, arguments.instance)
    print(f"shell: {arguments.module}_shell with {arguments.instance}, {len(ports)} ports of {len(bits)} bits, in {arguments.folder}")


if __name__ == "__main__":
    main()
