# ---------------------------------------------------------------------------
# inputs.py : LEF, layer map and netlist readers of the top LVS
# ---------------------------------------------------------------------------

import re


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layer map
# ---------------------------------------------------------------------------
def read_layer_map(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise InputError(f"{path}: no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        name, _, spec = entry.partition(":")
        numbers = re.fullmatch(r"\s*(\d+)/(\d+)\s*", spec)
        if not numbers:
            raise InputError(f"{path}: layer map entry '{entry}' not understood")
        layers[name.strip()] = (int(numbers.group(1)), int(numbers.group(2)))
    return layers


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------
def read_layer_stack(path):
    """Routing and cut layers in the order of the technology LEF."""
    stack = []
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = [words[1], None]
                continue
            if words[0] == "TYPE" and layer[1] is None:
                layer[1] = words[1]
            elif words == ["END", layer[0]]:
                if layer[1] is None:
                    raise InputError(f"{path}:{number}: layer {layer[0]} has no TYPE")
                if layer[1] in ("ROUTING", "CUT"):
                    stack.append(tuple(layer))
                layer = None
    if not stack:
        raise InputError(f"{path}: no routing layers")
    return stack


# ---------------------------------------------------------------------------
# Cell and block LEFs
# ---------------------------------------------------------------------------
class Macro:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.size = None
        self.pins = {}
        self.uses = {}


def lef_tokens(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for word in line.split("#")[0].split():
                if word.endswith(";") and word != ";":
                    yield word[:-1], number
                    yield ";", number
                else:
                    yield word, number


def read_macros(path, dbu, macros):
    """Adds the macros of one LEF, pin rectangles in database units."""
    tokens = lef_tokens(path)

    def take():
        try:
            return next(tokens)
        except StopIteration:
            raise InputError(f"{path}: file ends inside a block")

    def statement(first):
        words = [first]
        while words[-1] != ";":
            words.append(take()[0])
        return words[:-1]

    def to_dbu(text, number):
        try:
            value = float(text) / dbu
        except ValueError:
            raise InputError(f"{path}:{number}: '{text}' is not a number")
        if abs(value - round(value)) > 1e-6:
            raise InputError(f"{path}:{number}: {text} is off the {dbu} um grid")
        return int(round(value))

    def read_port(pin_shapes):
        layer = None
        while True:
            word, number = take()
            if word == "END":
                return
            words = statement(word)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "CLASS":
                pass
            elif words[0] == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(numbers) != 4:
                    raise InputError(f"{path}:{number}: RECT not understood")
                x1, y1, x2, y2 = (to_dbu(value, number) for value in numbers)
                pin_shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise InputError(f"{path}:{number}: '{words[0]}' in a pin port is not supported")

    def read_pin(macro, name):
        shapes = macro.pins.setdefault(name, [])
        macro.uses[name] = "SIGNAL"
        while True:
            word, number = take()
            if word == "END":
                end, number = take()
                if end != name:
                    raise InputError(f"{path}:{number}: END {end} closes pin {name}")
                return
            if word == "PORT":
                read_port(shapes)
                continue
            words = statement(word)
            if words[0] == "USE":
                macro.uses[name] = words[1]

    def skip_block():
        while True:
            word, number = take()
            if word == "END":
                return
            statement(word)

    def read_macro(name, number):
        if name in macros:
            raise InputError(f"{path}:{number}: macro {name} also defined in {macros[name].source}")
        macro = Macro(name, path)
        while True:
            word, number = take()
            if word == "END":
                end, number = take()
                if end != name:
                    raise InputError(f"{path}:{number}: END {end} closes macro {name}")
                break
            if word == "PIN":
                read_pin(macro, take()[0])
            elif word == "OBS":
                skip_block()
            else:
                words = statement(word)
                if words[0] == "SIZE":
                    macro.size = (to_dbu(words[1], number), to_dbu(words[3], number))
                elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
                    raise InputError(f"{path}:{number}: macro {name} has a non-zero ORIGIN")
        if macro.size is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        macros[name] = macro

    count = 0
    for word, number in tokens:
        if word == "MACRO":
            read_macro(take()[0], number)
            count += 1
        elif word == "PROPERTYDEFINITIONS":
            while [word, take()[0]] != ["END", "PROPERTYDEFINITIONS"]:
                word = take()[0]
    if count == 0:
        raise InputError(f"{path}: no MACRO")
    return count


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.vectors = {}
        self.scalars = set()
        self.instances = []
        self.aliases = []


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)


def verilog_tokens(path):
    with open(path) as source:
        text = source.read()
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


def read_verilog(path):
    tokens = verilog_tokens(path)
    index = 0
    modules = {}

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "", tokens[-1][2])

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] == "end":
            raise InputError(f"{path}: file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise InputError(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        index += 1
        return token

    def take_name():
        token = take()
        if token[0] != "name":
            raise InputError(f"{path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_number():
        token = take()
        if token[0] != "number":
            raise InputError(f"{path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def declare(module, name, bounds, line):
        if bounds is None:
            if "[" in name and name.split("[")[0] in module.vectors:
                raise InputError(f"{path}:{line}: {name} collides with a bit of a vector")
            module.scalars.add(name)
        else:
            previous = module.vectors.get(name)
            if previous is not None and previous != bounds:
                raise InputError(f"{path}:{line}: {name} declared with two ranges")
            module.vectors[name] = bounds

    def bit_range(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression(module):
        """Bits of one connection, most significant first."""
        kind, value, line = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if kind == "constant" or kind == "number":
            raise InputError(f"{path}:{line}: constant connection '{value}' is not supported")
        name = take_name()
        if peek()[1] == "[":
            take("[")
            high = take_number()
            low = high
            if peek()[1] == ":":
                take(":")
                low = take_number()
            take("]")
            return [f"{name}[{bit}]" for bit in bit_range(high, low)]
        if name in module.vectors:
            return [f"{name}[{bit}]" for bit in bit_range(*module.vectors[name])]
        return [name]

    while index < len(tokens):
        kind, value, line = take()
        if value != "module":
            raise InputError(f"{path}:{line}: '{value}' outside a module")
        module = Module(take_name())
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                module.ports.append(take_name())
                if peek()[1] == ",":
                    take(",")
            take(")")
        take(";")

        while True:
            kind, value, line = take()
            if value == "endmodule":
                break

            if value in ("input", "output", "inout", "wire"):
                bounds = None
                if peek()[1] == "[":
                    take("[")
                    high = take_number()
                    take(":")
                    low = take_number()
                    take("]")
                    bounds = (high, low)
                while True:
                    declare(module, take_name(), bounds, line)
                    if take()[1] == ";":
                        break
                continue

            if value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise InputError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
                continue

            if kind != "name":
                raise InputError(f"{path}:{line}: statement '{value}' not understood")
            cell = value
            if peek()[1] == "#":
                raise InputError(f"{path}:{line}: parameters of {cell} are not supported")
            name = take_name()
            take("(")
            connections = []
            while peek()[1] != ")":
                if peek()[1] != ".":
                    raise InputError(f"{path}:{line}: connection by position in {name}")
                take(".")
                pin = take_name()
                take("(")
                bits = [] if peek()[1] == ")" else expression(module)
                take(")")
                connections.append((pin, bits))
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((name, cell, connections, line))
        modules[module.name] = module
    return modules
