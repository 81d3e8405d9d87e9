#!/usr/bin/env python3
"""Broken variants of a gate netlist, written under build/, to show that the gate-level checks fail on them.

    python3 scripts/netlist_variant.py cut-si NETLIST OUT --chain 7 --flop 800
        the SI pin of flop 800 (counted from 1 at scan_in) of chain 7 is left unconnected
    python3 scripts/netlist_variant.py qn-elsewhere NETLIST OUT --chain 7 --flop 800
        the output of that flop drives a new net that nothing reads, so the next SI has no driver
    python3 scripts/netlist_variant.py unreset NETLIST OUT --output m_axis_tvalid
        the register behind the output port loses its reset: every reset input of the gates that feed only
        that register is tied to its value out of reset
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402
import scan_flush  # noqa: E402
from gatesim import ToolError  # noqa: E402


def instance_span(text, name):
    """Start and end of the statement of instance name in the netlist text."""
    token = re.escape(name) + (r"\s" if name.startswith("\\") else r"\b")
    match = re.search(r"^\s*\S+\s+" + token + r"\s*\(", text, re.M)
    if not match:
        raise ToolError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def net_text(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    replaced, count = re.subn(r"\." + pin + r"\s*\(([^()]*)\)", f".{pin}({net_text(net) if net else ''})", statement)
    if count != 1:
        raise ToolError(f"{name} has {count} connections of {pin}")
    return text[:start] + replaced + text[end:]


def declare(text, wire):
    """A new wire after the last port declaration."""
    match = list(re.finditer(r"^\s*(input|output)\b[^;]*;\n", text, re.M))
    if not match:
        raise ToolError("no port declarations")
    at = match[-1].end()
    return text[:at] + f" wire {wire};\n" + text[at:]


def chain_flop(netlist, models, chain, flop):
    design = scan_flush.Design(netlist, models)
    chains, _ = scan_flush.trace_chains(design)
    flops = chains[chain]["flops"]
    if chains[chain]["problem"] or not 1 <= flop <= len(flops):
        raise ToolError(f"chain {chain} has {len(flops)} traced flops ({chains[chain]['problem'] or 'whole'})")
    return design, flops[flop - 1]


def unreset(netlist, models, text, output):
    """Ties off the reset input of the gate in the D cone of the register that drives output."""
    design = scan_flush.Design(netlist, models)
    # the register behind the port, through buffers
    port_net = output
    register = None
    net = port_net
    for _ in range(20):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        instance, pin = driver
        kind = design.cell_kind(instance)
        if kind[0] in ("buffer", "inverter"):
            net = design.pin_net(instance, kind[1])
            continue
        if kind[0] == "scan_flop":
            register = instance
        break
    if register is None:
        raise ToolError(f"no register found behind {output}")

    # nets of the reset tree: the synchronisers' second stages hold the synchronised rst_n and ring_rst_n
    # (low in reset), and the registers reset and ring_reset the reset of the logic (high in reset)
    reset_nets = {}
    for name in netlist.instances:
        kind = design.cell_kind(name)
        if kind[0] != "scan_flop":
            continue
        if re.match(r"\\u_sync_(ring_)?reset\.(q|stage_2)\$", name):
            reset_nets[design.pin_net(name, kind[2])] = (name, 1 if kind[3] else 0)
        elif re.match(r"\\(ring_)?reset\$", name):
            reset_nets[design.pin_net(name, kind[2])] = (name, 0 if kind[3] else 1)
    if not reset_nets:
        raise ToolError("no reset registers found in the netlist")

    def reset_polarity(net):
        """None if net is not in a reset tree, else the value of net while the reset is active."""
        parity = 0
        for _ in range(50):
            if net in reset_nets:
                return reset_nets[net][1] ^ parity
            driver = design.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            instance, _ = driver
            kind = design.cell_kind(instance)
            if kind[0] not in ("buffer", "inverter"):
                return None
            parity ^= kind[0] == "inverter"
            net = design.pin_net(instance, kind[1])
        return None

    # the gates that feed only this register: each reset input among them is tied to its value out of reset
    ties = []
    pending = [design.pin_net(register, "D")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or len(design.loads.get(net, [])) != 1:
            continue
        instance, _ = driver
        if design.cell_kind(instance)[0] in ("scan_flop", "other_flop"):
            continue
        cell, pins = netlist.instances[instance]
        for pin in models[cell].inputs:
            source = pins.get(pin)
            if source is None:
                continue
            active = reset_polarity(source)
            if active is not None:
                ties.append((instance, cell, pin, source, 1 - active))
            else:
                pending.append(source)
    if not ties:
        raise ToolError(f"no reset input in the gates that feed only {register}")
    wires = {0: "x_check_no_reset_zero", 1: "x_check_no_reset_one"}
    for value in sorted({tie[4] for tie in ties}):
        text = declare(text, wires[value])
        text = text.replace(f" wire {wires[value]};\n", f" wire {wires[value]};\n assign {wires[value]} = 1'b{value};\n", 1)
    for instance, cell, pin, source, value in ties:
        text = reconnect(text, instance, pin, wires[value])
    told = "; ".join(f"pin {pin} of {instance} ({cell}) took {source} and is tied to {value}"
                     for instance, cell, pin, source, value in ties)
    return text, f"{output} is driven by {register}, which loses its reset: {told}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("mode", choices=("cut-si", "qn-elsewhere", "unreset"))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--flop", type=int, default=800)
    parser.add_argument("--output", default="m_axis_tvalid")
    args = parser.parse_args()
    if not os.path.abspath(args.out).startswith(os.path.join(gatesim.PROJECT, "build") + os.sep):
        raise ToolError("variants are written under build/ only")
    models = gatesim.load_models(os.path.join(gatesim.PROJECT, "build", "models"))
    netlist = gatesim.Netlist(args.netlist)
    text = open(args.netlist).read()
    if args.mode == "cut-si":
        _, flop = chain_flop(netlist, models, args.chain, args.flop)
        text = reconnect(text, flop, "SI", None)
        note = f"SI of {flop}, flop {args.flop} of chain {args.chain}, is unconnected"
    elif args.mode == "qn-elsewhere":
        design, flop = chain_flop(netlist, models, args.chain, args.flop)
        pin = design.cell_kind(flop)[2]
        text = declare(text, "scan_variant_dangling")
        text = reconnect(text, flop, pin, "scan_variant_dangling")
        note = f"{pin} of {flop}, flop {args.flop} of chain {args.chain}, drives scan_variant_dangling instead"
    else:
        text, note = unreset(netlist, models, text, args.output)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"// variant of {args.netlist}: {note}\n" + text)
    print(f"netlist variant: {args.out}: {note}")


if __name__ == "__main__":
    try:
        main()
    except ToolError as error:
        print(f"netlist variant: {error}", file=sys.stderr)
        sys.exit(2)
