#!/usr/bin/env python3
"""Writes shift-mode cell models for the cells that a netlist instantiates.

Scan flops, clock gates, buffers, inverters and tie cells get behavioural
models. Every other cell becomes a module with input pins only, so it drives
nothing: with scan_en high no scan flop reads its D pin, and a chain that
runs through any other cell breaks the shift check instead of passing it.
Usage: scan_cells.py NETLIST... > cells.v
"""

import re
import sys

instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
pin = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")

defined = set()
pins = {}
for path in sys.argv[1:]:
    text = open(path).read()
    defined.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", text, re.M))
    for match in instance.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        end = text.index(";", match.end())
        pins.setdefault(cell, set()).update(pin.findall(text[match.end():end]))

for cell in sorted(pins):
    if cell in defined:
        continue
    names = sorted(pins[cell])
    if re.match(r"SDF[HL]x\d+_ASAP7", cell):
        edge = "posedge" if cell.startswith("SDFH") else "negedge"
        print(f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);")
        print(f"  always @({edge} CLK) QN <= !(SE ? SI : D);")
    elif re.match(r"ICGx\d+\w*_ASAP7", cell):
        print(f"module {cell} (output GCLK, input ENA, input SE, input CLK);")
        print("  reg enable;")
        print("  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;")
        print("  assign GCLK = CLK & enable;")
    elif re.match(r"(BUF|HB)\w*_ASAP7", cell) and names == ["A", "Y"]:
        print(f"module {cell} (input A, output Y);")
        print("  assign Y = A;")
    elif re.match(r"INV\w*_ASAP7", cell) and names == ["A", "Y"]:
        print(f"module {cell} (input A, output Y);")
        print("  assign Y = !A;")
    elif re.match(r"TIEHI\w*_ASAP7", cell):
        print(f"module {cell} (output H);")
        print("  assign H = 1'b1;")
    elif re.match(r"TIELO\w*_ASAP7", cell):
        print(f"module {cell} (output L);")
        print("  assign L = 1'b0;")
    else:
        ports = ", ".join(f"input {name}" for name in names)
        print(f"module {cell} ({ports});")
    print("endmodule")
