"""Shared pieces of the project's gate-level simulations (scan flush and four-state check).

Cell models are written at run time by yosys from the ASAP7 Liberty files that flow/settings.tcl reads, into a
folder under build/, and are never committed. The clock gate and the SRAM come from tb/models/, because the
Liberty statetable of ICGx1 has no function that yosys can read and the kit's SRAM model ORs writes.
"""

import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PROJECT_MODELS = {
    "ICGx1_ASAP7_75t_R": os.path.join(PROJECT, "tb", "models", "ICGx1_ASAP7_75t_R.v"),
    "fakeram_256x64": os.path.join(PROJECT, "tb", "models", "fakeram_256x64.v"),
}
# cells with no logic: tap cells, fillers and decaps carry no pins in a written netlist
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class ToolError(Exception):
    """Anything that keeps a run from starting or finishing: the caller exits non-zero."""


def liberty_files():
    """The slow-corner Liberty files of settings.tcl (the functions are the same at every corner)."""
    nldm = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
        files.append(os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        raise ToolError(f"Liberty files missing (FLOW_HOME={FLOW_HOME}): {', '.join(missing)}")
    return files


def run(command, log, cwd=None, env=None, what=None):
    """Run a tool, with its output in log; a missing tool or a non-zero exit is a ToolError."""
    if shutil.which(command[0]) is None:
        raise ToolError(f"{command[0]} is not on PATH")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        with open(log) as source:
            tail = source.read().splitlines()[-15:]
        raise ToolError(f"{what or command[0]} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(tail))


def write_liberty_models(folder):
    """All cells of the Liberty files as Verilog, by yosys read_liberty; returns the path."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "asap7_liberty_cells.v")
    files = liberty_files()
    script = "".join(f"read_liberty -ignore_miss_func {f}; " for f in files) + f"write_verilog -noattr {path}"
    stamp = path + ".inputs"
    inputs = "\n".join(files + [script])
    if os.path.exists(path) and os.path.exists(stamp) and open(stamp).read() == inputs:
        return path
    run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys_models.log"), what="yosys read_liberty")
    with open(stamp, "w") as out:
        out.write(inputs)
    return path


def split_modules(text):
    """Module name -> its text, from a file of modules."""
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


class CellModel:
    """Ports and, for the Liberty cells, the assigns and flop updates of one yosys-written model."""

    def __init__(self, name, text, source):
        self.name = name
        self.source = source
        self.text = text
        self.inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)
        self.outputs = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)
        self.assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", text, re.M))
        # single-edge flops as yosys writes them: always @(posedge CLK) REG <= WIRE;
        self.flops = re.findall(r"always\s*@\(\s*(posedge|negedge)\s+(\w+)\s*\)\s*(\w+)\s*<=\s*(\w+)\s*;", text)
        self.sequential = "always" in text

    def value(self, name, values):
        """Two-valued evaluation of a wire from the given input and register values."""
        if name in values:
            return values[name]
        if name not in self.assigns:
            raise ToolError(f"{self.name}: {name} is neither an input nor an assigned wire")
        expression = self.assigns[name]
        expression = expression.replace("1'h0", "0").replace("1'h1", "1")
        if not re.fullmatch(r"[\w\s~&|^()]*", expression):
            raise ToolError(f"{self.name}: cannot evaluate '{expression}'")
        names = {word: self.value(word, values) for word in re.findall(r"[A-Za-z_]\w*", expression)}
        return eval(expression, {"__builtins__": {}}, names) & 1

    def unary(self):
        """'buffer' or 'inverter' for a one-input, one-output combinational cell, else None."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1 or not self.assigns:
            return None
        table = [self.value(self.outputs[0], {self.inputs[0]: a}) for a in (0, 1)]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))

    def scan_flop(self):
        """For a rising-edge scan flop (pins SI, SE, one output): (clock pin, output pin, inverts), else None.

        The state after an edge with SE = 1 must follow SI whatever D is; inverts tells whether the output shows
        SI or its complement."""
        if "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1 or not self.flops:
            return None
        edges = {edge for edge, _, _, _ in self.flops}
        clocks = {clock for _, clock, _, _ in self.flops}
        if edges != {"posedge"} or len(clocks) != 1:
            raise ToolError(f"{self.name}: scan flop with an unexpected clocking {self.flops}")
        clock = clocks.pop()
        if clock not in self.inputs:
            # a falling-edge flop: yosys clocks it on the complement of its pin
            return None
        shown = set()
        for si in (0, 1):
            for d in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({"SI": si, "SE": 1, "D": d})
                state = {reg: self.value(wire, values) for _, _, reg, wire in self.flops}
                shown.add((si, self.value(self.outputs[0], {**values, **state})))
        if shown == {(0, 0), (1, 1)}:
            return clock, self.outputs[0], False
        if shown == {(0, 1), (1, 0)}:
            return clock, self.outputs[0], True
        raise ToolError(f"{self.name}: with SE = 1 the output does not follow SI ({sorted(shown)})")


def load_models(folder):
    """Cell name -> CellModel for the Liberty cells and the project's models (which take precedence)."""
    models = {}
    path = write_liberty_models(folder)
    for name, text in split_modules(open(path).read()).items():
        models[name] = CellModel(name, text, path)
    for name, path in PROJECT_MODELS.items():
        text = open(path).read()
        found = split_modules(text)
        if name not in found:
            raise ToolError(f"{path} has no module {name}")
        models[name] = CellModel(name, found[name], path)
    return models


def write_model_file(models, used, netlist, path):
    """One file with the models of the cells that the netlist uses; physical cells get empty modules."""
    parts = [f"// cell models for {netlist}, written by scripts/gatesim.py: do not commit\n"]
    liberty = {}
    missing = []
    for cell in sorted(used):
        model = models.get(cell)
        if model is None:
            if PHYSICAL.match(cell) and used[cell] == 0:
                parts.append(f"module {cell}();\nendmodule\n")
                continue
            missing.append(cell)
        elif model.source in PROJECT_MODELS.values():
            continue
        else:
            if model.sequential is False and not model.assigns and model.outputs:
                missing.append(f"{cell} (no function in Liberty)")
                continue
            liberty[cell] = model
    if missing:
        raise ToolError("no simulation model for: " + ", ".join(missing))
    for model in liberty.values():
        parts.append(model.text + "\n")
    with open(path, "w") as out:
        out.write("".join(parts))
    files = [path]
    for cell, model_path in PROJECT_MODELS.items():
        if cell in used:
            files.append(model_path)
    return files


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.S)


class Netlist:
    """A flat structural netlist as OpenROAD or yosys writes it: one module, cell instances with named pins."""

    def __init__(self, path):
        self.path = path
        self.ports = {}        # port bit -> 'input' or 'output'
        self.instances = {}    # name -> (cell, {pin: net or list of nets})
        self.assigns = []      # (left bit, right bit or constant)
        self.top = None
        self._parse(open(path).read())

    def _parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*", "(*"))]
        position = 0
        ranges = {}

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token != value:
                raise ToolError(f"{self.path}: expected '{value}', found '{token}' near token {position}")

        def net():
            token = take()
            if token == "{":
                items = []
                while True:
                    items.extend(net())
                    token = take()
                    if token == "}":
                        return items
                    if token != ",":
                        raise ToolError(f"{self.path}: bad concatenation near '{token}'")
            if re.match(r"\d+'", token):
                return [token]
            name = token
            if position < len(tokens) and tokens[position] == "[":
                take()
                high = take()
                token = take()
                if token == ":":
                    low = take()
                    expect("]")
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                if token != "]":
                    raise ToolError(f"{self.path}: bad select of {name}")
                return [f"{name}[{high}]"]
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                self.top = take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                bounds = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    bounds = (high, low)
                while True:
                    name = take()
                    if bounds:
                        ranges[name] = bounds
                    if token != "wire":
                        if bounds:
                            step = -1 if bounds[0] >= bounds[1] else 1
                            for i in range(bounds[0], bounds[1] + step, step):
                                self.ports[f"{name}[{i}]"] = token
                        else:
                            self.ports[name] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = net()
                expect("=")
                right = net()
                expect(";")
                if len(left) != len(right):
                    raise ToolError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                break
            else:
                cell = token
                name = take()
                if name == "#":
                    raise ToolError(f"{self.path}: parameterised instance of {cell}")
                expect("(")
                pins = {}
                if tokens[position] == ")":
                    take()
                else:
                    while True:
                        expect(".")
                        pin = take()
                        expect("(")
                        if tokens[position] == ")":
                            take()
                            pins[pin] = None
                        else:
                            nets = net()
                            expect(")")
                            pins[pin] = nets[0] if len(nets) == 1 else nets
                        separator = take()
                        if separator == ")":
                            break
                        if separator != ",":
                            raise ToolError(f"{self.path}: bad pin list of {name}")
                expect(";")
                if name in self.instances:
                    raise ToolError(f"{self.path}: instance {name} twice")
                self.instances[name] = (cell, pins)
        if self.top is None:
            raise ToolError(f"{self.path}: no module")

    def used_cells(self):
        """Cell name -> number of connected pins over all its instances."""
        used = {}
        for cell, pins in self.instances.values():
            used[cell] = used.get(cell, 0) + sum(1 for net in pins.values() if net is not None)
        return used

    def connectivity(self, models):
        """Net -> driver (instance, pin) or ('port', name), and net -> loads [(instance, pin)]."""
        drivers = {}
        loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                drivers[bit] = ("port", bit)
        for name, (cell, pins) in self.instances.items():
            model = models.get(cell)
            outputs = set(model.outputs) if model else set()
            for pin, nets in pins.items():
                if nets is None:
                    continue
                for net in (nets if isinstance(nets, list) else [nets]):
                    if pin in outputs:
                        if net in drivers:
                            raise ToolError(f"net {net} has two drivers: {drivers[net]} and {name}/{pin}")
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        return drivers, loads


def fail_exit(message, code=2):
    print(message, file=sys.stderr)
    sys.exit(code)
