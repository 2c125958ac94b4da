#!/usr/bin/env python3
"""Rewrite a unit's clock gates as register enables, for the SRAM port proof.

Each instance of clock_gate is removed, and every always_ff block clocked by its gated clock is
clocked by the gate's clock input instead and loads only where the gate would pass an edge: where
its enable, its scan enable or its reset (enable | ~rst_n inside clock_gate) is set. The result has
one clock, which the proof's sequential model needs, and keeps what each gated register loads in
each cycle.

usage: gates_as_enables.py IN.sv OUT.sv
"""
import re
import sys


def port_map(text):
    """The .name(expr) connections of an instance body, with nested parentheses."""
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth, start = 1, match.end()
        index = start
        while depth:
            if index >= len(text):
                raise SystemExit(f"gates_as_enables: unbalanced connection of .{match.group(1)}")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        ports[match.group(1)] = text[start:index - 1].strip()
    return ports


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    gates = list(re.finditer(r"clock_gate\s+\w+\s*\((.*?)\);\n", text, re.S))
    if not gates:
        raise SystemExit(f"gates_as_enables: no clock_gate in {source}")
    for gate in reversed(gates):
        ports = port_map(gate.group(1))
        missing = {"clk", "enable", "scan_en", "rst_n", "gclk"} - set(ports)
        if missing:
            raise SystemExit(f"gates_as_enables: a clock_gate in {source} lacks {sorted(missing)}")
        edge = re.compile(r"@\(posedge\s+" + re.escape(ports["gclk"]) + r"\)\s*begin")
        loads = f"@(posedge {ports['clk']}) if (({ports['enable']}) | ({ports['scan_en']}) | ~({ports['rst_n']})) begin"
        tail, count = edge.subn(loads, text[gate.end():])
        if count == 0:
            raise SystemExit(f"gates_as_enables: nothing in {source} is clocked by {ports['gclk']}")
        text = text[:gate.start()] + tail
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
