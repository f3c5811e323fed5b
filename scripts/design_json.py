#!/usr/bin/env python3
"""Writes designs/poe_top.json and designs/poe_slice.json from the file lists
rtl/files.f and rtl/slice.f and the bench runs in tb/runs.txt."""

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent


def read_list(name):
    lines = (root / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


all_files = read_list("rtl/files.f")
slice_files = read_list("rtl/slice.f")
missing = [f for f in slice_files if f not in all_files]
if missing:
    sys.exit(f"rtl/files.f lacks slice files: {missing}")
for name in all_files:
    if not (root / name).is_file():
        sys.exit(f"missing RTL file: {name}")

bench_files = ["model/poe_ref.sv", "tb/poe_channel_model.sv", "tb/poe_tb.sv"]
runs = read_list("tb/runs.txt")
common = {
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "spec": "doc/interface.rst",
    "model": "model/poe_ref.sv",
    "platform": "asap7",
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "poe_top",
    "files": all_files,
    **common,
    "bench": {"top": "poe_tb", "files": bench_files, "inc": [], "data": [],
              "seconds": 40, "plusargs": runs, "timescale": "1ns/1ps"},
    "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "poe_slice"],
    "flow": {"config": "flow/poe_top/config.mk", "sdc": ["constraints/poe_top_func.sdc"]},
    "goal": {"figure": "bench_admit_per_kcycle", "claimed": None},
}

block = {
    "top": "poe_slice",
    "files": slice_files,
    **common,
    "bench": {"top": "poe_tb",
              "files": [f for f in all_files if f not in slice_files] + bench_files,
              "inc": [], "data": [], "seconds": 40, "plusargs": runs,
              "timescale": "1ns/1ps", "instance": "dut.u_slice0"},
    "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
    "flow": {"config": "flow/poe_slice/config.mk", "sdc": ["constraints/poe_slice_func.sdc"]},
    "goal": {"figure": "bench_release_per_kcycle", "claimed": None},
}

for name, design in (("poe_top", top), ("poe_slice", block)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
