"""Scan chains of a routed netlist, traced from each scan_in bit to its scan_out bit."""

import re
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
CONSTANT = re.compile(r"^(\d+)'[bB]([01xz_]+)$")


class NetlistError(Exception):
    pass


def split_names(text):
    """Names of a declaration or concatenation, escaped names kept whole."""
    return re.findall(r"\\\S+|[^\s,]+", text)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.buses = {}
        self.directions = {}
        self.instances = {}
        self.connections = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(*declaration.groups())
            elif not statement.startswith("assign"):
                self.instance(statement)

    def declare(self, kind, high, low, names):
        for name in split_names(names):
            if high is not None:
                self.buses[name] = (int(high), int(low))
            if kind != "wire":
                self.directions[name] = kind

    def bits(self, expression):
        """Bit nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_names(expression.strip("{}")):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"'{digit}" for digit in digits]
        select = re.match(r"^(\\\S+|[^\s\[]+)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if select:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
        if expression in self.buses:
            high, low = self.buses[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def instance(self, statement):
        head = re.match(r"^(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise NetlistError(f"{self.name}: cannot read '{statement[:80]}'")
        master, name, connections = head.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            nets = self.bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            self.connections.setdefault(net, []).append((name, pin))

    def port_bits(self, port):
        if port in self.buses:
            return self.bits(port)
        return [port]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


def read_cell_pins(model_files):
    """Input and output pins of every kit cell, by its name without the Vt suffix."""
    cells = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            name = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
            pins = {"input": set(), "output": set()}
            for statement in match.group(3).split(";"):
                declaration = DECLARATION.match(statement.strip())
                if declaration and declaration.group(1) in pins:
                    pins[declaration.group(1)].update(split_names(declaration.group(4)))
            cells[name] = pins
    return cells


class ChainTracer:
    """Follows a scan path through buffers, inverters, lockup latches, scan flops and the ports of lower modules."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.cache = {}

    def kind(self, master):
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if master in self.modules:
            return "module", None
        pins = self.cells.get(base)
        if pins is None:
            return "unknown", None
        if "SI" in pins["input"]:
            return "flop", pins["output"]
        if re.match(r"^(INV|CKINV)", base):
            return "inverter", pins["output"]
        if re.match(r"^(BUF|HB)", base):
            return "buffer", pins["output"]
        if re.match(r"^DLL", base):
            return "latch", pins["output"]
        return "other", pins["output"]

    def next_steps(self, module, net):
        """Places where the chain goes on from a net: flops, lower modules' scan inputs and scan_out."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.sub(r"\[\d+\]$", "", current)
            if port == "scan_out" and module.directions.get(port) == "output":
                found.append(("out", current, inversions))
            for instance, pin in module.connections.get(current, []):
                master, pins = module.instances[instance]
                kind, outputs = self.kind(master)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind == "module" and re.match(r"^scan_in\[\d+\]$", pin):
                    found.append(("down", (instance, pin), inversions))
                elif kind in ("buffer", "inverter") or (kind == "latch" and pin == "D"):
                    step = 1 if kind == "inverter" else 0
                    for output in outputs:
                        if output in pins:
                            pending.append((pins[output], inversions + step))
        return found

    def trace(self, module_name, start_port):
        """The scan_out bit that a scan_in bit of a module reaches, with the flops, inversions and lower
        instances on the way."""
        key = (module_name, start_port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net, flops, inversions = start_port, 0, 0
        visited = set()
        through = []
        while True:
            steps = self.next_steps(module, net)
            if len(steps) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
                raise NetlistError(f"{module_name}: from {start_port}, net {net} leads to {where} after {flops} flops")
            kind, target, step = steps[0]
            inversions += step
            if kind == "out":
                result = (target, flops, inversions % 2, through)
                self.cache[key] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"{module_name}: from {start_port}, the chain loops at {target}")
                visited.add(target)
                master, pins = module.instances[target]
                outputs = sorted(self.kind(master)[1])
                output = next((pin for pin in outputs if pin in pins), None)
                if output is None:
                    raise NetlistError(f"{module_name}: scan flop {target} drives nothing")
                flops += 1
                inversions += 1 if output.endswith("N") else 0
                net = pins[output]
                continue
            instance, pin = target
            master, pins = module.instances[instance]
            end, inner_flops, inner_inversions, inner_through = self.trace(master, pin)
            through = through + [f"{instance}/{pin}"] + inner_through
            flops += inner_flops
            inversions += inner_inversions
            if end not in pins:
                raise NetlistError(f"{module_name}: {instance}/{end} is not connected")
            net = pins[end]

