#!/usr/bin/env python3
"""Area of a level by unit and by kind, from the hierarchical synthesis of
flow/common/area.tcl (Yosys JSON netlist).

A register's kind follows its name; a combinational cell (clock gates
included) is counted to the kinds of the registers, unit outputs and macro
pins that it feeds, split evenly where it feeds several. Buffers (BUF*) are
counted apart as fanout buffers. Areas come from the Liberty files in
LIB_FILES and MACRO_LIB_FILES.

usage: area_kinds.py LEVEL area.json area_stat.txt
"""

import gzip
import json
import os
import re
import sys
from collections import defaultdict

# Kind of a register, output port or macro pin by its name, per unit; the
# first match wins
KINDS = {
    "slice_ingress": [
        (r"^(packed_lane|steer_lane_q|steer_valid_q)", "steer input register"),
        (r"^queue\[", "steer queue"),
        (r"^(write_pointer|read_row|read_half|fill|steer_ready|g_half)", "steer queue pointers and fill"),
        (r"^candidate_", "free-entry search"),
        (r"^lane_", "lane selection and macro choice"),
    ],
    "entry_state": [
        (r"^(g_entry\[\d+\]\.(waiting|released)|entry_(free|blocked|inflight))", "per-entry state and update"),
        (r"^entry_(initiator|epoch)", "per-entry initiator and epoch"),
        (r"^(count|distance|granted_epoch|held)\[", "per-initiator state and update"),
        (r"^report_now", "per-initiator report compare"),
        (r"^(lane_releasable|last_completion)", "per-initiator lookups"),
        (r"^free_count", "free count"),
        (r"", "grant and event registers"),
    ],
    "release_picker": [
        (r"^slot_row", "row registers with mask, load and clear"),
        (r"^(count_part|load_count)", "popcount"),
        (r"^(pick_|store_read_|clear_entry|store_entry)", "find-first-set and encode"),
        (r"^(skid|media_wr|taken_)", "output skid and register"),
        (r"^(queued|queue_)", "initiator queue"),
        (r"", "row issue, slots and control"),
    ],
    "completion": [
        (r"^pending", "durable report queue"),
        (r"^(free_|error_)", "completion lookup"),
        (r"", "durable output and control"),
    ],
    "dep_matrix": [
        (r"^sweep", "reset sweep"),
        (r"^rf_", "matrix write ports"),
        (r"", "matrix read data"),
    ],
    "desc_store": [
        (r"", "store ports"),
    ],
    "poe_slice": [
        (r"", "reset register"),
    ],
}

SEQUENTIAL = ("DFF", "SDF", "DLL")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(module_name):
    return module_name.split("$")[0]


def endpoint_name(cell_name):
    if cell_name.startswith("$"):
        return cell_name
    return cell_name.split("$")[0]


def kind_of(unit, name):
    for pattern, kind in KINDS[unit]:
        if re.search(pattern, name):
            return kind
    raise SystemExit(f"area_kinds: no kind for {name} in {unit}")


def classify(unit, module, areas):
    cells = module["cells"]
    drivers = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise SystemExit(f"area_kinds: cell {name} of {unit} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    port_kind = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    port_kind.setdefault(bit, set()).add(kind_of(unit, port))

    def is_endpoint(name):
        kind = cells[name]["type"]
        return kind.startswith(SEQUENTIAL) or not kind.endswith("_ASAP7_75t_L")

    def endpoint_kind(name):
        kind = cells[name]["type"]
        if not kind.endswith("_ASAP7_75t_L"):
            return kind_of(unit, kind)
        return kind_of(unit, endpoint_name(name))

    # kinds reached by each combinational cell, walked forward without recursion
    reach = {}
    for start in cells:
        if is_endpoint(start) or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            outs = [bit for port, bits in cells[name]["connections"].items()
                    if cells[name]["port_directions"][port] == "output" for bit in bits if isinstance(bit, int)]
            if not expanded:
                stack.append((name, True))
                for bit in outs:
                    for sink in sinks[bit]:
                        if not is_endpoint(sink) and sink not in reach:
                            stack.append((sink, False))
                continue
            kinds = set()
            for bit in outs:
                kinds |= port_kind.get(bit, set())
                for sink in sinks[bit]:
                    kinds |= {endpoint_kind(sink)} if is_endpoint(sink) else reach.get(sink, set())
            reach[name] = kinds

    table = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])  # flops, flop area, logic cells, logic area
    unread = [0, 0.0]
    for name, cell in cells.items():
        kind = cell["type"]
        if not kind.endswith("_ASAP7_75t_L"):
            continue
        if kind not in areas:
            raise SystemExit(f"area_kinds: no Liberty area for {kind}")
        area = areas[kind]
        if kind.startswith(SEQUENTIAL):
            row = table[endpoint_kind(name)]
            row[0] += 1
            row[1] += area
            continue
        if kind.startswith("BUF"):
            row = table["fanout buffers"]
            row[2] += 1
            row[3] += area
            continue
        kinds = reach[name]
        if not kinds:
            unread[0] += 1
            unread[1] += area
            continue
        for each in kinds:
            row = table[each]
            row[2] += 1.0 / len(kinds)
            row[3] += area / len(kinds)
    if unread[0]:
        table["driving nothing"] = [0, 0.0, unread[0], unread[1]]
    return table


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, netlist, stat = sys.argv[1:]
    areas = liberty_areas(os.environ["LIB_FILES"].split() + os.environ["MACRO_LIB_FILES"].split())
    with open(netlist) as handle:
        design = json.load(handle)
    # total of the statistics, to hold the table to
    with open(stat) as handle:
        text = handle.read()
    match = re.search(r"Chip area for top module '\\\S+': ([0-9.]+)", text)
    if not match:
        raise SystemExit("area_kinds: no chip area in the statistics")
    chip_area = float(match.group(1))

    print(f"# {level}: synthesis with the hierarchy kept (flow/common/area.tcl), by unit and kind")
    print("# unit | kind | flops | flop um2 | logic cells | logic um2 | total um2")
    total_cells = 0.0
    total_area = 0.0
    macro_area = 0.0
    units = []
    for module_name, module in design["modules"].items():
        unit = unit_of(module_name)
        if unit in ("rf_64x64", "rf_128x64") or module.get("attributes", {}).get("blackbox"):
            for cell in module["cells"].values():
                if cell["type"] in areas and not cell["type"].endswith("_ASAP7_75t_L"):
                    macro_area += areas[cell["type"]]
            continue
        if unit not in KINDS:
            raise SystemExit(f"area_kinds: unit {unit} has no kind rules")
        units.append((unit, classify(unit, module, areas)))
    for unit, table in sorted(units, key=lambda item: -sum(row[1] + row[3] for row in item[1].values())):
        unit_cells = sum(row[0] + row[2] for row in table.values())
        unit_area = sum(row[1] + row[3] for row in table.values())
        for kind, row in sorted(table.items(), key=lambda item: -(item[1][1] + item[1][3])):
            print(f"{unit} | {kind} | {row[0]:.0f} | {row[1]:.1f} | {row[2]:.0f} | {row[3]:.1f} | {row[1] + row[3]:.1f}")
        print(f"{unit} | all | {sum(r[0] for r in table.values()):.0f} | {sum(r[1] for r in table.values()):.1f} | "
              f"{sum(r[2] for r in table.values()):.0f} | {sum(r[3] for r in table.values()):.1f} | {unit_area:.1f}")
        total_cells += unit_cells
        total_area += unit_area
    print(f"standard cells: {total_cells:.0f} cells, {total_area:.1f} um2; macros {macro_area:.1f} um2")
    if abs(total_area + macro_area - chip_area) > 0.5:
        raise SystemExit(f"area_kinds: table sums to {total_area + macro_area:.1f} um2, statistics give {chip_area:.1f}")


if __name__ == "__main__":
    main()
