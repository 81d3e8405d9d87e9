#!/usr/bin/env python3
"""Checks of the hand-off views of anoa_svc that flow/views.tcl writes, with a summary of their pins and arcs.

    python3 scripts/check_views.py VIEWS_DIR [--load FF]

1. The abstract LEF (anoa_svc.lef): every signal pin has its shapes on one layer at one edge of the block. The
   side and layer of each port group are printed, and the layers of the supply pins.
2. Each Liberty view, func (anoa_svc_CORNER.lib) and shift (anoa_svc_shift_CORNER.lib) at slow, typical and fast:
   every line a complete statement, and the same ports as the LEF, in the same directions. The clock tree's
   insertion delay, every output's arc from its clock and every input's setup and hold are printed by port group,
   as a range at the load given (4 fF by default, the constraints' set_load). A port without any arc fails, except
   those that the view's mode leaves untimed (UNTIMED below).
3. Between corners of one mode: each clock-to-output and clock-tree arc is shorter at fast than at slow, and
   typical lies between them. A view written with several corners loaded breaks this, since the fast view then
   gets the slow corner's clock-to-output.
4. Each SDC (anoa_svc_MODE.sdc): both clocks, and set_driving_cell on the inputs, which the hand-off SDC keeps
   (only the Liberty views are written without it).

Exit 0 when all hold, 1 when a check fails, 2 when a view cannot be read.
"""

import argparse
import os
import re
import sys

DESIGN = "anoa_svc"
CORNERS = ("fast", "typical", "slow")
MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
# in both modes test_mode, held by case analysis, and the tdata bits that the interface ignores on the inputs and
# ties to zero on the output (interface, section "Ports"); in func also scan_en, held at 0, and the scan outputs,
# held low while test_mode is 0. The shift views leave scan_en free (flow/views.tcl), so it has arcs there.
IGNORED = {f"{bus}[{bit}]" for bus in ("s_axis_a_tdata", "s_axis_b_tdata", "m_axis_tdata") for bit in range(20, 24)}
UNTIMED = {
    "func": {"scan_en", "test_mode"} | {f"scan_out[{chain}]" for chain in range(16)} | IGNORED,
    "shift": {"test_mode"} | IGNORED,
}
# the Liberty file of each mode at a corner
LIBERTY = {"func": "{design}_{corner}.lib", "shift": "{design}_shift_{corner}.lib"}
SUPPLIES = {"VDD", "VSS"}


class ViewError(Exception):
    pass


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def span(values):
    low, high = min(values), max(values)
    return f"{low:7.1f}" if abs(high - low) < 0.05 else f"{low:7.1f} to {high:7.1f}"


# ---------------------------------------------------------------------------------------------------------- LEF

def read_lef(path):
    """{pin: {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}} and the block's (width, height)."""
    pins, size, pin, layer = {}, None, None, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        raise ViewError(f"{path}: no SIZE or no PIN")
    return pins, size


def sides(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    found = []
    if x0 <= 0.0005:
        found.append("west")
    if x1 >= width - 0.0005:
        found.append("east")
    if y0 <= 0.0005:
        found.append("south")
    if y1 >= height - 0.0005:
        found.append("north")
    return found


def check_lef(path, failures):
    pins, size = read_lef(path)
    print(f"{os.path.basename(path)}: {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    groups = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            print(f"  {name:18} {pin['use'].lower():7} {len(pin['shapes'])} shapes on {' '.join(layers)}")
            continue
        if not pin["shapes"]:
            failures.append(f"LEF: {name} has no shape")
            continue
        placed = {(shape[0], side) for shape in pin["shapes"] for side in sides(shape, size)}
        if len(placed) != 1:
            failures.append(f"LEF: {name} is on {sorted(placed) or 'no edge'}, not on one layer at one edge")
            continue
        layer, side = placed.pop()
        groups.setdefault(group_name(name), []).append((side, layer, pin["direction"]))
    for group, entries in groups.items():
        where = ", ".join(sorted({f"{side} {layer}" for side, layer, _ in entries}))
        directions = "/".join(sorted({direction for _, _, direction in entries}))
        print(f"  {group:18} {directions:7} {len(entries):3} on {where}")
    return pins


# ------------------------------------------------------------------------------------------------------ Liberty

def read_liberty(path):
    """The library as nested groups: {"type", "name", "attrs": {name: value}, "groups": [...]}."""
    root = {"type": "file", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    with open(path) as lib:
        for number, line in enumerate(lib, 1):
            text = line.strip()
            if not text:
                continue
            header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if header:
                group = {"type": header.group(1), "name": header.group(2), "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif text == "}":
                stack.pop()
                if not stack:
                    raise ViewError(f"{path}:{number}: unbalanced braces")
            else:
                simple = re.match(r"(\w+)\s*:\s*([^;]*);$", text)
                complex_ = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*;$', text)
                if simple:
                    stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip().strip('"')
                elif complex_:
                    stack[-1]["attrs"][complex_.group(1)] = complex_.group(2)
                else:
                    raise ViewError(f"{path}:{number}: not a Liberty statement: {text}")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    cells = [g for lib in root["groups"] for g in lib["groups"] if g["type"] == "cell" and g["name"] == DESIGN]
    if not cells:
        raise ViewError(f"{path}: no cell {DESIGN}")
    return cells[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def at_load(table, load):
    """The table's value at the load, interpolated (and extrapolated at the ends) along index_1."""
    values = numbers(table["attrs"]["values"])
    if "index_1" not in table["attrs"]:
        return values[0]
    index = numbers(table["attrs"]["index_1"])
    for i in range(len(index) - 1):
        if load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


def arcs(cell, load):
    """{pin: {"direction", "arcs": {(related, timing_type): worse of rise and fall}}}, buses expanded."""
    found = {}

    def visit(group, direction):
        for child in group["groups"]:
            if child["type"] == "bus":
                visit(child, child["attrs"].get("direction", direction))
            elif child["type"] == "pin":
                pin = found.setdefault(child["name"], {"direction": child["attrs"].get("direction", direction),
                                                       "arcs": {}})
                for timing in (g for g in child["groups"] if g["type"] == "timing"):
                    kind = timing["attrs"].get("timing_type", "combinational")
                    tables = [at_load(t, load) for t in timing["groups"]
                              if t["type"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                    if tables:
                        pick = min if kind.startswith("min_") else max
                        pin["arcs"][(timing["attrs"].get("related_pin", ""), kind)] = pick(tables)

    visit(cell, None)
    return found


def check_liberty(path, mode, lef_pins, load, failures):
    pins = arcs(read_liberty(path), load)
    corner = os.path.basename(path)[len(DESIGN) + 1:-len(".lib")]
    print(f"{os.path.basename(path)}: {len(pins)} pins, arcs at {load:g} fF")
    for name in sorted(set(lef_pins) - set(pins)):
        failures.append(f"{corner}: {name} is in the LEF and not in the Liberty")
    for name in sorted(set(pins) - set(lef_pins)):
        failures.append(f"{corner}: {name} is in the Liberty and not in the LEF")
    for name in sorted(set(pins) & set(lef_pins)):
        if name not in SUPPLIES and pins[name]["direction"] != lef_pins[name]["direction"]:
            failures.append(f"{corner}: {name} is {pins[name]['direction']} in the Liberty and "
                            f"{lef_pins[name]['direction']} in the LEF")
    summary, untimed = {}, []
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if not pin["arcs"]:
            untimed.append(name)
            if name not in UNTIMED[mode]:
                failures.append(f"{corner}: {name} has no timing arc")
        for (related, kind), value in pin["arcs"].items():
            summary.setdefault((group_name(name), related, kind), []).append(value)
    for (group, related, kind), values in sorted(summary.items()):
        source = f"from {related}" if related else ""
        print(f"  {group:18} {kind:20} {source:13} {span(values)} ps  ({len(values)})")
    if untimed:
        print(f"  no arc: {' '.join(sorted(untimed))}")
    return pins


def check_corners(mode, views, failures):
    """Every clock-to-output and clock-tree arc of one mode grows from fast through typical to slow."""
    present = [corner for corner in CORNERS if corner in views]
    if "fast" not in present or "slow" not in present:
        return
    compared = 0
    for name, pin in views["slow"].items():
        for key, slow in pin["arcs"].items():
            if key[1] not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            values = [views[corner].get(name, {"arcs": {}})["arcs"].get(key) for corner in present]
            if None in values:
                failures.append(f"corners {mode}: {name} {key[1]} is missing at some corner")
                continue
            compared += 1
            if values != sorted(values) or values[0] >= values[-1]:
                failures.append(f"corners {mode}: {name} {key[1]} is not shortest at fast: "
                                + ", ".join(f"{c} {v:.1f}" for c, v in zip(present, values)))
    print(f"corners {mode} {', '.join(present)}: {compared} clock-to-output and clock-tree arcs compared")


# ---------------------------------------------------------------------------------------------------------- SDC

def check_sdc(path, failures):
    mode = os.path.basename(path)[len(DESIGN) + 1:-len(".sdc")]
    with open(path) as sdc:
        text = sdc.read()
    clocks = re.findall(r"create_clock -name (\S+) -period (\S+)", text)
    print(f"{os.path.basename(path)}: clocks {', '.join(f'{n} {float(p):g} ps' for n, p in clocks)}, "
          f"{text.count('set_input_delay')} input and {text.count('set_output_delay')} output delays, "
          f"{text.count('set_driving_cell')} driving cells")
    for clock in CLOCKS:
        if clock not in dict(clocks):
            failures.append(f"{mode}: no clock {clock}")
    if "set_driving_cell" not in text:
        failures.append(f"{mode}: no set_driving_cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="the folder of the views")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF for the printed arcs")
    args = parser.parse_args()
    failures = []
    try:
        lef_pins = check_lef(os.path.join(args.views, f"{DESIGN}.lef"), failures)
        for mode in MODES:
            views = {}
            for corner in CORNERS:
                path = os.path.join(args.views, LIBERTY[mode].format(design=DESIGN, corner=corner))
                if os.path.exists(path):
                    views[corner] = check_liberty(path, mode, lef_pins, args.load, failures)
                else:
                    failures.append(f"no {mode} Liberty view at {corner}")
            check_corners(mode, views, failures)
        for mode in MODES:
            path = os.path.join(args.views, f"{DESIGN}_{mode}.sdc")
            if os.path.exists(path):
                check_sdc(path, failures)
            else:
                failures.append(f"no SDC of mode {mode}")
    except (OSError, ValueError, KeyError, IndexError, ViewError) as error:
        print(f"views: cannot read: {error}")
        return 2
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"views: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
