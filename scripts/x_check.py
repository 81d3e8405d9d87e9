#!/usr/bin/env python3
"""Four-state check of a gate netlist of anoa_svc under Icarus: no control output unknown after reset.

    python3 scripts/x_check.py NETLIST [--out DIR] [--seeds N]

Icarus 13 cannot elaborate the RTL (a variable index into a packed array of two or more packed dimensions,
followed by a further select, is taken for a constant expression), so the check runs on a gate netlist: the
synthesized one (build/flow/1_synth.v, scan_out tied low there) or one written from the placed or routed
database (scan_out stitched, so in func mode it shows the last flop of each chain). Cell models are written by
yosys from the ASAP7 Liberty files under build/ (scripts/gatesim.py); the clock gate and the SRAM are the
project's models in tb/models/. The bench is tb/x_check_tb.sv.

For every unknown output bit the register behind it is named, with the kind of flop that synthesis made of it
(yosys names a register with a reset $_SDFF*_ or $_SDFFE*_ and one without $_DFF_P_ or $_DFFE_PP_). With
--seeds N the same netlist is also run two-valued under Verilator from N random initial states: an output bit
that differs between them depends on the initial state (a register without reset, a real finding), and one that
is the same in all of them was unknown in Icarus only through the pessimism of the gate models.

Exit 0 when every checked output is known at every sample and the stripe ran as planned, 1 when an output is
unknown, 2 when the check cannot run or the traffic did not run.
"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402
import scan_flush  # noqa: E402
from gatesim import ToolError  # noqa: E402

PORTS = {"s_axis_a_tready": ["s_axis_a_tready"], "s_axis_b_tready": ["s_axis_b_tready"],
         "m_axis_tvalid": ["m_axis_tvalid"], "m_axis_tuser": ["m_axis_tuser[0]", "m_axis_tuser[1]"],
         "m_axis_tlast": ["m_axis_tlast"], "scan_out": [f"scan_out[{i}]" for i in range(16)],
         "m_axis_tdata while m_axis_tvalid": [f"m_axis_tdata[{i}]" for i in range(24)],
         "ring_out_valid": ["ring_out_valid"],
         "ring_out_data while ring_out_valid": [f"ring_out_data[{i}]" for i in range(8)]}
LINE = re.compile(r"^X CHECK (FAIL|NOTE) (.+?)(?: bit (\d+))?: unknown at (\d+) of (\d+) (\w+) samples, "
                  r"first at cycle (\d+), last at cycle (\d+)$")


def register_behind(design, port):
    """The register that drives an output port, through buffers and inverters, or what drives it instead."""
    net = port
    for _ in range(50):
        driver = design.drivers.get(net)
        if driver is None:
            return f"no driver on {net}"
        if driver[0] == "port":
            return f"input port {driver[1]}"
        instance, pin = driver
        kind = design.cell_kind(instance)
        if kind[0] in ("buffer", "inverter"):
            net = design.pin_net(instance, kind[1])
            continue
        cell = design.netlist.instances[instance][0]
        if kind[0] in ("scan_flop", "other_flop"):
            flop = re.search(r"\$(_[A-Z]*DFF[A-Z]*_[A-Z0-9]*_)\s*$", instance)
            made = ""
            if flop:
                reset = flop.group(1).startswith(("_SDFF", "_DFFSR", "_ADFF", "_SDFFE", "_SDFFCE"))
                made = f", made as {flop.group(1)} ({'with' if reset else 'no'} reset)"
            return f"register {instance.lstrip(chr(92))} ({cell}{made})"
        return f"{instance} ({cell}/{pin})"
    return "a loop of buffers"


def run_icarus(netlist, models, folder, bench):
    model_files = gatesim.write_model_file(models, netlist.used_cells(), netlist.path,
                                           os.path.join(folder, "cells.v"))
    image = os.path.join(folder, "x_check_tb.vvp")
    started = time.time()
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "x_check_tb", bench, os.path.abspath(netlist.path)]
                + model_files, os.path.join(folder, "compile.log"), what="iverilog")
    built = time.time()
    log = os.path.join(folder, "simulate.log")
    gatesim.run(["vvp", "-n", image], log, cwd=gatesim.PROJECT, what="vvp")
    print(f"x check: icarus build {built - started:.1f} s, simulation {time.time() - built:.1f} s")
    return open(log).read()


def run_seeds(netlist, models, folder, bench, seeds, threads):
    """Two-valued runs from random initial states; returns the samples of each run, by (domain, cycle)."""
    os.makedirs(folder, exist_ok=True)
    model_files = gatesim.write_model_file(models, netlist.used_cells(), netlist.path,
                                           os.path.join(folder, "cells.v"))
    objects = os.path.join(folder, "verilator")
    started = time.time()
    gatesim.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "x_check_tb",
                 "-j", str(threads), "--Mdir", objects, "-CFLAGS", "-O1", "--output-split", "20000",
                 "-o", "x_check_tb", bench, os.path.abspath(netlist.path)] + model_files,
                os.path.join(folder, "verilator_compile.log"), what="verilator")
    print(f"x check: verilator build {time.time() - started:.1f} s")
    dumps = []
    for seed in range(1, seeds + 1):
        dump = os.path.join(folder, f"seed_{seed}.txt")
        gatesim.run([os.path.join(objects, "x_check_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                     f"+dump={dump}"], os.path.join(folder, f"seed_{seed}.log"), cwd=gatesim.PROJECT,
                    what=f"the verilated bench, seed {seed}")
        for line in open(os.path.join(folder, f"seed_{seed}.log")):
            if line.startswith(("x check: ", "X CHECK BENCH ERROR")):
                print(f"x check: random start {seed}: {line.strip().removeprefix('x check: ')}")
        samples = {}
        for line in open(dump):
            domain, cycle, values = line.split(None, 2)
            samples[(domain, int(cycle))] = values.split()
        dumps.append(samples)
    return dumps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", default=None)
    parser.add_argument("--seeds", type=int, default=0)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()
    started = time.time()
    if not os.path.isfile(args.netlist):
        raise ToolError(f"no netlist at {args.netlist}")
    name = os.path.splitext(os.path.basename(args.netlist))[0]
    folder = os.path.abspath(args.out or os.path.join(gatesim.PROJECT, "build", "x_check", name))
    os.makedirs(folder, exist_ok=True)
    models = gatesim.load_models(os.path.join(gatesim.PROJECT, "build", "models"))
    netlist = gatesim.Netlist(args.netlist)
    if netlist.top != "anoa_svc":
        raise ToolError(f"{args.netlist} holds module {netlist.top}, not anoa_svc")
    design = scan_flush.Design(netlist, models)
    cells = sum(1 for cell, _ in netlist.instances.values() if not gatesim.PHYSICAL.match(cell))
    print(f"x check: {args.netlist}: {cells} cells")
    bench = os.path.join(gatesim.PROJECT, "tb", "x_check_tb.sv")

    log = run_icarus(netlist, models, folder, bench)
    if "X CHECK DONE" not in log:
        raise ToolError(f"the bench did not finish (log {folder}/simulate.log)")
    unknown = []
    for line in log.splitlines():
        if line.startswith(("X CHECK", "x check:", "x_check:")) and line != "X CHECK DONE":
            print(line)
        match = LINE.match(line)
        if match:
            signal, bit = match.group(2), int(match.group(3) or 0)
            unknown.append((signal, bit, int(match.group(7)), int(match.group(8)), match.group(1) == "FAIL"))

    # what drives each unknown bit; bits of one signal with the same window are told together
    groups = {}
    family = {}
    for signal, bit, first, last, _ in unknown:
        behind = register_behind(design, PORTS[signal][bit])
        family[(signal, bit)] = re.sub(r"\[\d+\]", "[]", behind)
        groups.setdefault((signal, first, last, family[(signal, bit)]), []).append((bit, behind))
    for (signal, first, last, _), entries in groups.items():
        ports = [PORTS[signal][bit] for bit, _ in entries]
        behind = entries[0][1]
        if len(entries) == 1:
            print(f"x check: {ports[0]} unknown from cycle {first} to {last}: {behind}")
        else:
            print(f"x check: {len(entries)} bits of {signal} ({ports[0]} to {ports[-1]}) unknown from cycle {first} "
                  f"to {last}: {ports[0]} from {behind}, and the others from registers of that name with other indices")

    if unknown and args.seeds > 0:
        dumps = run_seeds(netlist, models, os.path.join(folder, "seeds"), bench, args.seeds, args.threads)
        order = list(PORTS)
        verdicts = {}
        for signal, bit, first, last, _ in unknown:
            domain = "r" if signal.startswith("ring") else "c"
            column = order.index(signal) - (7 if domain == "r" else 0)
            differing = 0
            compared = 0
            for (where, cycle), values in dumps[0].items():
                if where != domain or not first <= cycle <= last:
                    continue
                seen = {d[(where, cycle)][column] for d in dumps if (where, cycle) in d}
                bits = {int(v, 16) >> bit & 1 if v != "-" else None for v in seen} - {None}
                compared += 1 if bits else 0
                differing += len(bits) > 1
            verdict = ("depends on the initial state: a register without reset" if differing else
                       "the same from every initial state: pessimism of the gate models")
            key = (signal, first, last, differing > 0, family[(signal, bit)])
            verdicts.setdefault(key, []).append((bit, differing, compared, verdict))
        for (signal, first, last, _, _), entries in verdicts.items():
            bit, differing, compared, verdict = entries[0]
            if len(entries) == 1:
                what = PORTS[signal][bit]
                counts = f"differs at {differing} of {compared} samples"
            else:
                what = f"{len(entries)} bits of {signal} ({PORTS[signal][entries[0][0]]} to {PORTS[signal][entries[-1][0]]})"
                counts = f"differ at {sum(e[1] for e in entries)} of {sum(e[2] for e in entries)} bit samples"
            print(f"x check: {what}, unknown in cycles {first} to {last}, in {args.seeds} random starts "
                  f"{counts}: {verdict}")

    print(f"x check: {time.time() - started:.0f} s in all")
    failed = any(control for *_, control in unknown)
    if "X CHECK BENCH ERROR" in log:
        if failed:
            print("x check: the traffic did not run as planned either, which the unknown outputs can explain")
        else:
            raise ToolError("the traffic did not run as planned (see the lines above)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ToolError as error:
        print(f"x check: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:  # anything unforeseen is a failure to run, never a pass
        print(f"x check: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
