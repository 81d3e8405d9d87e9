#!/usr/bin/env python3
"""Scan flush through every chain of a gate netlist of anoa_svc.

    python3 scripts/scan_flush.py NETLIST [--sim verilator|icarus] [--out DIR]

1. The netlist is traced from each scan_in[i] through buffers and inverters to the SI pin of the next scan flop and
   on from that flop's output, until scan_out[i]. This gives each chain's length and its inversion parity (every
   SDFH stage inverts, and so does every inverter on the way), and checks that each flop's SE comes from scan_en
   without inversion, that chains 0 to 14 are clocked from clk and chain 15 from ring_clk (through buffers and
   clock gates), that every flop of the netlist is on exactly one chain, and that chains 0 to 14 differ in length
   by at most one flop, as flow/global_place.tcl stitches them.
2. tb/scan_flush_tb.sv shifts a random pattern through all 16 chains in mode shift (scan_en = 1, test_mode = 1),
   clk at 10 ns and ring_clk at 13 ns, and records scan_out before every rising edge of each clock.
3. Each scan_out must show its scan_in after exactly the traced length, with the traced parity, over a window of
   at least 512 cycles. A chain that fails is described by what the simulation shows instead (the length and
   parity that would fit, a stuck value, unknown values, or no fit).

Exit 0 when all 16 chains pass, 1 when a chain fails, 2 when the check cannot run.
"""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402
from gatesim import ToolError  # noqa: E402

CHAINS = 16
CORE_CHAINS = 15
WINDOW = 256
CLOCK_OF_CHAIN = ["clk"] * CORE_CHAINS + ["ring_clk"]


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers, self.loads = netlist.connectivity(models)
        self.kind = {}
        for cell in netlist.used_cells():
            model = models.get(cell)
            if model is None:
                continue
            unary = model.unary()
            if unary:
                self.kind[cell] = (unary, model.inputs[0], model.outputs[0])
            elif "GCLK" in model.outputs and "CLK" in model.inputs:
                self.kind[cell] = ("clock_gate", "CLK", "GCLK")
            else:
                scan = model.scan_flop()
                if scan:
                    self.kind[cell] = ("scan_flop",) + scan
                elif model.sequential and cell not in gatesim.PROJECT_MODELS:
                    self.kind[cell] = ("other_flop",)
        # an assign is a buffer from its right side to its left side
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias.setdefault(right, []).append(left)
        self.alias_of = {left: right for left, right in netlist.assigns}

    def cell_kind(self, instance):
        return self.kind.get(self.netlist.instances[instance][0], (None,))

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def forward(self, net):
        """Scan inputs and output ports reached from net through buffers, inverters and assigns.

        Returns [(instance, parity)] of SI pins and [(port, parity)]."""
        flops, ports = [], []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                ports.append((net, parity))
            for alias in self.alias.get(net, []):
                pending.append((alias, parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.cell_kind(instance)
                if kind[0] == "scan_flop" and pin == "SI":
                    flops.append((instance, parity))
                elif kind[0] in ("buffer", "inverter") and pin == kind[1]:
                    out = self.pin_net(instance, kind[2])
                    if out is not None:
                        pending.append((out, parity ^ (kind[0] == "inverter")))
                elif self.netlist.instances[instance][0].startswith("AND2x") and pin in ("A", "B"):
                    # the output gate passes the chain when its other input is test_mode, high in shift mode
                    other = self.pin_net(instance, "B" if pin == "A" else "A")
                    out = self.pin_net(instance, "Y")
                    if other is not None and out is not None and self.source(other, False)[:2] == ("test_mode", 0):
                        pending.append((out, parity))
        return flops, ports

    def source(self, net, through_gates):
        """The input port behind net through buffers, inverters, assigns (and clock gates), with its parity."""
        parity = 0
        hops = 0
        while hops < 10000:
            hops += 1
            if net in self.alias_of:
                net = self.alias_of[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity, f"net {net} has no driver"
            if driver[0] == "port":
                return driver[1], parity, None
            instance, pin = driver
            kind = self.cell_kind(instance)
            if kind[0] in ("buffer", "inverter") or (through_gates and kind[0] == "clock_gate"):
                parity ^= kind[0] == "inverter"
                net = self.pin_net(instance, kind[1])
                if net is None:
                    return None, parity, f"{instance} has no {kind[1]}"
                continue
            return None, parity, f"driven by {instance} ({self.netlist.instances[instance][0]}/{pin})"
        return None, parity, "loop"


def trace_chains(design):
    """Each chain's flops and parity from the netlist, and the structural failures."""
    failures = []
    chains = []
    owner = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        parity = 0
        net = start
        problem = None
        if design.netlist.ports.get(start) != "input" or design.netlist.ports.get(end) != "output":
            problem = f"ports {start} and {end} are not both in the netlist"
        while problem is None:
            reached, ports = design.forward(net)
            ends = [(p, q) for p, q in ports if p == end]
            others = [p for p, q in ports if p.startswith("scan_out[") and p != end]
            if others:
                problem = f"the net after {flops[-1] if flops else start} reaches {', '.join(others)}"
            elif ends and reached:
                problem = f"the net after {flops[-1] if flops else start} reaches both {end} and SI of {reached[0][0]}"
            elif ends:
                parity ^= ends[0][1]
                break
            elif len(reached) != 1:
                after = flops[-1] if flops else start
                if not reached:
                    problem = f"broken after flop {len(flops)} ({after}): its output net {net} reaches no SI pin and not {end}"
                else:
                    names = ", ".join(r[0] for r in reached[:4])
                    problem = f"fork after flop {len(flops)} ({after}): net {net} reaches the SI pins of {names}"
            else:
                instance, hop_parity = reached[0]
                if instance in owner:
                    problem = f"flop {instance} is reached a second time (chain {owner[instance]})"
                    break
                owner[instance] = chain
                kind = design.cell_kind(instance)
                parity ^= hop_parity ^ kind[3]
                flops.append(instance)
                net = design.pin_net(instance, kind[2])
                if net is None:
                    problem = f"broken at flop {len(flops)} ({instance}): its {kind[2]} is not connected"
        chains.append({"chain": chain, "flops": flops, "parity": parity, "problem": problem})

    # every flop on one chain, with its scan enable and its clock
    clock_of_net = {}
    other, orphans = [], []
    bad_enable, bad_clock = {}, {}
    for name, (cell, pins) in design.netlist.instances.items():
        kind = design.kind.get(cell, (None,))
        if kind[0] == "other_flop":
            other.append(f"{name} ({cell})")
        if kind[0] != "scan_flop":
            continue
        if name not in owner:
            orphans.append(name)
            continue
        chain = owner[name]
        port, parity, why = design.source(pins.get("SE"), through_gates=False)
        if port != "scan_en" or parity:
            bad_enable.setdefault(chain, []).append(f"{name} ({why or f'{port}, inverted'})")
        clock_net = pins.get(kind[1])
        if clock_net not in clock_of_net:
            clock_of_net[clock_net] = design.source(clock_net, through_gates=True)
        port, parity, why = clock_of_net[clock_net]
        if port != CLOCK_OF_CHAIN[chain] or parity:
            bad_clock.setdefault(chain, []).append(f"{name} ({port or why}{', inverted' if parity else ''})")
    for chain, names in sorted(bad_enable.items()):
        failures.append(f"chain {chain}: SE of {len(names)} flops is not scan_en: {', '.join(names[:3])}")
    for chain, names in sorted(bad_clock.items()):
        failures.append(f"chain {chain}: {len(names)} flops are not clocked from {CLOCK_OF_CHAIN[chain]}: "
                        f"{', '.join(names[:3])}")
    if other:
        failures.append(f"{len(other)} flops are not rising-edge scan flops, so on no chain: {', '.join(other[:5])}")
    if orphans:
        failures.append(f"{len(orphans)} scan flops are on no traced chain: {', '.join(orphans[:5])}"
                        f"{' ...' if len(orphans) > 5 else ''}")
    lengths = [len(c["flops"]) for c in chains[:CORE_CHAINS] if not c["problem"]]
    if len(lengths) == CORE_CHAINS and max(lengths) - min(lengths) > 1:
        failures.append(f"chains 0 to {CORE_CHAINS - 1} are {min(lengths)} to {max(lengths)} flops long, "
                        "while the stitch balances them within one flop")
    return chains, failures


def simulate(args, netlist, models, chains, folder):
    """Runs tb/scan_flush_tb.sv and returns the recorded scan_out bits per chain, and the patterns."""
    core_flops = sum(1 for c in chains[:CORE_CHAINS] for _ in c["flops"])
    core_length = max([len(c["flops"]) for c in chains[:CORE_CHAINS]] + [core_flops // CORE_CHAINS + 1])
    ring_length = len(chains[CORE_CHAINS]["flops"])
    lengths = {"c": core_length + 2 * WINDOW, "r": ring_length + 2 * WINDOW}
    if max(lengths.values()) > 65536:
        raise ToolError(f"chains of {max(lengths.values())} cycles do not fit the bench's 65,536 pattern words")

    generator = random.Random(args.seed)
    patterns = {"c": [generator.getrandbits(CORE_CHAINS) for _ in range(lengths["c"])],
                "r": [generator.getrandbits(1) for _ in range(lengths["r"])]}
    files = {}
    for domain, words in patterns.items():
        files[domain] = os.path.join(folder, f"pattern_{domain}.hex")
        with open(files[domain], "w") as out:
            out.write("".join(f"{word:0{4 if domain == 'c' else 1}x}\n" for word in words))

    model_files = gatesim.write_model_file(models, netlist.used_cells(), netlist.path,
                                           os.path.join(folder, "cells.v"))
    bench = os.path.join(gatesim.PROJECT, "tb", "scan_flush_tb.sv")
    sources = [bench, os.path.abspath(netlist.path)] + [os.path.abspath(f) for f in model_files]
    trace = os.path.join(folder, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    plusargs = [f"+core_pattern={files['c']}", f"+ring_pattern={files['r']}", f"+core_cycles={lengths['c']}",
                f"+ring_cycles={lengths['r']}", f"+trace={trace}"]
    started = time.time()
    if args.sim == "verilator":
        objects = os.path.join(folder, "verilator")
        gatesim.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
                     "--top-module", "scan_flush_tb", "-j", str(args.threads), "--Mdir", objects,
                     "-CFLAGS", "-O1", "--output-split", "20000", "-o", "scan_flush_tb"] + sources,
                    os.path.join(folder, "compile.log"), what="verilator")
        built = time.time()
        gatesim.run([os.path.join(objects, "scan_flush_tb"), "+verilator+rand+reset+2",
                     f"+verilator+seed+{args.seed}"] + plusargs,
                    os.path.join(folder, "simulate.log"), what="the verilated bench")
    else:
        image = os.path.join(folder, "scan_flush_tb.vvp")
        gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb"] + sources,
                    os.path.join(folder, "compile.log"), what="iverilog")
        built = time.time()
        gatesim.run(["vvp", "-n", image] + plusargs, os.path.join(folder, "simulate.log"), what="vvp")
    finished = time.time()
    print(f"scan flush: {args.sim} build {built - started:.1f} s, simulation {finished - built:.1f} s "
          f"({lengths['c']} clk and {lengths['r']} ring_clk cycles)")

    log = open(os.path.join(folder, "simulate.log")).read()
    if "SCAN FLUSH BENCH DONE" not in log:
        raise ToolError(f"the bench did not finish (log {folder}/simulate.log)")
    recorded = {"c": {}, "r": {}}
    for line in open(trace):
        domain, cycle, applied, seen = line.split()
        recorded[domain][int(cycle)] = (applied, seen)
    for domain in ("c", "r"):
        if sorted(recorded[domain]) != list(range(lengths[domain])):
            raise ToolError(f"the trace of {domain} holds {len(recorded[domain])} of {lengths[domain]} cycles")
        width = CORE_CHAINS if domain == "c" else 1
        for cycle, (applied, _) in recorded[domain].items():
            if int(applied, 2) != patterns[domain][cycle] or len(applied) != width:
                raise ToolError(f"the bench applied {applied} at {domain} cycle {cycle}, "
                                f"not {patterns[domain][cycle]:0{width}b}")

    streams = []
    for chain in range(CHAINS):
        domain, bit = ("c", chain) if chain < CORE_CHAINS else ("r", 0)
        width = CORE_CHAINS if domain == "c" else 1
        inputs = [(patterns[domain][k] >> bit) & 1 for k in range(lengths[domain])]
        outputs = [recorded[domain][k][1][width - 1 - bit] for k in range(lengths[domain])]
        streams.append((inputs, outputs))
    return streams


def judge(inputs, outputs, length, parity):
    """None when scan_out shows scan_in after length cycles with parity over the whole window, else a reason."""
    cycles = len(outputs)
    if length is not None and length < cycles - WINDOW:
        wrong = [k for k in range(length, cycles) if outputs[k] != str(inputs[k - length] ^ parity)]
        if not wrong:
            return None, cycles - length
        first = f"first at cycle {wrong[0]}"
    else:
        wrong, first = None, "no traced length"
    # what the simulation shows instead
    tail = outputs[cycles - WINDOW:]
    if any(v not in "01" for v in tail):
        shown = f"scan_out is unknown in {sum(v not in '01' for v in tail)} of the last {WINDOW} cycles"
    elif len(set(tail)) == 1:
        shown = f"scan_out is stuck at {tail[0]} over the last {WINDOW} cycles"
    else:
        fits = []
        for delay in range(0, cycles - WINDOW + 1):
            for flip in (0, 1):
                if all(outputs[k] == str(inputs[k - delay] ^ flip) for k in range(cycles - WINDOW, cycles)):
                    fits.append((delay, flip))
        if fits:
            shown = "scan_out behaves as a chain of " + " or ".join(
                f"{d} flops with parity {'inverted' if f else 'true'}" for d, f in fits[:3])
        else:
            shown = "scan_out follows scan_in at no delay"
    count = f"{len(wrong)} wrong cycles, {first}; " if wrong else ""
    return f"{count}{shown}", 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--out", default=None, help="work folder (default build/scan_flush/<netlist name>)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()

    started = time.time()
    name = os.path.splitext(os.path.basename(args.netlist))[0]
    folder = os.path.abspath(args.out or os.path.join(gatesim.PROJECT, "build", "scan_flush", name))
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(args.netlist):
        raise ToolError(f"no netlist at {args.netlist}")
    models = gatesim.load_models(os.path.join(gatesim.PROJECT, "build", "models"))
    netlist = gatesim.Netlist(args.netlist)
    if netlist.top != "anoa_svc":
        raise ToolError(f"{args.netlist} holds module {netlist.top}, not anoa_svc")
    design = Design(netlist, models)
    chains, failures = trace_chains(design)
    cells = sum(1 for cell, _ in netlist.instances.values() if not gatesim.PHYSICAL.match(cell))
    flops = sum(len(c["flops"]) for c in chains)
    print(f"scan flush: {args.netlist}: {cells} cells, {flops} flops on the traced chains "
          f"(trace {time.time() - started:.1f} s)")

    streams = simulate(args, netlist, models, chains, folder)
    passed = 0
    for chain, (inputs, outputs) in zip(chains, streams):
        length = None if chain["problem"] else len(chain["flops"])
        reason, compared = judge(inputs, outputs, length, chain["parity"])
        label = f"chain {chain['chain']:2d} on {CLOCK_OF_CHAIN[chain['chain']]:8s}"
        if length is None:
            print(f"FAIL  {label}: netlist trace: {chain['problem']}; simulation: {reason}")
        elif reason:
            print(f"FAIL  {label}: {length} flops, parity {'inverted' if chain['parity'] else 'true'} in the netlist; "
                  f"simulation: {reason}")
        else:
            passed += 1
            print(f"PASS  {label}: {length} flops, scan_out = {'!' if chain['parity'] else ''}scan_in "
                  f"{length} cycles earlier in all {compared} cycles compared")
    for failure in failures:
        print(f"FAIL  netlist: {failure}")
    failed = CHAINS - passed + len(failures)
    print(f"scan flush: {time.time() - started:.0f} s in all")
    print(f"scan_flush: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ToolError as error:
        print(f"scan flush: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:  # anything unforeseen is a failure to run, never a pass
        print(f"scan flush: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
