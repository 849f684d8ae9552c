"""Structural Verilog as written by the layout and synthesis tools"""
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb)
        self.instances = []   # (master, name, {pin: [bits]})
        self.assigns = []     # (left bit, right bit)


def read_range(items, index):
    if items[index] != "[":
        return None, index
    msb, lsb = int(items[index + 1]), int(items[index + 3])
    return (msb, lsb), index + 5


def bits_of(items, index, widths):
    """Bits of one expression, most significant first, and the index after it"""
    item = items[index]
    if item == "{":
        bits = []
        index += 1
        while items[index] != "}":
            part, index = bits_of(items, index, widths)
            bits.extend(part)
            if items[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d*'", item):
        size, value = re.match(r"(\d*)'[bBhHdD](.*)", item).groups()
        base = {"b": 2, "h": 16, "d": 10}[item[item.index("'") + 1].lower()]
        number = int(value.replace("_", ""), base)
        size = int(size) if size else 32
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(size))], index + 1
    name = plain(item)
    index += 1
    if index < len(items) and items[index] == "[":
        if items[index + 2] == ":":
            msb, lsb = int(items[index + 1]), int(items[index + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 5
        return [f"{name}[{items[index + 1]}]"], index + 3
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index
    return [name], index


def read_netlist(path):
    items = tokens(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = Module(plain(items[index + 1]))
        modules[module.name] = module
        index = items.index(";", index) + 1
        widths = {}
        while items[index] != "endmodule":
            word = items[index]
            if word in ("input", "output", "inout", "wire"):
                span, index = read_range(items, index + 1)
                while True:
                    name = plain(items[index])
                    if span:
                        widths[name] = span
                    if word != "wire":
                        module.ports[name] = (word, *(span or (None, None)))
                    index += 1
                    if items[index] == ";":
                        break
                    index += 1
                index += 1
            elif word == "assign":
                left, index = bits_of(items, index + 1, widths)
                right, index = bits_of(items, index + 1, widths)
                module.assigns.extend(zip(left, right))
                index += 1
            else:
                master = plain(word)
                index += 1
                if items[index] == "#":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(items[index], 0)
                        index += 1
                        if depth == 0 and items[index - 1] == ")":
                            break
                name = plain(items[index])
                index += 2
                pins = {}
                while items[index] != ")":
                    if items[index] == ",":
                        index += 1
                        continue
                    pin = plain(items[index + 1])
                    index += 3
                    if items[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = bits_of(items, index, widths)
                    index += 1
                module.instances.append((master, name, pins))
                index += 2
        index += 1
    return modules


def model_directions(path):
    """Output pins of each module in a file of cell models or RTL"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        body = match.group(2)
        names = set()
        for declaration in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", body, flags=re.S):
            for name in re.split(r"[,\s]+", declaration.group(1)):
                if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in ("logic", "reg", "wire", "output"):
                    names.add(name)
        outputs[match.group(1)] = names
    return outputs
