import re
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
NET = re.compile(rf"\s*({IDENTIFIER})\s*(\[\s*\d+\s*\])?\s*$")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def plain(name):
    """A name as the layout database spells it: no escape, no trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    match = NET.match(text)
    if not match:
        raise ValueError(f"not a net: {text.strip()!r}")
    name = plain(match.group(1))
    return name + match.group(2).replace(" ", "") if match.group(2) else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def connections(text):
    """Pin to net for one instance's port list; a concatenation is spread over the pin's bits."""
    pins = {}
    for item in split_top_level(text):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
        if not match:
            raise ValueError(f"unparsed connection {item.strip()[:80]!r}")
        pin, value = match.group(1), match.group(2).strip()
        if not value:
            continue
        if value.startswith("{"):
            if not value.endswith("}"):
                raise ValueError(f"unparsed concatenation on pin {pin}")
            nets = [net_name(part) for part in split_top_level(value[1:-1])]
            for position, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        else:
            pins[pin] = net_name(value)
    return pins


class Netlist:
    """One flat module: its ports by bit, and every instance with its pins and nets."""

    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.name = None
        text = strip_comments(Path(path).read_text())
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, expected one flat module")
        self.name, body = modules[0]
        _, _, body = body.partition(";")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self._port(keyword, statement)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]!r}")
            else:
                self._instance(statement)
        self.drivers = {}
        self.loads = {}

    def _port(self, direction, statement):
        rest = statement.split(None, 1)[1]
        match = RANGE.match(rest)
        names = RANGE.sub("", rest) if match else rest
        for name in names.split(","):
            name = plain(name)
            self.directions[name] = direction
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                self.widths[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.widths[name] = None
                self.ports[name] = direction

    def _instance(self, statement):
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement {statement[:80]!r}")
        master, name, body = match.groups()
        self.cells[plain(name)] = (master, connections(body))

    def bind(self, outputs):
        """Index drivers and loads of each net; outputs gives each master's output pins."""
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                raise ValueError(f"no model for cell {master} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers: {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def model_outputs(paths):
    """Output pins of every module in the given Verilog models, by module name."""
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for name, body in MODULE.findall(text):
            pins = set()
            for match in re.finditer(r"\boutput\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;)]*)", body):
                for item in match.group(2).split(","):
                    item = item.strip()
                    if re.fullmatch(r"\w+", item):
                        pins.add(item)
                    elif re.match(r"(input|output|inout)\b", item):
                        break
            outputs[name] = pins
    return outputs
