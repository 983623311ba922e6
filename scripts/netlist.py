# Gate-level netlist reader for the scan and reset checks

import glob
import os
import re
import subprocess

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)

CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_64x64.sv",
                "rtl/macros/fakeram_256x128.sv"]
PARTITIONS = {"pdcp_top": ["pdcp_lane", "pdcp_delivery"]}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.low = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        return [f"{name}[{self.low[name] + i}]" for i in range(self.width[name])]


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    """Return the bits of a connection, most significant first."""
    value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if value == ")":
        return []
    name = reader.take()
    if "'" in name:
        width, digits = name.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base == "b" and width:
            return [f"const:{digit}" for digit in digits.rjust(int(width), "0")]
        return [f"const:{name}"]
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{name}[{msb}]"]
    if name in module.width:
        return list(reversed(module.bits(name)))
    return [name]


def parse(path):
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            item = reader.take()
            if item != ",":
                module.ports.append(item)
        reader.skip_to(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek() == "[":
                    msb, lsb = read_range(reader)
                    width = (msb, lsb)
                while True:
                    name = reader.take()
                    if word != "wire":
                        module.direction[name] = word
                    if width:
                        module.width[name] = abs(width[0] - width[1]) + 1
                        module.low[name] = min(width)
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                instance_name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = read_expression(reader, module)
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append((word, instance_name, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def cell_outputs():
    """Output pins of each kit cell, from the cell models."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)endmodule", text, re.S | re.M):
            names = set(re.findall(r"^\s*output\s+([\w,\s]+);", match.group(3), re.M))
            pins = set()
            for group in names:
                pins.update(pin.strip() for pin in group.split(","))
            outputs[match.group(1)] = pins
    return outputs


def cell_base(cell):
    match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def write_cell_library(work):
    """Copy the kit's RVT models under the LVT and SLVT names, which the kit lacks."""
    os.makedirs(work, exist_ok=True)
    files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(CELL_MODELS, "empty.v"))
    if len(files) < 6:
        raise NetlistError(f"cell models missing in {CELL_MODELS}")
    flavours = os.path.join(work, "cells_flavours.v")
    with open(flavours, "w") as out:
        for path in files:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", open(path).read(), flags=re.S)
            for flavour in ("L", "SL"):
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) + "\n")
    return files + [flavours]


def level_netlists(root, level, overrides=None):
    """Placed netlists of a level and its partitions, where overrides names no other."""
    names = [level] + PARTITIONS.get(level, [])
    overrides = overrides or {}
    unknown = sorted(set(overrides) - set(names))
    if unknown:
        raise NetlistError(f"{level} holds no level {' '.join(unknown)}")
    paths = [os.path.abspath(overrides[name]) if name in overrides else
             os.path.join(root, "build", name, "place", name + ".v") for name in names]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} is missing")
    return paths


def pairs(items, what):
    """Read NAME=VALUE arguments into a dictionary."""
    result = {}
    for item in items or []:
        name, equals, value = item.partition("=")
        if not equals or not name or not value:
            raise NetlistError(f"{what} {item!r} is not NAME=VALUE")
        result[name] = value
    return result


def is_register(cell):
    base = cell_base(cell)
    return base is not None and re.match(r"^(DFF|SDF|ASYNC_DFF)", base) is not None


def registers(module):
    """Flip-flop instances of a module by name."""
    return {name: (cell, pins) for cell, name, pins in module.instances if is_register(cell)}


def reset_value(name):
    """Reset value that synthesis writes into a register's name, or None."""
    match = re.search(r"\$_S?DFF(?:C?E)?_[PN][PN]([01])[PN]?_$", name)
    return int(match.group(1)) if match else None


def load(paths):
    modules = {}
    for path in paths:
        modules.update(parse(path))
    return modules


class Design:
    """Drivers of every net bit, module by module."""

    def __init__(self, modules):
        self.modules = modules
        self.outputs = cell_outputs()
        self.drivers = {}
        self.index = {}
        for module in modules.values():
            drivers = {}
            for port, direction in module.direction.items():
                if direction == "input":
                    for bit in module.bits(port):
                        drivers[bit] = ("port", bit)
            for left, right in module.assigns:
                drivers[left] = ("assign", right)
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    if self.is_output(cell, pin):
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            pin_bit = pin if width == 1 and cell not in modules else f"{pin}[{width - 1 - index}]"
                            drivers[bit] = ("cell", cell, name, pin_bit)
            self.drivers[module.name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        base = cell_base(cell)
        if base is not None:
            if base not in self.outputs:
                raise NetlistError(f"no model for cell {cell}")
            return pin in self.outputs[base]
        return pin.endswith("_out")

    def instance(self, module, name):
        if module not in self.index:
            self.index[module] = {item[1]: (item[0], item[2]) for item in self.modules[module].instances}
        if name not in self.index[module]:
            raise NetlistError(f"{module}: no instance {name}")
        return self.index[module][name]

    def pin_bit(self, module, instance, pin_bit):
        cell, pins = self.instance(module, instance)
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        if pin_bit not in pins:
            raise NetlistError(f"{module}: {instance} has no pin {pin_bit}")
        return pins[pin_bit][0]


def simulate(simulator, files, options, top, work, timeout):
    """Run the simulator on a file list in the run folder; return its exit status and log."""
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(files + options) + "\n")
    command = simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log_path = os.path.join(work, "sim.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command + [filelist, top], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise NetlistError(f"the simulator timed out after {timeout} s")
    except OSError as error:
        raise NetlistError(f"cannot start the simulator: {error}")
    return status, log_path


def macro_models(root):
    paths = [os.path.join(root, path) for path in MACRO_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"macro model {path} is missing")
    return paths
