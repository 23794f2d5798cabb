# Gate netlists for the metal-only ECO
import gzip
import hashlib
import random
import re

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# Liberty functions
def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _python_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", function)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
            previous_operand = False
            continue
        if token == "'":
            raise ValueError("postfix negation in " + function)
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token in "()":
            out.append(token)
        else:
            out.append("v_" + token)
        previous_operand = token == ")" or re.match(r"[A-Za-z_01]", token) is not None
    return " ".join(out)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False

    def next_evaluator(self, data):
        # the first state variable with D at the register's value and every other input (scan enable) at 0
        arguments = [data if pin == "D" else 0 for pin in self.inputs]
        return self._next(*arguments)

    def compile(self):
        self.evaluators = {}
        arguments = ",".join("v_" + pin for pin in self.inputs)
        if self.next_state is not None:
            self._next = eval("lambda %s: (%s) & MASK" % (arguments, _python_expression(self.next_state)),
                              {"MASK": MASK})
        for pin, function in self.outputs.items():
            if function is None:
                continue
            self.evaluators[pin] = eval("lambda %s: (%s) & MASK" % (arguments, _python_expression(function)),
                                        {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with _open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells.setdefault(cell.name, cell)
                    cell = cells[cell.name] if cells[cell.name] is cell else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?", line)
                if match:
                    cell.state = (match.group(2), match.group(3))
                    continue
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = match.group(1)
                    continue
                if line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    for cell in cells.values():
        cell.compile()
    return cells


# Verilog netlists
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def _expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        for part in _split_top(expression[1:-1]):
            parts.extend(_expand(part, widths))
        return parts
    match = re.match(r"^(\d+)'b([01]+)$", expression)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    match = re.match(r"^(\\\S+\s|[^\[\s]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name = _name(match.group(1))
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    match = re.match(r"^(\\\S+\s|[^\[\s]+)\s*\[(\d+)\]$", expression)
    if match:
        return ["%s[%s]" % (_name(match.group(1)), match.group(2))]
    name = _name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def _split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character in "{("
        depth -= character in "})"
        current += character
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        statements = re.split(r";\s*\n", body)
        widths = {}
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = _name(name)
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                        bits = _expand(name, widths)
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                left = _expand(match.group(1), widths)
                right = _expand(match.group(2), widths)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError("unparsed statement: " + statement[:120])
            cell, name = match.group(1), _name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
                if net.strip():
                    bits = _expand(net, widths)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            self.instances[name] = Instance(name, cell, pins)
        self._resolve()

    def _resolve(self):
        def final(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                instance.pins[pin] = final(net)
        self.output_nets = {port: final(port) for port in self.outputs}
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise ValueError("no Liberty cell for %s (%s)" % (instance.name, instance.cell))
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def is_register(self, instance):
        cell = self.cells[instance.cell]
        return cell.state is not None and not cell.clock_gate

    def registers(self):
        return {name: instance for name, instance in self.instances.items() if self.is_register(instance)}


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulation:
    """Signatures of every net, registers, ports and macro outputs cut as random sources."""

    def __init__(self, netlist, forced, macros):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.order = []
        cells = netlist.cells
        for port in netlist.inputs:
            if port in forced:
                self.values[port] = MASK if forced[port] else 0
            else:
                self.values[port] = source_value("port:" + port)
        combinational = []
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            if cell.clock_gate:
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.values[instance.pins[pin]] = 0
            elif cell.state is not None:
                state = source_value("reg:" + instance.name)
                first = cell.next_evaluator(state)
                for pin, function in cell.outputs.items():
                    if pin in instance.pins:
                        inverted = function is not None and function.strip() == cell.state[1]
                        self.values[instance.pins[pin]] = first ^ MASK if inverted else first
            elif instance.cell in macros:
                for pin, net in instance.pins.items():
                    if pin.split("[")[0] in cell.outputs:
                        self.values[net] = source_value("macro:%s/%s" % (instance.name, pin))
            elif cell.evaluators:
                combinational.append(instance)
        self.order = self._sort(combinational)
        self.position = {instance.name: index for index, instance in enumerate(self.order)}
        for instance in self.order:
            self.evaluate(instance)

    def _sort(self, combinational):
        netlist = self.netlist
        pending = {}
        ready = []
        waiting = {}
        by_name = {instance.name: instance for instance in combinational}
        for instance in combinational:
            cell = netlist.cells[instance.cell]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None or net in self.values:
                    continue
                driver = netlist.drivers.get(net)
                if driver and driver[0] in by_name:
                    count += 1
                    waiting.setdefault(driver[0], []).append(instance.name)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(by_name[name])
            for load in waiting.get(name, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(combinational):
            raise ValueError("combinational loop: %d gates unsorted" % (len(combinational) - len(order)))
        return order

    def evaluate(self, instance, override=None):
        cell = self.netlist.cells[instance.cell]
        arguments = []
        for pin in cell.inputs:
            if override and pin in override:
                arguments.append(override[pin])
            else:
                arguments.append(self.values.get(instance.pins.get(pin), 0))
        results = {}
        for pin, evaluator in cell.evaluators.items():
            if pin in instance.pins:
                results[instance.pins[pin]] = evaluator(*arguments)
        if override is None:
            self.values.update(results)
        return results

    def value(self, net):
        return self.values.get(net, 0)


class Propagation:
    """Values of a simulation after some pins or nets take other values."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.persistent = {}
        netlist = simulation.netlist
        self.loads = {}
        for instance in simulation.order:
            for pin in netlist.cells[instance.cell].inputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.loads.setdefault(net, []).append(instance)

    def run(self, pin_values=None, net_values=None):
        import heapq
        simulation = self.simulation
        netlist = simulation.netlist
        pin_values = {**self.persistent, **(pin_values or {})}
        changed = dict(net_values or {})
        fixed = set(changed)
        overrides = {}
        queue = []
        queued = set()

        def push(instance):
            if instance.name not in queued:
                queued.add(instance.name)
                heapq.heappush(queue, (simulation.position[instance.name], instance.name))

        for (name, pin), value in pin_values.items():
            overrides.setdefault(name, {})[pin] = value
            if name in simulation.position:
                push(netlist.instances[name])
        for net in changed:
            for load in self.loads.get(net, []):
                push(load)
        while queue:
            _, name = heapq.heappop(queue)
            instance = netlist.instances[name]
            cell = netlist.cells[instance.cell]
            arguments = []
            for pin in cell.inputs:
                if name in overrides and pin in overrides[name]:
                    arguments.append(overrides[name][pin])
                else:
                    net = instance.pins.get(pin)
                    arguments.append(changed[net] if net in changed else simulation.values.get(net, 0))
            for pin, evaluator in cell.evaluators.items():
                net = instance.pins.get(pin)
                if net is None or net in fixed:
                    continue
                value = evaluator(*arguments)
                if value != simulation.values.get(net, 0):
                    changed[net] = value
                    for load in self.loads.get(net, []):
                        push(load)
                elif net in changed:
                    del changed[net]
        return changed, overrides

    def commit(self, pin_values):
        """Keep pin values for good and take the resulting net values as the new base."""
        self.persistent.update(pin_values)
        changed, _ = self.run()
        self.simulation.values.update(changed)
