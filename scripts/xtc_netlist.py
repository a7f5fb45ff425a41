# ============================================================================
# xtc_netlist.py : flat connectivity of the final netlists
# ============================================================================
"""Liberty and structural Verilog readers for the project's netlist checks.

Only what the checks need is read: pin directions, which cells store data
(and through which pins), and the instances and nets of the netlists, with
every module below the top flattened into hierarchical instance names.
"""

import os
import re

# ============================================================================
# Liberty
# ============================================================================


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


_NAME = re.compile(r"[A-Za-z_][\w.]*")
_SPACE = re.compile(r"(?:\s+|/\*.*?\*/|//[^\n]*|\\\n)+", re.S)


def _parse_liberty(text):
    root = Group("root", "")
    stack = [root]
    position = 0
    length = len(text)
    while True:
        match = _SPACE.match(text, position)
        if match:
            position = match.end()
        if position >= length:
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise ValueError(f"Liberty: unbalanced braces at line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
            position += 1
            continue
        if text[position] == ";":
            position += 1
            continue
        match = _NAME.match(text, position)
        if not match:
            raise ValueError(f"Liberty: unexpected text at offset {position}: {text[position:position + 40]!r}")
        name = match.group(0)
        position = match.end()
        match = _SPACE.match(text, position)
        if match:
            position = match.end()
        if text[position] == ":":
            # The value ends at a semicolon or, where one is missing, at the
            # end of the line, outside quotes.
            start = position + 1
            while text[start] in " \t":
                start += 1
            scan = text.index('"', start + 1) + 1 if text[start] == '"' else start
            ends = [index for index in (text.find(";", scan), text.find("\n", scan)) if index >= 0]
            end = min(ends) if ends else length
            stack[-1].attributes[name] = text[start:end].strip().strip('"')
            position = end + 1
        elif text[position] == "(":
            depth = 0
            quoted = False
            start = position
            while True:
                character = text[position]
                if character == '"':
                    quoted = not quoted
                elif not quoted and character == "(":
                    depth += 1
                elif not quoted and character == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            argument = text[start + 1:position].strip().strip('"')
            position += 1
            match = _SPACE.match(text, position)
            if match:
                position = match.end()
            if position < length and text[position] == "{":
                group = Group(name, argument)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
        else:
            raise ValueError(f"Liberty: cannot read statement {name} at offset {position}")
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced braces")
    return root


class Cell:
    """Pins by direction and, for storage cells, the data pins."""

    def __init__(self, name):
        self.name = name
        self.direction = {}     # pin or bus name -> input, output, inout
        self.bits = {}          # bus name -> list of bit pin names, first bit first
        self.data_pins = None   # storage cells: pins whose value is stored
        self.kind = "logic"     # logic, register, latch, clock_gate, memory

    def is_storage(self):
        return self.kind in ("register", "latch")


def _expression_pins(expression, pins):
    return {name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in pins}


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = _parse_liberty(handle.read())
        for library in root.find("library"):
            types = {}
            for bus_type in library.find("type"):
                first = int(bus_type.attributes.get("bit_from", 0))
                last = int(bus_type.attributes.get("bit_to", 0))
                types[bus_type.argument] = (first, last)
            for group in library.find("cell"):
                cell = Cell(group.argument)
                for pin in group.find("pin"):
                    cell.direction[pin.argument] = pin.attributes.get("direction", "")
                for bus in group.find("bus"):
                    cell.direction[bus.argument] = bus.attributes.get("direction", "")
                    first, last = types[bus.attributes["bus_type"]]
                    step = 1 if last >= first else -1
                    cell.bits[bus.argument] = [f"{bus.argument}[{index}]"
                                               for index in range(first, last + step, step)]
                if group.find("memory"):
                    cell.kind = "memory"
                elif "clock_gating_integrated_cell" in group.attributes or group.find("statetable"):
                    cell.kind = "clock_gate"
                else:
                    # A scan flop's functional data is that of its test_cell.
                    storage = group.find("ff") or group.find("latch")
                    tests = group.find("test_cell")
                    if tests and (tests[0].find("ff") or tests[0].find("latch")):
                        storage = tests[0].find("ff") or tests[0].find("latch")
                    if storage:
                        element = storage[0]
                        cell.kind = "register" if element.kind == "ff" else "latch"
                        expression = element.attributes.get("next_state", element.attributes.get("data_in", ""))
                        cell.data_pins = _expression_pins(expression, cell.direction)
                cells[cell.name] = cell
    return cells


def kit_liberty():
    """The slow views of the standard cells and the block's SRAMs."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    return [os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
        os.path.join(srams, f"{name}_slow_1p08V_125C.lib")
        for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]


# ============================================================================
# Structural Verilog
# ============================================================================

_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S")
_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # names in declaration order
        self.direction = {}     # port name -> input, output, inout
        self.ranges = {}        # vector name -> (msb, lsb)
        self.assigns = []       # (left tokens, right tokens)
        self.instances = []     # (cell, name, {pin: tokens})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _split(tokens, separator):
    parts, current, depth = [], [], 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    if current:
        parts.append(current)
    return parts


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = _TOKEN.findall(_COMMENT.sub(" ", handle.read()))
        statements = _split(tokens, ";")
        module = None
        for statement in statements:
            if not statement:
                continue
            if statement[0] == "endmodule":
                modules[module.name] = module
                module = None
                statement = statement[1:]
                if not statement:
                    continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                module.ports = [token for token in statement[2:] if token not in "(),"]
            elif module is None:
                raise ValueError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            elif head in ("input", "output", "inout", "wire"):
                body = statement[1:]
                vector = None
                if body and body[0] == "[":
                    close = body.index("]")
                    msb, lsb = int(body[1]), int(body[3])
                    vector = (msb, lsb)
                    body = body[close + 1:]
                for name in [token for token in body if token != ","]:
                    if head != "wire":
                        module.direction[name] = head
                    if vector:
                        module.ranges[name] = vector
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            else:
                cell, name = statement[0], statement[1]
                if statement[2] != "(" or statement[-1] != ")":
                    raise ValueError(f"{path}: cannot read instance {name} of {cell}")
                connections = {}
                for part in _split(statement[3:-1], ","):
                    if not part:
                        continue
                    if part[0] != "." or part[2] != "(" or part[-1] != ")":
                        raise ValueError(f"{path}: instance {name} connects by position")
                    connections[part[1]] = part[3:-1]
                module.instances.append((cell, name, connections))
        if module is not None:
            raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules


def _constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"constant {bit.lower()}" for bit in bits]


def _expression_bits(module, tokens):
    """Bit names of an expression, first bit first (most significant)."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ValueError(f"{module.name}: cannot read {' '.join(tokens)}")
        bits = []
        for part in _split(tokens[1:-1], ","):
            bits.extend(_expression_bits(module, part))
        return bits
    if "'" in tokens[0]:
        return _constant_bits(tokens[0])
    # An escaped name keeps its backslash, so that \\a[3] stays apart from bit
    # 3 of a vector a.
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise ValueError(f"{module.name}: cannot read {' '.join(tokens)}")


class Design:
    """The top module flattened: leaf instances on numbered nets."""

    def __init__(self, cells, modules, top):
        if top not in modules:
            raise ValueError(f"no module {top}")
        self.cells = cells
        self.modules = modules
        self.parent = []
        self.names = []
        self.instances = []     # (path, cell name, {pin bit: net})
        self.boundaries = {}    # module instance path -> {port bit: net}
        self.ports = {}         # top port bit -> net
        self.port_direction = {}
        self.constants = {}
        module = modules[top]
        nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                nets[bit] = self._new(bit)
                self.ports[bit] = nets[bit]
                self.port_direction[bit] = module.direction.get(port, "")
        self._flatten(module, "", nets)
        self.net = [self._find(net) for net in range(len(self.parent))]

    def _new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def _find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def _bit_net(self, nets, prefix, bit):
        if bit.startswith("constant "):
            if bit not in self.constants:
                self.constants[bit] = self._new(bit)
            return self.constants[bit]
        if bit not in nets:
            nets[bit] = self._new(prefix + bit)
        return nets[bit]

    def _flatten(self, module, prefix, nets):
        for left, right in module.assigns:
            left_bits = _expression_bits(module, left)
            right_bits = _expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self._join(self._bit_net(nets, prefix, target), self._bit_net(nets, prefix, source))

        for cell_name, name, connections in module.instances:
            path = prefix + (name[1:] if name.startswith("\\") else name)
            if cell_name in self.modules:
                child = self.modules[cell_name]
                inner = {}
                for pin, tokens in connections.items():
                    if pin not in child.direction:
                        raise ValueError(f"{path}: {cell_name} has no port {pin}")
                    pin_bits = child.bits(pin)
                    outer_bits = _expression_bits(module, tokens)
                    if len(pin_bits) != len(outer_bits):
                        raise ValueError(f"{path}: port {pin} of {len(pin_bits)} bits gets {len(outer_bits)}")
                    for inner_bit, outer_bit in zip(pin_bits, outer_bits):
                        inner[inner_bit] = self._bit_net(nets, prefix, outer_bit)
                self.boundaries[path] = dict(inner)
                self._flatten(child, path + "/", inner)
            elif cell_name in self.cells:
                cell = self.cells[cell_name]
                pins = {}
                for pin, tokens in connections.items():
                    if pin not in cell.direction:
                        raise ValueError(f"{path}: {cell_name} has no pin {pin}")
                    pin_bits = cell.bits.get(pin, [pin])
                    outer_bits = _expression_bits(module, tokens)
                    if len(pin_bits) != len(outer_bits):
                        raise ValueError(f"{path}: pin {pin} of {len(pin_bits)} bits gets {len(outer_bits)}")
                    for pin_bit, outer_bit in zip(pin_bits, outer_bits):
                        pins[pin_bit] = self._bit_net(nets, prefix, outer_bit)
                self.instances.append((path, cell_name, pins))
            else:
                raise ValueError(f"{path}: cell {cell_name} is in no netlist or Liberty file")

    def direction(self, cell_name, pin_bit):
        cell = self.cells[cell_name]
        return cell.direction.get(pin_bit, cell.direction.get(pin_bit.split("[")[0], ""))

    def connections(self):
        """drivers: net -> [(instance index, pin)], loads: net -> [(instance index, pin)]"""
        drivers, loads = {}, {}
        for index, (path, cell_name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                net = self.net[net]
                side = drivers if self.direction(cell_name, pin) == "output" else loads
                side.setdefault(net, []).append((index, pin))
        return drivers, loads
