"""Readers for the files that the flow writes, shared by the target checks."""

import gzip
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")


class Unreadable(Exception):
    pass


class Report:
    """One line per figure, and the exit code that the lines add up to."""

    def __init__(self, title):
        self.title = title
        self.misses = 0
        self.figures = 0

    def figure(self, name, value, limit, ok):
        self.figures += 1
        if not ok:
            self.misses += 1
        print(f"{'ok  ' if ok else 'MISS'} {name} {value} (limit {limit})")

    def info(self, name, value):
        print(f"     {name} {value}")

    def finish(self):
        print(f"{self.title}: {self.figures} figures, {self.misses} missed")
        return 1 if self.misses else 0


def run(title, main):
    """Runs a check, so that a file that cannot be read fails it."""
    try:
        code = main()
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {title}: {error}")
        code = 2
    sys.exit(code)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def design_macros():
    # the configuration's macro masters, as make passes them
    names = os.environ.get("FLOW_MACROS", "").split()
    if not names:
        raise Unreadable("FLOW_MACROS names no macro masters (make passes the configuration's)")
    return set(names)


def read_settings(names, path=SETTINGS):
    body = f"source {{{os.path.abspath(path)}}}\n"
    body += "".join('puts "%s\\t[string map [list \\n { }] [set %s]]"\n' % (name, name) for name in names)
    script = f"if {{[catch {{\n{body}}} message]}} {{\nputs stderr $message\nexit 1\n}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    if sorted(values) != sorted(names):
        raise Unreadable(f"{path}: settings not read")
    return values


def kit_lefs(settings):
    kit = settings["kit_dir"]
    paths = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
    paths += [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_flavors"].split()]
    paths += [f"{kit}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    return paths


def read_lef(paths):
    """Size of each macro and site, in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return sizes


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


# DEF

DEF_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
    "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS",
}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(handle):
    """Statements as word lists, with the line where each starts."""
    words, start = [], None
    for number, line in enumerate(handle, 1):
        for word in line.split():
            if not words:
                start = number
            words.append(word)
            if word == ";":
                yield start, words
                words = []
        if words and words[0] == "END":
            yield start, words
            words = []
    if words:
        raise Unreadable(f"statement at line {start} never ends")


def read_def(path):
    design = Design(path)
    done = False
    with open_text(path) as handle:
        statements = def_statements(handle)
        for line, words in statements:
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                done = True
                break
            if keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                design.rows.append(def_row(path, line, words))
            elif keyword == "COMPONENTS":
                def_section(path, line, words, statements, def_component, design.components)
            elif keyword == "PINS":
                def_section(path, line, words, statements, def_pin, design.pins)
            elif keyword == "NETS":
                def_section(path, line, words, statements, def_net, design.nets)
            elif keyword in DEF_SECTIONS:
                for _, inner in statements:
                    if inner[0] == "END" and inner[1:2] == [keyword]:
                        break
            elif keyword not in DEF_STATEMENTS:
                raise Unreadable(f"{path}:{line}: statement {keyword} not understood")
    if not done:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if design.dbu is None or design.die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return design


def def_section(path, line, words, statements, parse, store):
    name = words[0]
    try:
        expected = int(words[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{line}: {name} without a count")
    for inner_line, inner in statements:
        if inner[0] == "END":
            if inner[1:2] != [name]:
                raise Unreadable(f"{path}:{inner_line}: END {' '.join(inner[1:])} inside {name}")
            break
        if inner[0] != "-" or len(inner) < 3:
            raise Unreadable(f"{path}:{inner_line}: {name} entry not understood")
        try:
            key, value = parse(inner)
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{inner_line}: {name} entry not understood: {' '.join(inner[:8])}")
        store[key] = value
    else:
        raise Unreadable(f"{path}: {name} never ends")
    if len(store) != expected:
        raise Unreadable(f"{path}:{line}: {name} says {expected} entries, {len(store)} read")


def def_row(path, line, words):
    try:
        x, y = int(words[3]), int(words[4])
        count, step = 1, 0
        if "DO" in words:
            at = words.index("DO")
            count, rows = int(words[at + 1]), int(words[at + 3])
            if rows != 1:
                raise ValueError
            if "STEP" in words:
                step = int(words[words.index("STEP") + 1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{line}: row not understood")
    return (words[2], x, y, count, step)


def def_component(words):
    name, master = unescape(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for at, word in enumerate(words):
        if word in PLACEMENTS:
            status = word
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise ValueError
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return name, (master, status, x, y, orient)


def def_pin(words):
    name = unescape(words[1])
    net = unescape(words[words.index("NET") + 1])
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    return name, (net, direction, "SPECIAL" in words)


def def_net(words):
    name = unescape(words[1])
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        end = words.index(")", at)
        if end - at < 3:
            raise ValueError
        connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
        at = end + 1
    if words[at] not in ("+", ";"):
        raise ValueError
    return name, connections


# structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise Unreadable(f"{path}:{line}: character {value!r} not understood")
            if kind != "space":
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.items.append((kind, value, line))
            line += value.count("\n") if kind == "space" else 0
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None, kind=None):
        if self.at >= len(self.items):
            raise Unreadable(f"{self.path}: the file ends inside a statement")
        item_kind, value, line = self.items[self.at]
        if (expected is not None and value != expected) or (kind is not None and item_kind != kind):
            want = expected or kind
            raise Unreadable(f"{self.path}:{line}: {want} expected, {value!r} found")
        self.at += 1
        return value

    def line(self):
        return self.items[min(self.at, len(self.items) - 1)][2]


def read_verilog(path, top=None):
    """A flat netlist: cells, their connections by bit, and the ports."""
    with open_text(path) as handle:
        tokens = Tokens(path, handle.read())
    modules = {}
    while tokens.peek() is not None:
        if tokens.take() != "module":
            raise Unreadable(f"{path}:{tokens.line()}: module expected")
        name = tokens.take(kind="name")
        modules[name] = verilog_module(tokens, name)
    if not modules:
        raise Unreadable(f"{path}: no module")
    instantiated = {master for module in modules.values() for master, _ in module.components.values()}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top modules")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    design = modules[top]
    inner = sorted({master for master, _ in design.components.values() if master in modules})
    if inner:
        raise Unreadable(f"{path}: not flat, {top} holds modules {', '.join(inner[:3])}")
    return design


def verilog_module(tokens, name):
    design = Design(tokens.path)
    widths = {}
    aliases = []
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.take()
        tokens.take(")")
    tokens.take(";")
    while True:
        word = tokens.take()
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            verilog_declaration(tokens, word, widths, design)
        elif word == "assign":
            left = verilog_bits(tokens, widths)
            tokens.take("=")
            right = verilog_bits(tokens, widths)
            tokens.take(";")
            if len(left) != len(right):
                raise Unreadable(f"{tokens.path}:{tokens.line()}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word):
            verilog_instance(tokens, word, widths, design)
        else:
            raise Unreadable(f"{tokens.path}:{tokens.line()}: {word!r} not understood in module {name}")
    join_aliases(design, aliases)
    return design


def verilog_range(tokens):
    tokens.take("[")
    high = int(tokens.take(kind="number"))
    tokens.take(":")
    low = int(tokens.take(kind="number"))
    tokens.take("]")
    return high, low


def verilog_declaration(tokens, kind, widths, design):
    if tokens.peek() in ("wire", "reg", "logic"):
        tokens.take()
    bounds = verilog_range(tokens) if tokens.peek() == "[" else None
    while True:
        name = tokens.take(kind="name")
        widths[name] = bounds
        if kind in ("input", "output", "inout"):
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
            for bit in expand(name, bounds):
                design.pins[bit] = (bit, direction, False)
                design.nets.setdefault(bit, []).append(("PIN", bit))
        if tokens.peek() == ",":
            tokens.take(",")
            continue
        tokens.take(";")
        return


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def verilog_bits(tokens, widths):
    """Nets of an expression, most significant first; constants become None."""
    word = tokens.peek()
    if word == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += verilog_bits(tokens, widths)
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    kind = tokens.items[tokens.at][0] if tokens.at < len(tokens.items) else None
    if kind == "number":
        value = tokens.take()
        if tokens.peek() == "{":
            tokens.take("{")
            inner = verilog_bits(tokens, widths)
            tokens.take("}")
            return inner * int(value)
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width
    name = tokens.take(kind="name")
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take(kind="number"))
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take(kind="number"))
            tokens.take("]")
            return expand(name, (high, low))
        tokens.take("]")
        return [f"{name}[{high}]"]
    return expand(name, widths.get(name))


def verilog_instance(tokens, master, widths, design):
    if tokens.peek() == "#":
        raise Unreadable(f"{tokens.path}:{tokens.line()}: parameters on an instance of {master}")
    name = tokens.take(kind="name")
    tokens.take("(")
    connections = {}
    while tokens.peek() != ")":
        tokens.take(".")
        pin = tokens.take(kind="name")
        tokens.take("(")
        bits = [] if tokens.peek() == ")" else verilog_bits(tokens, widths)
        tokens.take(")")
        connections[pin] = bits
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    if name in design.components:
        raise Unreadable(f"{tokens.path}:{tokens.line()}: instance {name} twice")
    design.components[name] = (master, connections)
    for pin, bits in connections.items():
        for index, bit in enumerate(bits):
            if bit is None:
                continue
            label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
            design.nets.setdefault(bit, []).append((name, label))


def join_aliases(design, aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is None or right is None:
            continue
        a, b = root(left), root(right)
        if a != b:
            parent[b] = a
    for net in list(design.nets):
        target = root(net)
        if target != net:
            design.nets.setdefault(target, []).extend(design.nets.pop(net))


def read_design(path):
    """A DEF or a flat Verilog netlist, by its name."""
    base = path[:-3] if path.endswith(".gz") else path
    if base.endswith(".def"):
        return read_def(path)
    if base.endswith((".v", ".sv", ".vg")):
        return read_verilog(path)
    raise Unreadable(f"{path}: neither a DEF nor a Verilog netlist by its name")


def masters(design):
    """Master of each component, whichever reader made the design."""
    return {name: entry[0] for name, entry in design.components.items()}
